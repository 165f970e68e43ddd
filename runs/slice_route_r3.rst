slice_route_r3: detailed routing of the congested logic band
=============================================================

Run on the flow of commit 15eaa97, from the clock tree of slice_cts_r4's
flow (RTL of commit 2aa4406). Global routing ended as in slice_route_r2, at
524 overflow in the logic band, in 4 min 19 s.

What stopped the stages after global routing
--------------------------------------------

- The incremental global route around repair after global routing had
  nothing to do (SKIP_INCREMENTAL_REPAIR=1 and no power recovery), but
  still ripped and rerouted the congested nets and left none routed for the
  parasitic estimate (EST-0005). ``flow/grt_pre.tcl`` now leaves it out in
  that case (FLW-0151).
- Antenna repair after global routing has no cell to insert on this
  platform (GRT-0246) and, on the congested route, likewise left no routes
  behind it. It is skipped, before and after detailed routing.

Detailed routing
----------------

With 64 iterations allowed, on eight threads, the router began far from a
routable state and barely moved::

    iteration 0: 203,214 violations (end-of-line keep-out 84k, shorts 60k, on M2 to M4)
    iteration 1: 190,356 violations (-6%)

The run was stopped there. The overflow histogram of the global route puts
the trouble in the centre and south of the logic band (x 40 to 110 um, y 0
to 75 um), under the M2 pin wires at x 100 to 120 um, y 50 to 75 um, and at
the south-edge pins.

Why the band does not route
---------------------------

The slice core is 158.2 by 158.2 um. The macro band starts at y = 75.3 um,
so the logic band is 11,740 um2 and holds 7,734 um2 of standard cells
(58,556 cells), 66% of its area, on the four signal layers M2 to M5. Scan
flops (SDFHx1, 6,778 of them) take 2,470 um2, 32% of the cell area;
buffers take about 880 um2, most of them the 7,190 BUFx2 that ABC leaves in
the netlist. The central region of the macro band (x 48.5 to 111.9 um, the
tags at x 71.8 to 88.6 um, y 95.7 to 138.9 um) and the 14 um channels are
kept free of cells; opening the parts of them that are not pin corridors
would give only 1,000 to 1,500 um2.

Directions for closure, none tried in this pass: less cell area from
synthesis (ABC in area mode, fewer buffers), a partial opening of the macro
band, and a lower placement density once the band has room for it. Each is
to be judged at global route, before detailed routing.

What follows
------------

The first full pass bounds detailed routing at four iterations
(``flow/cte_slice/route.mk``), so that the routed database, GDS and views of
the congested slice exist for sign-off; the violations it leaves are the
routing and DRC misses of that pass.
