signoff_r6: the slice's whole run on slice_route_r13, SIGNOFF PASS
==================================================================

``signoff run signoff/cte_slice.toml -j 6 --record`` with ``signoff``
1.6d on slice_route_r13 (the layout in build/flow, flow of commit 8c4dcba,
RTL of commit 5ad9f2f), with no pending row for the slice left. It wrote
its figures to runs/signoff.csv. Verdict::

    SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
lock, design           pass
bench                  16 of 16 (1,001 s)
coverage               3 of 3
mutants                2 of 2: 90% of 30 and 85% of 20 caught
gatesim                24 of 24 (2,760 s)
size, structure,       pass (55,764 synthesized cells)
crossings, equiv, rtl
placement, macros,     pass (60,768 placed cells, 58.4% utilization,
grid                   die 25,506 um2)
power, ir              35.9 mW (29.5 mW in the macros), drop 0.50%
drc                    3 of 3
routing                5 of 5 (0 router markers)
lvs                    7 of 7
slack                  36 of 36: setup +1.0 ps at SS
                       (s4_old_window[98]), +197.4 ps TT, +289.1 ps
                       FF; hold +21.1 / +14.0 / +3.8 ps at SS / TT /
                       FF in both modes (u_fit.vector[153] at FF)
clocks                 port skew 36.1 ps, clock slew 42.1 ps
electrical, corners,   pass
parasitics, sdc,
constrained,
exceptions, goals
=====================  ==============================================

The run took 56 minutes. frozen, antenna, rebuilt, levels and faults are
not applicable to the slice's configuration, and record was not compared
because the run wrote the figures (``--record``).

=====================  ===================  ==========================
item                   signoff_r5           signoff_r6
                       (slice_route_r11)    (slice_route_r13)
=====================  ===================  ==========================
verdict                SIGNOFF OPEN, 25     SIGNOFF PASS, 28 passed
                       passed
setup SS               -23.1 ps             +1.0 ps
hold FF                +4.3 ps              +3.8 ps
router markers         5                    0
lvs                    6 of 7 (1 short)     7 of 7
=====================  ===================  ==========================
