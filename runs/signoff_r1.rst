signoff_r1: the first full sign-off runs of both levels
=======================================================

``signoff run signoff/cte_slice.toml -j 10 --record`` and, beside it,
``signoff run signoff/mammoth_cte.toml -j 5 --record``, on the layouts of
slice_route_r4 (slice) and top_route_r2 (top), RTL of commit 7b8f0e0, bench
of commit ef90c53, flow of commit 2d16534. Both runs started at 13:37 and
13:42 UTC on 2026-12-23.

Slice
-----

The slice run ended ``SIGNOFF FAIL`` with 19 checks passed::

    SIGNOFF FAIL cte_slice (not signed off): 19 passed; failed: mutants, structure, crossings,
    routing, drc, lvs, slack, clocks, electrical

====================  ==============================================================
check                 result
====================  ==============================================================
placement, size,      pass
grid, design, equiv,
parasitics, corners,
macros, bench,
coverage, exceptions,
constrained, sdc,
gatesim, power, ir,
rtl, goals
structure             fail: cmd_id[4] is a constant output, not listed under [[allow]]
crossings             fail: ring_rst_n into u_ring.cmd_clear_held, whose first stage feeds more than one flop
slack                 fail: setup -712 ps at SS (u_fit.vector[106] to a clock-gate enable, 2,795 of 14,490
                      endpoints), -222 ps at TT, -68 ps at FF; hold -40 to -48 ps on scan SI pins;
                      shift mode core_rst_n to md_rsp_ready -518 ps
electrical            fail: 3,135 pins over the 320 ps slew at SS (worst 2.31 ns, a split clock gate's SE pin),
                      16 over capacitance
clocks                fail: port skew 60.4 ps (at most 58.8) at SS on 25 of 2,437 port registers;
                      clock slew 64.8 ps (at most 60) on 5 pins at TT
routing               fail: 756 shorts and 25 rule groups (end-of-line keep-out, cut spacing, cut shorts),
                      from the 241,842 violations that detailed routing left
drc                   fail: 9 rule groups (M4.S.2 4,132, M4.AUX.3 2,066, M4.S.1 1,638, V4.S.1-2-3 1,311 and more)
lvs                   fail: 6 of 7 items, the shorts above
mutants               fail: 16 of 30 and 11 of 20; the kernel killed two of the run's Yosys processes
                      for memory (below), so this figure does not stand
====================  ==============================================================

Figures written to runs/signoff.csv: 55,687 synthesized cells, die area
25,516 um2, cell area 7,681.6 um2, wire length 813,460 um, power 35.5 mW.

Top
---

The top run gave no verdict. With both runs' mutation steps in flight the
machine ran out of its 47 GB, and the kernel killed two Yosys processes of
the slice's mutation check and then the top run's own process (28.8 GB
resident)::

    Out of memory: Killed process 2718 (yosys.bin) ... anon-rss:12318544kB
    Out of memory: Killed process 2934 (yosys.bin) ... anon-rss:14397784kB
    Out of memory: Killed process 778 (python3) ... anon-rss:28844416kB

Before that it had printed these checks: size, structure, placement,
design, parasitics, corners, grid and exceptions pass; these fail::

    equiv        5 of 6 items
    electrical   183 pins over slew at SS (worst the root gates' GCLK, 488 ps), 2 over capacitance
    slack        setup -307 ps at SS on u_reset.slice_core_rst_n[0] to u_slice0/core_rst_n (475 of 11,359);
                 hold -108 ps at SS and -78 ps at FF (u_slice6/md_req_addr[26] into the crossbar, 565 endpoints)
    crossings    24 unlisted crossings (ring_wake, cmd_id[4]), reset synchroniser entries
    macros       the slice's final LEF differs from the clock-tree LEF that the top was routed with
                 (11 differences, implant and obstruction layers); 40 slice inputs differ from synthesis (scan)
    clocks       port skew 106 ps at SS on 109 of 1,351 port registers; clock slew 146 ps at TT
    constrained  cmd_id[4] of each slice leaves 8 spare command endpoints unconstrained
    sdc          no [[timing.port]] gives scan_in and scan_out budgets

Routing, DRC, LVS, mutants, gatesim, coverage, bench, power, IR drop,
levels and goals of the top were not reached. The top's run must be made
again alone, with no other run beside it.

What follows
------------

The slice's routing (the logic band at 66% on four layers) causes the
routing, DRC and LVS misses and most of the slew misses. The top needs its
route on the slice's final views and its port and scan budgets in the
sign-off configuration. The two levels' runs need about 30 GB each and must
run one after the other.
