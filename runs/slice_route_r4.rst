slice_route_r4: the frozen RTL from synthesis to GDS
====================================================

Run with ``make`` from an empty build folder on the RTL of commit 7b8f0e0
(the RTL freeze) and the flow of commit 15eaa97, at 14 threads up to the
clock tree and 8 threads after it. Synthesis gave 55,693 cells
(12,763 um2).

Placement and the clock tree
----------------------------

::

    [INFO FLW-0140] Placed: worst slack -0.4 ps, total negative slack -1 ps.
    [INFO FLW-0132] Clock gates: 46 gates over 32 registers split, 179 gates added.
    final | ... | -1.363 | -4.2 | -2.4 | 3 | s4_old_window[213]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1240 hold buffers.

Hold stayed at -35.6 ps against the 10 ps margin on one scan SI pin
(u_input_queue.entries[4][43]). The clock tree ends with 58,670 cells.

Global routing
--------------

The same settings as slice_route_r2 gave 24 times its overflow on this
placement::

    M2              583652        328831           56.34%             8 /  0 / 7702
    M3              841170        530810           63.10%             1 / 12 / 453
    M4              627299        318089           50.71%             7 /  0 / 4117
    M5              595916        197514           33.14%             1 /  7 / 93
    Total          2648037       1375244           51.93%            17 / 19 / 12365

The RTL change adds about 110 cells, so the difference is the placement's:
the band is so full that a small change of the placement moves the
overflow by an order of magnitude. It lies in the same places as before.

Detailed routing
----------------

With four iterations allowed, on eight threads::

    iteration 0: 255,516 violations (24 min 51 s)
    iteration 1: 241,330 violations (30 min 46 s)
    iteration 2: 244,945 violations

During iteration 3 the router was killed by the kernel for memory (23 GB
resident), when a mutation run of the top started beside it. The counts
show that further iterations gain nothing, so the flow now stops after
iteration 1. The run was repeated from global routing (same overflow) at
10 threads.
