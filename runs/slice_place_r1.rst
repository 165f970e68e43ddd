slice_place_r1: scan enable on the wrong clock
=============================================

First placement of the real slice RTL (58,000 cells after synthesis, 6,707
flops, 60 inserted clock gates), at 52% starting utilization on a 158.8 um
core.

What was seen
-------------

The placed slack was far below anything that the logic could explain::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: u_status.fail_addr[13]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
                     1176.0 1176.0   max_delay
                            5307.0   data arrival time
                            -4198.4   slack (VIOLATED)

The SDC gave scan_en a second input delay of 5 ns on ring_clk for the ring
chain. That launch also reached every core_clk flop's SE pin, where the
ring-to-core crossing bound of 1,176 ps applied. The worst register-to-register
path was -180 ps, from ``u_tag1.u_ram`` through the tag compare to
``s4_old_window[210]``, because the stock flow does no setup repair before the
clock tree.

Fix
---

scan_en is now timed on core_clk alone; its paths into the ring chain fall
under the crossing bound. A setup repair at placement was added
(``flow/place_repair.tcl``).

==========================  ============  ============
Figure                      r1            r2
==========================  ============  ============
WNS (ps)                    -4198         -3869
worst reg-to-reg (ps)       -180          -0.7
TNS (ps)                    -27,654,500   -3,870
hold WNS (ps)               -6.1          -5.5
==========================  ============  ============

Global placement could not reach its routability target in either run
(weighted congestion 1.51 and 1.54). Global routing was not run.
