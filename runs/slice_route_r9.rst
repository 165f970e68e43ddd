slice_route_r9: tag pair off the M5 tracks, routed to 3 markers, lost at the end
===============================================================================

The flow of commit e98b564 on the RTL of commit 5ad9f2f, in its own work
folder (build/r9flow) at 6 threads. Against slice_route_r7 it carries the
fixes of commit daf6776 (port buffers at the scan_out ports, 70 ps of setup
and 40% of slew margin in the repair after global routing) and the tag pair
moved two sites west, so that no M5 track crosses a tag's pin column::

    [INFO FLW-0122] Macro placement: tags at 74.628 um, -2 sites from the middle.

The run before it, slice_route_r8 (the same flow without the tag move), was
judged at global route only. Its repair ended with three root clock gate
enables under 0 (-26.1 ps by sta on the routes' parasitics) and 489
endpoints under the 70 ps margin. Its detailed route was killed for memory
in its second iteration.

Flow results
------------

::

    repair after the tree: setup -55.5 ps (_101050__split7/ENA), hold +4.5 ps
    global route: overflow 0, 44.39% of the routing resource
    repair_design after global routing: 464 buffers on 253 nets (slew margin 40%)
    repair_timing after global routing (margin 70 ps, 4,222 s): -8.3 ps at _101045_/ENA,
        714 endpoints under the margin; hold +10.0 ps with 278 buffers
    detailed route, violations by iteration:
        44584 15772 14635 2480 1049 704 579 432 354 295 123 76 34
        26 26 21 15 15 11 11 11 3 3 3 3

slice_route_r7 ended its 25 iterations at 5 markers, all at u_tag1's pins on
the VSS rail's M4 line. This run ended at 3 (one M3 spacing, two M4
shorts). Their places are not known: the router had finished its last
iteration and was writing its results when the kernel's out-of-memory
killer ended it (23.4 GB peak), while a trial of the CI ran beside it. No
database, DRC report or marker list was written.

The final stage had been queued behind the route. Its first step cleaned the
route stage, which removed the global route's database, and began the
70-minute repair again. It was stopped, since it could not end within the
session. The route stage is now two stages (commit acf0ccf), so that a
failed detailed route restarts from the global route's database.

Not done
--------

Route fix, the Vt-swap ECO, the final stage, GDS and sign-off were not run
on this floorplan. Whether the tag move cleared u_tag1's markers is not
known. The Vt-swap ECO's effect on this run's timing is not known either;
on slice_route_r7 it gave -23.6 ps (runs/slice_vt_eco_t1.rst).
