signoff_r5: the slice's whole run on slice_route_r11
====================================================

``signoff run signoff/cte_slice.toml -j 6 --record`` with ``signoff``
1.6d on slice_route_r11 (the layout in build/flow, flow of commit 6484f89,
RTL of commit 5ad9f2f), beside the top's group runs. It wrote its figures
to runs/signoff.csv. Verdict: SIGNOFF OPEN, 25 checks passed, open on
routing, lvs and slack, each under its pending row; frozen, antenna,
rebuilt, levels, faults and record are not applicable.

=====================  ==============================================
check                  result
=====================  ==============================================
lock, design           pass
bench                  16 of 16 (680 s)
coverage               3 of 3
mutants                2 of 2: 90% of 30 and 85% of 20 caught
gatesim                24 of 24 (2,679 s)
size, structure,       pass (55,764 synthesized cells)
crossings, equiv, rtl
placement, macros,     pass (60,756 placed cells, 58.4% utilization,
grid                   die 25,506 um2)
power, ir              35.9 mW (29.5 mW in the macros), drop 0.50%
drc                    3 of 3
routing                open: 5 markers, 3 M4 shorts at u_tag1's
                       tag_rdata[31] (VDD, the macro, tag_rdata[29]),
                       1 M2 spacing at tag_rdata[48], 1 M3 spacing
                       (VSS, net15559)
lvs                    open: 6 of 7, 1 short (VDD, tag_rdata[29], [31])
slack                  open: setup -23.1 ps at SS on 7 endpoints
                       (s3_req[10] into s4_old_window[98]), +165.0 ps
                       TT, +254.8 ps FF; hold +21.5 / +14.0 / +4.9 ps
                       func and +21.3 / +14.0 / +4.3 ps shift at SS /
                       TT / FF
clocks                 port skew 36.0 ps, clock slew 41.9 ps
electrical, corners,   pass
parasitics, sdc,
constrained,
exceptions, goals
=====================  ==============================================

The run took about 55 minutes. The slice's own figures in runs/signoff.csv
replace those of signoff_r3 (slice_route_r5).
