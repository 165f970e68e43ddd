top_place_r2: scan paths at the functional period
=================================================

The slice views now come from the slice's clock tree (slice_cts_r1, without
its repair). Their clock latency is 349 to 480 ps, against 1,024 ps in
top_place_r1, and the functional paths of the top close. The floorplan check
passed all 24 items. The placer reached a weighted routing congestion of 0.96.

What fails is scan, timed at 1,176 ps because the flow leaves scan_en free::

    [INFO FLW-0140] Placed: worst slack -942.4 ps, total negative slack -563118 ps.
    endpoint                 required  actual   slack
    scan_out[2]              (func)             -942.4
    u_slice3/scan_en         481.32    992.49   -511.17
    u_slice4/scan_in[2]      1099.10   1575.15  -476.05

A chain ends in slice 7, 650 um from the west pins, and runs from slice 3 in
the north-east to slice 4 in the south-west. scan_en reaches each slice 588
ps after the edge and must be at its pin 481 ps after it.

Not fixed yet
-------------

A setup cut to scan_out[3:0] in the functional mode brought this placement
to -511 ps (all on scan_en and on the scan hops between slices), but early
sign-off rejected it on the synthesized netlist, where the chains are not
stitched and the cut matches no path. It was taken out again, and so were the
top's core-to-ring bounds, which matched nothing either, since the slices'
crossings lie inside their views. Not yet done and not yet run: a timing
exception for scan_en and the SI hops in the functional mode that early
sign-off can accept, or a pipelined scan_en at the top, and a top placement
with it.

Early sign-off of the top's netlist then passes lock, sdc and exceptions and
fails only constrained, on eight register inputs that no mode times::

    fail endpoints/func: 8 endpoints are unconstrained: u_cmd0.spare_command[4]$_DFFE_PP_/D, ...
The top's clock tree, which must balance the top's registers to the slices'
400 ps or so of latency, was not run.

==========================  ============  ============
Figure                      r1            r2
==========================  ============  ============
WNS (ps)                    -1481         -942
TNS (ps)                    -913,697      -563,118
hold WNS (ps), ideal        -921.7        -59.8
std cells                   not counted   32,625
==========================  ============  ============
