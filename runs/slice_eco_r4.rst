slice_eco_r4: the change order on slice_route_r14
=================================================

The change order's stage (eco/slice_eco.tcl) on the slice of record,
slice_route_r14, with ``make eco-synth eco-slice eco-views
ECO_BASE_SLICE_DONE= NUM_CORES=4`` in build/eco, then ``make eco-top
eco-handoff``. The first start was ended by the kernel for memory as its
detailed route began, beside the top's whole run (signoff_r10); the second
ran once the top's mutant proofs were done.

::

    ECO: 46 cells added (2 flops), 0 of 62883 cells moved (0.000%), 94 nets rerouted (0 of them for pin access).
    ECO: 94 nets without wires before detailed routing, 0 of them outside the 94 changed and pin-access nets.
    detailed route: 561 140 100 31 21 21 0 violations by iteration (44 min 54 s, peak 24.7 GB)

The sizing after routing (flow/timing_eco.tcl), then a fixed step of the
recipe, was stopped as it started. On slice_eco_t4 it gained about 0.5 ps
an iteration after an hour and could not reach the reserve, and its route
would have taken as long again, so eco/eco.mk now runs it only with
``ECO_SIZING=1``. The final report, GDS and the slice's views were written
from the stage's routed database.

Fit loop
--------

``scripts/fit_loop.tcl`` on the ECO's final database and SPEF::

    fit_loop: worst slack -355.5 ps at u_fit.vector[133]$_DFFE_PP_/D (clocks propagated), reserve 100 ps
    FAIL fit_loop: slack below the reserve

========================================  ===========  ===========
point on the worst loop path              arrival ps   stage ps
========================================  ===========  ===========
u_fit.vector[254] clock                   406.3
base border tree, last OR4 (_092931_)     1,042.7      636.4
eco_fit_border0 (OR4x2, SLVT)             1,141.2      98.5
rule logic to eco_fit_cut2                1,299.9      158.7
pick fanout to u_fit.vector[133]/D        1,832.7      532.8
========================================  ===========  ===========

The border trees of the base, built from x1 LVT cells for the ``border``
output's slack, take 636 ps, so the cause found on slice_route_r10 stands
(doc/eco.rst). On slice_route_r10 the same loop read -832.6 ps.

Sign-off
--------

``signoff run signoff/cte_slice_eco.toml -D eco=build/eco -D
base=build/flow/results/asap7/cte_slice/base -j 5 --record``, beside
flat timing and the top's runs, 2 h 2 min:

::

    SIGNOFF OPEN cte_slice_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
slack                  open: setup -469.9 ps at SS on 1,907 of 15,062
                       endpoints (s4_old_window[221] to a clock gate
                       enable), -23.9 ps at TT on 87, +200.3 ps at FF;
                       hold met everywhere, worst +0.8 ps at FF shift
                       (ring_rst_n to u_ring.ctrl_fit_rule)
electrical             open: ring_in_data[0] and ring_in_valid reach
                       the new logic with no buffer; slew, capacitance
                       and fanout pass
frozen                 pass, 6 of 6: clock tree, placement, pins, pin
                       order and outline unchanged
goals                  pass: 46 cells added (at most 62), none removed,
                       0% moved
equiv                  pass against the patched RTL's synthesis: 7,062
                       registers, 256 outputs, 704 macro inputs
lvs, drc, routing      pass (lvs 7 of 7)
clocks                 pass: port skew 31.0 ps at SS, clock slew
                       46.6 ps
ir, power              pass: 0.43% on VDD; 35.87 mW at TT (estimate)
bench, gatesim         pass, 15 of 15 and 22 of 22
coverage               pass: 99.78% of lines, 97.75% of branches
mutants                pass: 26 of 30 and 18 of 20
=====================  ==============================================

The two open checks have their rows in signoff/pending. The figures went
to runs/signoff.csv under cte_slice_eco.

The project's scan-shift check passes on the ECO slice's netlist (chains
of 1,737, 1,736, 1,736, 1,737 and 116 flops, the two new flops in chain 0
and in the ring_clk chain).

The top with eight ECO slices
-----------------------------

``make eco-top`` copies the base top's results and merges its GDS again
with the ECO slice's. The ECO slice's LEF equals the base slice's byte for
byte, so the top's database is the base top's own file. Its whole run was
started and then ended by the kernel for memory, while flat timing and the
slice's run shared the machine, so the groups that the ECO slice can
change were run on their own (``--only
timing,frozen,structure,placement,routing,lvs,equiv,goals,levels``,
build/eco/signoff/mammoth_cte_eco_part, 20 min)::

    SIGNOFF FAIL mammoth_cte_eco (not signed off): 13 passed; failed: frozen, goals; open: levels

Timing passes at the top as on the base (setup +2.9 ps at SS, hold
+4.8 ps at FF on registers and +2.9 ps at TT at the scan_out[0] output,
port skew and clock slew within their limits), and so do
structure, placement, routing, lvs (7 of 7) and equiv. levels is open
because the ECO slice's run is open. frozen stops with "frozen.start is
the final layout itself", since the ECO top's database and the base's are
the same file, and goals could not judge the hit rate without the bench,
which this run left out. The function checks, drc, power and drop of the
ECO top were not run.

The ECO top's own database
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-top`` now writes the ECO top's database by reading the base
top's final DEF anew with the ECO slice's abstract (eco/top_db.tcl),
rather than copying the base's file, and then merges the GDS again. It
was run on top_route_r14 after its second Vt stage (runs/hold_margin_r1.rst)
with slice_eco_r4's abstract and GDS (``make -o`` on the ECO slice's views
and the base top's stamp, so that neither was rebuilt; 2 minutes)::

    [INFO FLW-0251] ECO top: 217716 instances, 8 slices, written to 6_final.odb.

``signoff run signoff/mammoth_cte_eco.toml --only frozen`` then judged it
against the base top: 6 of 6 items pass (netlist, clock tree, placement,
pins, pin order and outline, 0 changes each). Its first run also failed
the pending row of the stop, which the sign-off asks to remove, and the
row was removed. The ECO slices in this top are slice_eco_r4's, made on
slice_route_r14 before its hold stage.

The ECO top's whole run
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mammoth_cte_eco.toml -D eco=build/eco -j 10
--record`` on that database (eight slice_eco_r4 slices in top_route_r14
after its second Vt stage), from 13:52 to 15:13 (1 h 21 min), with the
machine to itself::

    SIGNOFF OPEN mammoth_cte_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Every check but levels passes: frozen (0 changes), slack (setup +2.9 ps
at SS, hold +4.8 ps at FF, output hold at scan_out[0] +8.1 ps at FF),
clocks (port skew 57.2 ps at FF, clock slew 41.9 ps), bench 15 of 15,
coverage 99.82% of lines and 98.16% of branches, mutants 28 of 30 and 20
of 20 (the survivors' equivalence was not tried: its Yosys process ended
with -9), gatesim 22 of 22, equiv, rtl, lvs 7 of 7, drc (258 rules), IR
drop 1.21% and 1.24%, power 293.4 mW, goals. levels is open because the
ECO slice's own run is open (slack and electrical, above). The figures
went to runs/signoff.csv.

Flat timing of the ECO revision was not run. Its slices were made before
the slice's hold stage, so the path to scan_out[0] has only the top's
output buffer swap (+4.1 ps) of the margin that flat_timing_r15 showed to
be needed there: the top reads +8.1 ps, where the base reads +20.8 ps.
