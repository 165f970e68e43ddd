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
0.15 on M2, 0.05 on M3 to M5    1,811        668           see below
==============================  ===========  ============  ============

All of it lies in the logic band, under the fit unit and at the south-edge
pins. The last setting also lets global routing end with what it cannot
settle, for the detailed router.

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
