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
