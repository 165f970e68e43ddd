slice_eco_r1: the change order on the routed slice
====================================================

The change order's ECO stage ran for the first time on a routed base, the
slice of slice_route_r7 as taken through its final stage by hand
(build/s10_manual). The run used ``make eco-slice`` and ``make eco-synth``
with ``ECO_BUILD=build/h_eco2``, ``ECO_BASE_SLICE`` set to that layout,
``ECO_BASE_SLICE_DONE`` empty and three threads. It did not reach the GDS.
The detailed route was ended (SIGTERM) in its thirteenth iteration, with
1,039 violations left, so no routed ECO slice exists and sign-off was run
only on the checks that the database before detailed routing can answer.

The edit
--------

Synthesis of the patched RTL took 3 min and gave 7,057 registers, two more
than the base synthesis (``u_ring.ctrl_fit_rule`` and
``u_ring.cfg_fit_rule``). On the routed netlist ``fit_cut.py`` found five
cuts, as in the trial at global route: the overlap roots of candidates 0
and 1, a free root of candidate 1 and the two halves of candidate 2's free
flag. The edit matched the trial::

   [INFO FLW-0305] ECO: 48 cells added (2 flops), 0 of 63164 cells moved (0.000%), 95 nets rerouted (0 of them for pin access).

The new cells were legalised with 11.4 um of total displacement (0.9 um at
most), and every base cell kept its place.

Routing
-------

The first attempt stopped in pin access, 6 min in::

   [ERROR DRT-1231] Pin s4_windows\[772\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin s4_old_window\[64\]$_DFFE_PP_/SE does not have access point

Both pins lie on scan-enable leaf nets (``net17435``, ``net17442``) that the
change does not touch. The stage now behaves as the flow's route fix does.
It writes the nets of such pins to ``eco_route_nets.txt`` in the objects
folder and stops, and ``eco/eco.mk`` runs it again, up to six attempts, with
those nets routed again as well. The stage read only the last pin at first,
so it took two more attempts. The third passed pin access with 97 nets to
route.

The database written before detailed routing (``6_eco_place.odb``) holds
391 signal and clock nets without wires, against none in the base. The
stage took the wires of 97 of them. The others, among them the ``core_clk``
tree net ``clknet_3_6_0_core_clk``, lost theirs between the edit and that
write, where the only routing step is the incremental global route. The
same session steps without an edit (fillers removed, incremental global
route started and ended) leave every net routed. The router then started
from 8,614 violations and came down slowly::

   violations by iteration: 8614 2884 2311 1795 1607 1547 1497 1332 1317 1277
                            1107 1089 1039

It held 21 to 23 GB at three threads, and its iterations took 16 min at
first, 3 min in the middle and 11 min at the end. Over the last five the
count fell by 1 to 13% an iteration. The base's own route from nothing
stood at 114 after ten iterations. The flow's 25 iterations would have
taken about two hours more.

Checks
------

Sign-off ran with ``-D eco=build/h_eco2/pre_route``, a folder whose
``6_final.odb`` is the ECO database before detailed routing, next to the
patched RTL's synthesis. Detailed routing and fill change no logic cell, so
equiv, structure, crossings and frozen can be expected to read the same on
the routed slice, but that was not run. The function checks ran on the
patched RTL.

.. list-table::
   :header-rows: 1

   * - check
     - slice_eco_r1
     - slice_route_r7 (signoff_r7)
   * - lock, design
     - pass, 1 of 1 and 14 of 14
     - pass
   * - bench
     - pass, 16 of 16 (229 s), ``fit_rule`` after ``cache_policy``
     - pass
   * - coverage
     - pass, 3 of 3 (290 s)
     - not run
   * - equiv against the patched RTL
     - pass: 7,057 of 7,057 registers, 256 of 256 outputs, 704 of 704
       macro inputs (332 s)
     - pass against the base synthesis
   * - structure, crossings
     - pass, 7 of 7 each
     - pass
   * - frozen
     - pass, 6 of 6 (placement, pins, pin order and outline unchanged,
       the clock tree changed only by the two excepted flops); cells added
       48, removed 0, resized 0, moved 0, nets rerouted 343
     - (base)
   * - goals
     - pass, 4 of 4: ``eco_moved_pct`` 0 (0 of 60,616 placed cells, goal
       1%), 0 removed, 48 added (goal 62)
     - (base)
   * - placement
     - pass, 4 of 4, cell area 8,022.3 um2, 58.2%
     - pass
   * - fit loop at SS, placement parasitics
     - -287.1 ps
     - 134.6 ps
   * - fit loop at SS, extracted
     - not run (no routed layout)
     - 30.1 ps, reserve 100 ps
   * - routing, drc, lvs
     - not run; router ended at 1,039 violations in iteration 13
     - 5 markers; drc passes; lvs 6 of 7
   * - setup and hold by corner
     - not run
     - setup -63.6 ps SS, +180.0 TT, +289.3 FF; hold met (+2.2 ps)

The fit loop was read by ``scripts/fit_loop.tcl`` on both databases with
placement parasitics (``SPEF`` empty), since the ECO slice has no
extraction. Its worst path is the trial's, through candidate 1's border
tree and the rule logic, and then through four placement buffers to the
vector register::

   1015.9 v _091941_/Y (OR4x1_ASAP7_75t_SL)
   1078.6 v eco_fit_border1/Y (OR3x2_ASAP7_75t_SL)
   1116.7 v eco_fit_bordering_low/Y (AO22x2_ASAP7_75t_SL)
   1164.3 ^ eco_fit_base_rule/Y (OAI21x1_ASAP7_75t_SL)
   1228.4 ^ eco_fit_cut4/Y (OA31x2_ASAP7_75t_SL)
   1593.1 ^ place12798/Y (BUFx6f_ASAP7_75t_L)
   1776.8 v u_fit.vector[170]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The change costs the loop 422 ps under the same estimate. The routed base
reads 105 ps less than its estimate, so we expect the routed ECO slice near
-390 ps, against a reserve of 100 ps.

Not run or failed
-----------------

* The detailed route did not finish, so there is no 6_final database,
  SPEF, netlist or GDS of the ECO slice. Routing, antenna, drc, lvs,
  parasitics, corners, slack, clocks, electrical, power, ir, gatesim, rtl,
  the extracted fit loop and the scan-shift check were not run, nor the
  views and the top.
* goals needs the figures of frozen and placement in the same run. The
  first two runs, each with one of them, failed it for the missing
  figures, and the third, with both, passed.
* mutants was not run.
* The ECO's incremental global route takes the wires of nets that the
  change does not touch, and the router then works over the whole slice.
  Until the stage keeps those wires, or routes only the changed nets
  against the others held, an ECO on this slice costs a full detailed route
  and does not converge. The router also needs about 22 GB at three
  threads, so it cannot share the machine with another slice route.

Second attempt: keeping the untouched wires
-------------------------------------------

We counted the nets without wires after each step of the stage, in a
scratch copy of it on the same base with the two pin-access nets of the
first attempt given. Signal and clock nets with two pins or more count.

.. list-table::
   :header-rows: 1

   * - after
     - nets without wires
   * - loading the base, ``remove_fillers``, ``global_route -start_incremental``
     - 0
   * - the edit (the output nets of the new cells)
     - 48
   * - ``detailed_placement`` of the new cells
     - 48
   * - removing the wires of the changed and pin-access nets
     - 97
   * - ``global_route -end_incremental``
     - 391

Nothing before the incremental route took a wire. No base cell moved, and
the fillers were removed before the incremental route started. The router
rerouted the 95 changed nets (``GRT-0009``), and their first routes
overflowed in a few gcells, where the base's wires already use the
capacity. Since congestion was not allowed, the router then destroyed the
wire of every net with a wire in an overflowing gcell and routed those nets
again. One such round cleared the overflow, with 389 nets routed
(``GRT-0014``), 294 of them untouched. Each of the 294 has a pin within
2.8 um of a new cell, and ``clknet_3_6_0_core_clk`` is one of them.

The stage now ends the incremental route with ``-allow_congestion``, which
leaves the overflow of the changed nets' guides to the detailed router. In
the scratch copy with ``-verbose`` that overflow was 18 tracks over M2 to M5::

   Total        1030440          3686            0.36%             2 /  2 / 18
   [WARNING GRT-0115] Global routing finished with congestion.

It then counts the nets without wires in the database that it hands to the
detailed router, and it fails if any of them is outside the changed and
pin-access nets (``FLW-0310``) or has no guide (``FLW-0312``). With
``ECO_STOP_BEFORE_ROUTE=1`` it stops after that check. ``make eco-slice``
on the r7 base with ``ECO_BUILD=build/h_eco3`` and four threads gave::

   [INFO FLW-0309] ECO: 95 nets without wires before detailed routing, 0 of them
   outside the 95 changed and pin-access nets. Clock nets without wires: 2
   (clknet_leaf_172_core_clk_regs, clknet_3_3__leaf_ring_clk_regs).

With the two pin-access nets given, the count is 97 and again none outside.
The two clock nets are the leaf nets that the new flops join. The check was
seen to fail twice on bad input. The old sequence (the same script without
``-allow_congestion``) stopped with ``FLW-0310`` on 294 nets, and a copy that
cleared the guides of ``eco_ring_write_y`` stopped with ``FLW-0312``::

   [INFO FLW-0309] ECO: 389 nets without wires before detailed routing, 294 of them
   outside the 95 changed and pin-access nets. Clock nets without wires: 3
   (clknet_3_6_0_core_clk, clknet_leaf_172_core_clk_regs, clknet_3_3__leaf_ring_clk_regs).
   [ERROR FLW-0310] ECO: 294 nets outside the changed and pin-access nets have no wires
   (_000114_, _002173_, _002259_, ...).

.. list-table::
   :header-rows: 1

   * - before detailed routing
     - first attempt
     - second attempt
   * - nets without wires
     - 391
     - 97 (95 before the pin-access nets are known)
   * - untouched nets among them
     - 294
     - 0
   * - clock nets among them
     - 3
     - 2, the leaf nets of the new flops
   * - overflow left to the detailed router
     - 0
     - 18 tracks
   * - detailed route
     - 8,614 violations at the start, 1,039 when ended in iteration 13
     - not run

The detailed route of the second attempt was not run. Another slice route
(about 21 GB) was still running at the end of this attempt, and free memory
stayed under 30 GB, while the ECO route needs about 22 GB. Its starting
violations, its convergence and everything after it (final report, GDS,
sign-off) are therefore still open. The stage's database before detailed
routing has not been through sign-off again either, but its edit is the
first attempt's (48 cells, none of 63,164 moved).

Third attempt: the detailed route (slice_eco_r2)
------------------------------------------------

The stage with ``-allow_congestion`` ran through detailed routing on the
same base (build/h_eco4, 8 threads, nothing else routing). Its first try
stopped on DRT-1231 as before; the second, with the two pin-access nets,
reported::

    ECO: 48 cells added (2 flops), 0 of 63164 cells moved (0.000%), 97 nets rerouted (2 of them for pin access).
    ECO: 97 nets without wires before detailed routing, 0 of them outside the 97 changed and pin-access nets.
    violations by iteration: 1123 412 451 246 188 165 160 152 112 110 94 52 32
                             19 18 18 5 6 6 4 4 3 3 3 3 4

The route took about 35 minutes and started from 1,123 violations rather
than 8,614. All four markers left lie at u_tag1's pins, where the base
slice_route_r7 has its own five (tag_rdata[35] against VSS and the macro,
and old_window[34]), so the change order added none of its own. The final
report and GDS were still running at the end of the session, and the ECO
slice has not been through sign-off.
