signoff_r11: the slice's whole run after its hold stage, SIGNOFF PASS
====================================================================

``signoff run signoff/cte_slice.toml -j 8 --record`` with ``signoff``
1.6d on slice_route_r14 after its hold stage (build/flow: RTL of commit
4d37fa4, the hold stage of flow/hold_vt_eco.tcl as in runs/hold_margin_r1.rst).
It ran from 10:44 to 11:55 (71 minutes), with flat timing beside it from
10:59. It wrote its figures to runs/signoff.csv. Verdict::

    SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
lock, design           pass
bench                  15 of 15: the eleven sign-off runs pass
coverage               99.779% of lines, 97.737% of branches
mutants                26 of 30 (86.7%) and 17 of 20 (85%) caught
gatesim                22 of 22
size, structure,       pass (56,442 synthesized cells; 49,592 without
crossings, equiv, rtl  buffers and ties)
placement, macros,     pass
grid
power, ir              35.87 mW on the workload at TT; drop 0.434%
                       (VDD) and 0.419% (VSS)
drc                    3 of 3 (258 rules)
routing, lvs           5 of 5 and 7 of 7
slack                  36 of 36: setup +9.7 ps at SS (u_displace.state[1]
                       to _102395_/ENA), +253.4 ps TT, +351.8 ps FF;
                       hold +22.9 / +15.6 / +7.6 ps at SS / TT / FF in
                       func, +5.8 ps at FF in shift (u_md.pin_data[59]
                       to u_md.fill_data[59]); output hold +34.1 ps at FF
clocks                 16 of 16: port skew 31.1 ps at SS (limit 58.8),
                       clock slew 46.5 ps at TT (limit 60)
electrical             13 of 13: worst slew 288.2 ps against 320, worst
                       capacitance 17.05 fF against 23.04
corners, parasitics,   pass
sdc, constrained,
exceptions, goals
=====================  ==============================================

Against signoff_r8 on the same layout before the hold stage, every figure
above is unchanged but the power's last digit (35.8665 to 35.8662 mW in
runs/signoff.csv): the stage's 48 swaps lie on paths that bind none of the
checks, as the stage's own session said (setup +9.7 ps at SS before and
after). The ring_clk endpoints that it worked to 15 ps, and the scan
outputs, are far from the worst paths here; their effect shows in flat
timing and at the top (runs/hold_margin_r1.rst).

Setup at SS and hold at FF of paths that start or end at a macro rest on
the macros' typical-only views, and so do the power and drop figures.
