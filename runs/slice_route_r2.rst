slice_route_r2: the logic band alone, and the router's reserve
================================================================

Run on the flow of commits b21c6de to f0ab66b: the macro band is a
placement keep-out with its rows removed, chains keep each clock net's flops
together, the hold margin is 10 ps, and SRAM clock leaves come only from the
free-running tree.

Placement and the tree closed setup at SS::

    [INFO FLW-0122] Macro band from 75.3 um kept free of cells (312 rows removed); logic band 74.2 um.
    [INFO FLW-0140] Placed: worst slack 1.8 ps, total negative slack 0 ps.
    final | ... |    1.081 |   0.0 |   0.0 |    0 | u_mem3.u_ram/addr_in[3]
    [INFO RSZ-0032] Inserted 1140 hold buffers.

Hold buffers fell from 5,842 (slice_cts_r3) to 1,140. One scan SI pin stayed
at -32 ps against the 10 ps margin.

The first tree of this run hung the SRAM clock pins on leaves below a clock
gate, whose enable is s3_valid; the netlist replay of the idle-power check
saw the slice's outputs part from the RTL's at the first request. The leaf
search now skips any buffer with a clock gate above it, and the tree was
built again.

Global routing
--------------

The congestion report, total overflow after so many extra iterations:

==============================  ===========  ============  ============
layer adjustments               iteration 5  iteration 10  end
==============================  ===========  ============  ============
0.25 on all (platform)          28,277       stopped       
0.2 on M2, 0.1 on M3 to M5      9,351        6,776         stopped
0.15 on M2, 0.05 on M3 to M5    1,811        668           508 at 25
==============================  ===========  ============  ============

All of it lies in the logic band, under the fit unit and at the south-edge
pins. With the last setting and ``-allow_congestion`` the router did not
stop after its thirty iterations: it took the spacing rule off one clock net
and began again, once a clock net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__053214__split1

With the rules taken off all 481 clock nets beforehand and ten iterations,
global routing ended at 524 overflow (M4 317, M2 184, max 11 horizontal and 7
vertical on one edge)::

    M2              589933        300334           50.91%             5 /  0 / 184
    M4              634987        316366           49.82%             4 /  0 / 317
    Total          2679202       1317756           49.18%            11 /  7 / 524

The incremental route after power recovery then stopped on the same
overflow (GRT-0116), since ORFS gives it no ``-allow_congestion``; with the
flag added by ``flow/grt_pre.tcl`` the next stage found no routes to
estimate from (EST-0005). The slice was not detailed-routed in this run.

What follows
------------

The logic band holds about 66% of its area in cells once the tree and its
hold buffers are in, on four routing layers. The overflow sits under the fit
unit (1,024 window bits and the 256-bit vector register) and along the
south-edge pins. Not yet tried: a congestion-driven placement of the band
(a lower target density is not possible while the band holds the cells
alone), the incremental stages without power recovery, and a look at the
pin spread along the south edge. Each should be judged at global route
before detailed routing.

Fit-loop reserve
----------------

``scripts/fit_loop.tcl`` on this run's 4_cts.odb (propagated clocks,
placement parasitics, SS)::

    fit_loop: worst slack 121.2 ps at u_fit.vector[130]$_DFFE_PP_/D (clocks propagated), reserve 100 ps
    PASS fit_loop

The same script failed on the global placement of slice_place_r6, before
any repair (``FAIL fit_loop: slack below the reserve`` at 65.4 ps, ideal
clocks), where the pick signal reached the 256 vector flops through a chain
of five placement buffers.
