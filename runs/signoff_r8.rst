signoff_r8: the slice's whole run on slice_route_r14, SIGNOFF PASS
==================================================================

``signoff run signoff/cte_slice.toml -j 6 --record`` with ``signoff``
1.6d on slice_route_r14 (the layout in build/flow: RTL of commit 4d37fa4,
passes after routing of commit 8245f30), beside the top's layout run. It
wrote its figures to runs/signoff.csv. Verdict::

    SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
lock, design           pass
bench                  15 of 15: the eleven sign-off runs pass
coverage               3 of 3: 99.779% of lines, 97.737% of branches
mutants                2 of 2: 26 of 30 (86.7%) and 17 of 20 (85%)
                       caught
gatesim                22 of 22: the eleven runs on the synthesized
                       and the final netlists, four start states each
size, structure,       pass (56,442 synthesized cells; 49,592 cells
crossings, equiv, rtl  without buffers and ties, against 78,000)
placement, macros,     pass (taps within 12.42 um)
grid
power, ir              35.87 mW on the workload at TT; drop 0.434%
                       (VDD) and 0.419% (VSS)
drc                    3 of 3 (258 rules)
routing                5 of 5 (0 violations, 0 opens of 60,733 nets)
lvs                    7 of 7 (0 shorts, 0 opens of 60,735 nets)
slack                  36 of 36: setup +9.7 ps at SS (u_displace.state[1]
                       to the clock gate _102395_/ENA), +253.4 ps TT,
                       +351.8 ps FF; hold +22.9 / +15.6 / +7.6 ps at
                       SS / TT / FF in func, +5.8 ps at FF in shift
                       (u_md.pin_data[59] to u_md.fill_data[59])
clocks                 16 of 16: port skew 31.1 ps at SS (limit
                       58.8), clock slew 46.5 ps at TT (limit 60)
electrical             13 of 13: worst slew 288.2 ps against 320, worst
                       capacitance 17.05 fF against 23.04
corners, parasitics,   pass
sdc, constrained,
exceptions, goals
=====================  ==============================================

The run took 76 minutes. frozen, antenna, rebuilt, levels and faults are
not applicable to the slice's configuration, and record was not compared
because the run wrote the figures (``--record``). Setup at SS and hold at
FF of paths that start or end at a macro rest on the macros' typical-only
views, and so do the power and drop figures.

=====================  ===================  ==========================
item                   signoff_r6           signoff_r8
                       (slice_route_r13,    (slice_route_r14,
                       earlier RTL)         RTL of commit 4d37fa4)
=====================  ===================  ==========================
verdict                SIGNOFF PASS, 28     SIGNOFF PASS, 28 passed
                       passed
setup SS               +1.0 ps              +9.7 ps
hold FF                +3.8 ps              +5.8 ps
mutants                90% and 85%          86.7% and 85%
router markers         0                    0
=====================  ===================  ==========================
