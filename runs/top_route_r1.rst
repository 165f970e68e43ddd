top_route_r1: the top's first routing
======================================

The top of top_place_r4 and top_cts_r2 (slice views from slice_cts_r4, flow
of commit ae7dd3f) was routed on M2 to M7. Global routing found no overflow;
its repair left setup and hold as follows (SS setup, FF hold, 10 ps hold
margin)::

    M6             2924783        174623            5.97%             0 /  0 /  0
    M7             4845741          6759            0.14%             0 /  0 /  0
    Total         14706110       1309842            8.91%             0 /  0 /  0
    final | ... | -373.661 |   -2790.9 |  -81989.7 | 1427 | u_slice3/scan_en
    final | ... |  -79.434 | -4419.132 | u_cmd5.cmd_command[37]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 3691 hold buffers.

The worst setup path is scan_en into a slice, which only the flow times
(sign-off holds scan_en in both modes). The worst hold endpoints are scan SI
pins of the command port registers, where the chain enters a gated branch;
hold repair inserted buffers elsewhere but left them.

Detailed routing converged slowly::

    [INFO DRT-0199]   Number of violations = 9347.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1584.   (iteration 1)
    [INFO DRT-0199]   Number of violations = 1049.   (iteration 2)

The router then cleared the rest::

    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:20:33, elapsed time = 01:21:52, memory = 9725.34 (MB), peak = 11584.03 (MB)
    [INFO ANT-0002] Found 0 net violations.

Each iteration took 10 to 25 minutes on six threads while the slice's runs
shared the machine; an earlier attempt of the same route was stopped by hand
in its first iteration. Fill and the final report wrote 6_final.odb, its
netlist and SPEF (223,361 instances with the eight slices, 181,539 of them
fill). runs/mammoth_cte_route.png is the flow's own final routing picture
(final_routing.webp.png of the final report), scaled down with ImageMagick's
convert.

Not run: the top's GDS, which needs the slice's routed GDS; flat timing;
the full sign-off run. A sign-off run of the layout and timing checks alone
was started on this database (build/signoff_top_layout) and had not ended
when this record was written. Its timing uses the slice's clock-tree views,
not routed ones.
