slice_route_r7: the grid joined, with repair after global routing
=================================================================

The slice of slice_route_r6 built again from synthesis with the flow of
commit da1dc65: M4 bars in the die margins that join each macro column's
straps to the core grid (``flow/cte_slice/pdn_bridge.tcl``), repair after
global routing, buffer removal off, and slew and capacitance margins of 20%
and 10%. RTL and floorplan are those of slice_route_r6. The flow ran on
25 December at ten threads: synthesis, floorplan and placement in 20 min,
the clock tree in 64 min, global routing with its repair in 22 min and
detailed routing in 71 min (25 iterations, 25.0 GB).

Grid
----

The floorplan's bars (FLW-0163)::

    PDN bridge: VDD, west column, 3 straps joined to the core strap at x 23.112 um on M4 at y 0.928 um.
    PDN bridge: VSS, west column, 4 straps joined to the core strap at x 22.920 um on M4 at y 169.726 um.

check_power_grid finds both nets connected on the placed slice, and the
flow's final report passes again (PSM-0040, "All shapes on net VDD are
connected", worst drop 3.4 mV of 630 mV in the flow's own estimate).
Sign-off's grid check passes 7 of 7.

Repair and routing
------------------

After the tree the repair ended at -1.1 ps (placement parasitics) with
1,192 hold buffers. The repair after global routing found 463 endpoints
under 0 with the routes' parasitics and ended at +0.1 ps, with 228 more
hold buffers and 10 buffers for slew. Global routing had no overflow
(797,244 um). Detailed routing::

    violations by iteration: 43733 14009 13921 1834 518 264 226 170 146 114
                             69 57 57 11 11 11 4 6 6 4 4 4 4 4 5

The five markers lie again at u_tag1's east pin edge and its south-east
corner (shorts on M4 and V4 between ``u_displace.tag_rdata[35]``, ``[37]``
and VSS at y 153.37 um, spacing on M2 and M3 for ``old_window[34]`` at
x 91.4 um). The route fix stage took the 62 nets at and near them off and
routed them again; its router went from 817 to 74 violations in six
iterations and then stayed at 74, so the run was stopped after 30 minutes.
The layout judged below is the detailed route's own result, taken through
the final stage and GDS by hand in a separate work folder
(build/s10_manual, the ORFS targets do-finish and do-gds), since the flow's
final stage follows the route fix.

Sign-off in groups
------------------

``signoff run`` with a copy of signoff/cte_slice.toml pointed at that
layout (synthesis netlist and everything else as committed):

=======================  =====================================  ==================================
check                    slice_route_r7                         slice_route_r6
=======================  =====================================  ==================================
grid                     passes, 7 of 7                         fails (connected/VDD, VSS)
setup, SS                -63.6 ps, 1,528 of 15,048 endpoints    -114.4 ps, 1,552 endpoints
                         (u_displace.step[0] into a split
                         clock gate's enable)
setup, TT and FF         +180.0 and +289.3 ps                   
hold                     met, worst +2.2 ps (FF, shift)         -4.9 ps at FF
slew, SS/TT/FF           24/15/15 pins, worst 359 ps            146/61/66 pins, worst 423 ps
                         (16 of them SE pins of copies of
                         one clock gate, on one 33-pin net)
port buffers             scan_out[0], [1], [4] without          the same
clocks                   passes 16 of 16 (port skew 27.9 ps,    
                         clock slew 38.9 ps)
routing, lvs             5 markers; lvs 6 of 7 (1 short)        5 markers; lvs 6 of 7 (2 shorts)
drc                      passes (54 of 270 windows)             passes (54 of 270 windows)
equiv, macros,           pass
placement, parasitics,
corners, power, ir,
gatesim, rtl, size,
structure, crossings,
sdc, constrained,
exceptions
fit loop (own script)    30.1 ps at SS against 100 ps           13.1 ps
=======================  =====================================  ==================================

The repair's estimate and extraction still part by about 65 ps: setup went
from +0.1 ps at global route to -63.6 ps, and the fit loop, which the
flow asks for 100 ps, lost 70 ps (its pick select runs through four
placement buffers of 25, 67, 99 and 157 ps to an AO21 of 147 ps). The scan
enable net with the 24 slew misses passed the global-route repair at a 20%
margin. The scan_out ports have no buffer although buffer removal was off:
the RTL ties scan_out to 0, placement buffered two of the five ports only,
and the scan stitch connected the other three chain ends to their ports
directly.

Fixes for the next run (commit daf6776)
---------------------------------------

* The scan stitch adds a port buffer at any scan_out port without one.
* The repair after global routing keeps a 70 ps setup margin and a 40% slew
  margin (GRT_SETUP_SLACK_MARGIN, GRT_SLEW_MARGIN), taken from the losses
  above.
* u_tag1's markers are not yet understood. Its pins face east (MY) and sit
  8 nm off the M3 track phase of u_tag0's, but u_mem0 has the same phase
  and routes clean, so that alone does not explain them. In the tag
  macro's abstract, the pin at the marker (rd_out[37], y 5.376 to 5.400 um
  of the macro) lies on the same M4 line as the macro's VSS rail (y 5.376 to
  5.472 um), which begins 24 nm beyond the pin's inner end, and the macro's M4
  obstruction covers the pins too; a wire that meets the pin end-on has no
  room there. u_tag0 has the same pin and routes clean.

Later groups and not run
------------------------

ir passes at 0.49% on VDD and 0.48% on VSS (3.46 mV at u_tag1's clock
leaf buffer), and gatesim passes 24 of 24 with the bench of commit 9c94f16
(busy_gating without scan_en pulses). Coverage and the slice's mutants
(unchanged RTL) and the slice's views from this layout for the top were
not run.
