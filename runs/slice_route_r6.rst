slice_route_r6: the changed RTL on the macro-column floorplan, routed
=====================================================================

The first slice routed on the macro-column floorplan (commit 213e430) and
the second-pass RTL (busy register, one core reset register per region,
metadata response pin registers; re-applied in commit 2b6b497), with the
flow of commit 6dfa43d. Synthesis gave 55,770 cells; placement, the clock
tree and global routing ran on 24 December at six threads, detailed routing
on 25 December at eight.

Detailed routing
----------------

The first detailed route was killed by the kernel for memory at iteration 0
beside a mutation check, and the second was stopped at iteration 43, where
each stubborn-tile pass on the last three markers took over ten minutes.
The third, ended at iteration 25 (``DETAILED_ROUTE_END_ITERATION``), took
1 h 44 min at eight threads and 24.3 GB::

    violations by iteration: 43589 14588 14474 1722 626 395 269 213 194 166
                             46 20 16 14 12 12 6 9 6 6 6 4 4 4 4 5

The five markers are shorts on M4 at u_tag1's pins (``u_displace.tag_rdata``
bits 16, 40 and 51 against the macro, VDD and VSS, at x 91.2 to 91.7 um).
The route fix stage (``flow/route_fix.tcl``) routes those nets and the
other nets on u_tag1's pins within 3 um of a marker again. Its first try
stopped on DRT-1231 at a scan enable pin far from the markers
(``u_input_queue.entries[4][44]``, net17280), as incremental routes on a
routed block can; the stage now adds such a pin's net and runs again, up to
six times (flow/flow.mk). That retry was tried on a copy of the layout
(build/lead/rf); the layout judged below is the route before the fix.

Sign-off on the routed slice
----------------------------

``signoff run signoff/cte_slice.toml --only slack,electrical,clocks,grid,equiv,rtl,routing``
on 6_final.odb of this run (before the route fix):

==========================  ===================================================  ==============================
check                       slice_route_r6                                        slice_route_r5 (signoff_r3)
==========================  ===================================================  ==============================
setup SS                    -114.4 ps, 1,552 of 15,048 endpoints                 -500 ps, 3,927 of 14,490
                            (s3_req[12] to s4_old_window[117])
hold FF                     -4.9 ps, 13 endpoints (into the tag and way macros'  -44 ps (scan SI pins)
                            write data)
slew SS / TT / FF           146 / 61 / 66 pins over 320 ps (worst 423 ps, the    1,725 / 918 / 848
                            SE pins of split clock gates and of the vector
                            register)
port buffers                scan_out[0], [1] and [4] have no buffer              
grid                        fails: VDD and VSS rails between the columns are     passes
                            cut off from the M5 straps
equiv                       passes                                               passes
==========================  ===================================================  ==============================

The grid check and the flow's own final report (PSM-0069, check_power_grid)
agree: every M1 and M2 rail between the macro columns, every M3 pad of the
rail-to-strap stacks and most M4 shapes read as unconnected, while the M5
straps, which are the slice's pins, are connected. The stacks are present at
each rail and strap crossing (5,932 of each cut from V2 to V4 on VDD), and
the same ``flow/cte_slice/pdn.tcl`` passed on the band floorplan of
slice_route_r5. The cause is not found yet. The flow's final report stops
on it, so this run's GDS was not written by ``make``.

Fit loop
--------

``scripts/fit_loop.tcl`` on the final database and SPEF: 13.1 ps at SS at
``u_fit.vector[170]``, against the 100 ps reserve, where global routing
with placement parasitics gave 194.0 ps. The worst path leaves
``u_fit.vector[115]`` (201 ps clock to QN on its load), runs through four
AND stages and the chain of four placement buffers on the pick select (58,
110, 143 and 78 ps) and an AND3 of 146 ps at the far end of that net. The
chain's wires cost about 180 ps more once routed than the estimate gave,
so the reserve cannot be judged at global route with placement parasitics.

Port registers
--------------

At global route (M5 clock wires) the slice's port registers stood from
-23.9 to +35.1 ps of the mean clock arrival, within the 58.8 ps limit.

Not run
-------

The route fix on the real layout, the slice's views from this route, ir,
the gate-level runs, mutants and coverage on this layout; the session ended
first. The bench run ``reset_minimum`` on this RTL was started alone and
timed out in its build beside the routes.

Later groups
------------

``--only drc,lvs`` on the same layout (GDS merged by hand, since the
flow's final report stops on the grid): drc passes, on 54 of the die's 270
windows; lvs passes 6 of its 7 items and fails on 2 shorts, which are the
router's markers (VSS to ``u_displace.tag_rdata[16]`` and ``[51]``, VDD to
``u_displace.tag_rdata[40]``).

On the copy, the route fix ran four times: the first stopped on DRT-1231 at
``u_input_queue.entries[4][44]``/SE (net17280), the second was killed by
the kernel for memory beside the top's sign-off, the third stopped at
``s4_windows[86]``/SI (net _003081_), and the fourth, with 66 nets, was
stopped at the end of the session without a result.

Cause of the grid miss
----------------------

Found on the floorplan database of this run, where check_power_grid gives
the same result in seconds. With only the core grid (no macro grid) the
rails and stacks all connect, and only the macros' M4 rails are left over.
With the macro grid, the straps over each column reach only the macros'
M4 rails: the columns fill the core's height, no row runs beside or
between their macros, and the core's rails stop at the 2 um halo. Each
supply is then three pieces inside the slice (west column, logic, east
column), each with pins of its own, and PSM, which starts from one of the
pins, reads the other pieces as unconnected. The stacks at the crossings
were never at fault. On the band floorplan the core's straps ran on past
the macros and joined them.

The fix (commit da1dc65, ``flow/cte_slice/pdn_bridge.tcl``, run after the
grid is built) joins each column's straps of a net to the nearest core
strap of that net with one M4 bar in the die margin, VDD below the core and
VSS above it. On the floorplan, check_power_grid then finds both nets
connected; what it still lists are six tie cells that sit unplaced at the
core's corner until global placement.

