slice_cts_r1: first clock tree of the slice
===========================================

The clock tree was built on slice_place_r5 with the project's hooks: the six
SRAM clock pins were set aside before the tree and hung on leaves of their
own after it, and the SDC was read again with the tree built::

    [INFO FLW-0130] CTS: 6 SRAM clock pins set aside.
    [INFO CTS-0011]  Clock net "core_clk" for macros has 56 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1667 sinks.

With propagated clocks the slice lost about 180 ps against placement, and
1,464 endpoints failed. The worst was the enable of a clock gate, which the
tree clocks near its root, well before the flops that launch the enable::

    iteration  WNS (ps)   TNS (ps)    endpoint
    0          -222.1     -49,636.9   _99534_/ENA
    250        -69.7      -45,290.0   s4_old_window[141]$_DFFE_PP_/D
    590        -57.0      -24,295.2   s4_old_window[246]$_DFFE_PP_/D

The repair was stopped after ten minutes, before hold repair, to leave time
for the top's run. The tree was then built again without the repair
(SKIP_POST_CTS_REPAIR=1), only to write the slice's views for top_place_r2.
Not yet run: the full repair after the tree, global routing, and the skew and
latency reports.

What follows
------------

Clock gates with large banks need their enable earlier than a plain flop, by
the gate's insertion delay. Either the gates are placed near their banks
(the tree builder then clocks them later) or the enables come from a register
one stage earlier in the RTL.
