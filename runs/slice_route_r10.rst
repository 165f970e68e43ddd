slice_route_r10: the slice of the current flow, routed to GDS
=============================================================

slice_route_r9's floorplan and settings (tag pair two sites west of the
middle, port buffers, 70 ps and 40% margins after global routing) run
again from r9's clock tree in build/r9flow, alone on the machine for its
detailed route, at six threads, through the split route stage, the
Vt-swap stage and the final stage. It is the first slice of the
macro-column floorplan with a final database and GDS since the tag pair
moved.

Flow results
------------

::

    global route: overflow 0; repair -8.3 ps (714 endpoints under the 70 ps margin, 3341 s), 278 hold buffers, hold +10.0 ps
    detailed route: 44584 15772 14635 2480 1049 704 579 432 354 295 123 76 34 26 26 21 15 15 11 11 11 3 3 3 3 4
                    markers by iteration (1 h 43 min, 23.4 GB peak)
    Vt ECO before: SS setup WNS -56.2 ps, TNS -4235.7 ps, 385 endpoints; fit loop reserve 104.8 ps; FF hold 4.7 ps; 0 slew pins over
    Vt ECO round 24: SS setup WNS -23.2 ps, TNS -151.6 ps, 13 endpoints; fit loop reserve 112.9 ps; FF hold 4.7 ps; 0 slew pins over; SLVT 6.3%
    Vt ECO: 797 cells swapped (L to SL 781, R to SL 3, R to L 13), 15 clock gates among them

The global route and its repair repeated r9's figures exactly, and the
detailed route r9's counts to iteration 25, where it ended at 4 markers
(r9 was killed while writing at 3).

The route fix was stopped twice and is not in this result. It reroutes the
41 nets at the 4 markers, and its first iteration ended at 306 violations.
With -allow_congestion on its incremental global route (commit 18e38f3,
from what the change order's stage met) the first iteration ended at 306
again, so the rip-up is not what grows it. It then fell to 13, 4 and 3 and
stayed there, the same way slice_route_r7's fix stalled, and was stopped
for time. The Vt-swap and final stages ran on the detailed route's own
database (``make -o`` on the route fix stamp).

The Vt-swap stage ran its 24 rounds. It gained 33 ps and stopped gaining
at round 18. The 13 endpoints left are ``s4_old_window`` registers from
``s3_req`` and ``u_hint_buffer.entry_set``, the same paths that the stage
left on slice_route_r7.

Sign-off in groups
------------------

``signoff run`` with a copy of signoff/cte_slice.toml pointed at
build/r9flow, in four runs side by side (timing; layout, logic, power and
ir; drc; lvs):

=====================  =================================  =================================
check                  slice_route_r7 (signoff_r7)        slice_route_r10
=====================  =================================  =================================
setup SS / TT / FF     -63.6 / +180.0 / +289.3 ps          -23.2 / +175.9 / +267.2 ps
setup endpoints        1,528 of 15,048                     13 of 15,048
hold                   met, worst +2.2 ps (FF shift)       met, worst +3.1 ps (FF shift)
electrical             24 slew pins at SS, 3 scan_out      passes
                       ports without buffer
port skew, clock slew  27.9 ps, 38.9 ps                    36.0 ps, 41.8 ps (clocks passes)
routing                5 markers at u_tag1                 4 markers: 3 M4 shorts at u_tag1's
                                                           tag_rdata[31] pin, 1 M3 spacing
                                                           (VSS, net15559 at 104.0, 118.8 um)
lvs                    6 of 7 (1 short)                    6 of 7 (1 short: VSS,
                                                           control_tag_wdata[71],
                                                           u_displace.tag_rdata[31])
drc                    passes                              passes
ir                     0.49% / 0.48%                       0.50% (3.5 mV)
power                  35.9 mW                             35.9 mW (29.5 mW in the macros)
grid, placement,       pass                                pass
macros, size,
structure, crossings,
equiv, corners,
parasitics, sdc,
constrained,
exceptions
=====================  =================================  =================================

``scripts/fit_loop.tcl`` on the final database and SPEF reads 112.9 ps at
u_fit.vector[227], against the 100 ps reserve (PASS). The cell count is
60,756 placed (55,764 synthesized), the utilization 58.3%, the die
25,506 um2.

What it closes and what it leaves
---------------------------------

The 40% slew margin after global routing and the port buffers of commit
daf6776 closed the electrical group, which slice_route_r7 failed on 24
slew pins and three unbuffered scan_out ports. The fit loop reserve is met
on a database of record for the first time. Setup at SS misses by
23.2 ps on 13 endpoints, after three attempts: margins after global
routing (-8.3 ps at global route, -56.2 ps extracted), the Vt-swap stage
(-23.2 ps), and the same stage with clock gates and 24 rounds, whose last
six rounds gained nothing. The paths need sizing after routing, which no
stage does. The u_tag1 markers survived the tag pair's move: the shorts
now sit at tag_rdata[31]'s pin rather than [35] and [37], so the track
crossing found on slice_route_r7 is not the whole cause.

Not run
-------

gatesim (24 of 24) and rtl (7 of 7) pass on this layout in a run of their
own with signoff/cte_slice.toml, once build/flow held it. The other
function groups (bench, coverage, mutants), the full ``make signoff`` and
``--record`` were not run on it. The route
fix has no result on it.
