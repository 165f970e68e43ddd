top_route_t11: the top on the routed slice's views
==================================================

The top built with the flow of commit 14a30e0 (leaf split and 10 ps port
window after the tree, 40 ps setup margin in the repair after global
routing) on the views of the routed slice_route_r7, written one corner a
session from its final SDC without set_driving_cell. It is the first top
built on a routed slice rather than on the slice's clock tree. The slice's
GDS merged into it is slice_route_r7's, with its five router markers. The
run used its own work folder (build/t11flow) at 7 threads while the
slice's next run routed beside it.

Flow results
------------

::

    Clock gates: 39 gates over 32 registers split, 187 gates added.
    Leaf split: 4 register leaves over 40 um (126 to 187 um) split
    Port skew round 4: mean 985.0 ps, port registers from -12.5 to 50.3 ps, 1 early nets, 483 late pins.
    Port skew: 144 clock buffers added.
    repair after the tree: setup -4.5 ps (a split clock gate enable)
    global route: overflow 0; repair -7.7 ps (one split clock gate enable), 420 hold buffers, hold +7.1 ps
    detailed route: 12160 2091 1620 178 22 3 0 markers by iteration (1 h 40 min, 11.9 GB)

Sign-off in groups
------------------

``signoff run`` with a copy of signoff/mammoth_cte.toml pointed at this
layout and at the slice's views from slice_route_r7:

=====================  ==========================================  ==========================================
check                  top_route_t11                                top_route_r7 (signoff_r6)
=====================  ==========================================  ==========================================
setup SS               -12.4 ps on 3 of 11,349 endpoints            -39.6 ps on 95 endpoints
                       (cmd3_ready into split gate _21155_)         (inside the crossbar)
setup TT, FF           +121.2 ps, +174.6 ps                         met
hold                   -20.3 ps at SS in shift mode, -17.4 func;    met at every corner
                       -7.7 to -9.7 ps at TT and FF; 7 to 14
                       endpoints, all in the ring node
port skew, core_clk    52.7 ps at SS (limit 58.8), passes           64.2 ps
clock slew TT          41.6 ps (limit 60), passes                   228.7 ps
electrical             passes                                       passes
corners, parasitics,   pass                                         pass
sdc, constrained,
exceptions
placement, macros,     pass                                         grid passes; others not run
grid, routing, equiv
structure              passes with the cmd*_id[4] entry             not run
=====================  ==========================================  ==========================================

The leaf split and the port window did what they were built for: clock
slew fell from 228.7 to 41.6 ps and port skew from 64.2 to 52.7 ps, and
both now pass. The margin in the repair after global routing took setup
from -39.6 to -12.4 ps; what is left is three endpoints of one split
clock gate enabled from the cmd3_ready input.

The hold misses lie on the ring_clk paths inside the top's ring node
(u_ring.u_node.reg_addr into out_data). The ring node's address registers
hang behind clock gate _21163_ at 0.36 ns, while its output registers are
port registers that the port window moved late, to 0.52 ns, behind a chain
of delay buffers. Repair after global routing read +7.1 ps on these paths,
against +20 ps of margin asked; extraction on the long clock chain then
gave the rest away.

The structure check failed first on the eight cmd*_id[4] outputs alone.
Each passes a slice's constant cmd_id[4] through, which the slice's
configuration already allows; the top's configuration now has the same
entry with its reason (commit 8538cc5), and structure passes 7 of 7.

Hold ECO
--------

``make top-eco`` (flow/hold_eco.tcl, by hand) on this layout read hold at
-17.4 ps on the extracted SPEF and repaired it to +5.5 ps with 8 cells on
14 nets. Its detailed route then began from 1,446 violations over the whole
die, stayed at 1,432 after its second iteration and stopped with DRT-1231
(no access point for u_cmd6.spare_command[20]'s SE pin), so no database
came of it. The change order's ECO met the same kind of rip-up on the slice
(runs/slice_eco_r1.rst).

Not run
-------

drc, lvs, power, ir, gatesim, rtl, crossings and the function groups were
not run on this layout, and flat timing was not run. The top must be built
again on the final views of the next slice run.

A second hold ECO, with ``global_route -end_incremental -allow_congestion``
in place of the plain call (the change that kept the change order's
untouched nets on the slice), repaired the same 8 cells on 14 nets. Its
detailed route counted 68, 322, 548 and 690 violations at 10 to 40% of its
first iteration, the same as the first attempt, so the global route's
rip-up is not what the top's ECO route meets. It was stopped there and
flow/hold_eco.tcl was left unchanged.
