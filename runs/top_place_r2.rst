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

Fix so far
----------

The functional SDC cuts setup to scan_out[3:0] (its chains are read only
while shifting, and the shift mode times them at 10 ns). With that, the worst
slack of this placement is -511 ps, all on scan_en and on the scan hops
between slices. Not yet done and not yet run: a multicycle path for scan_en
and the SI hops in the functional mode (scan_en changes only with the clocks
stopped), or a pipelined scan_en at the top, and a top placement with it.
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
