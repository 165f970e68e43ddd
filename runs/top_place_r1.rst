top_place_r1: slice views from a database without a clock tree
==============================================================

First placement of the top (14,077 instances of its own after synthesis,
4,674 flops, 56 clock gates) with eight copies of the slice from
slice_place_r5. The outline came out at 693.6 x 374.8 um for 159.4 um slices,
every slice at its planned place and orientation, 1,341 pins on their edges
and five chains of 1,157 (core_clk) and 46 (ring_clk) top flops, each through
all eight slices.

Two earlier attempts stopped in the floorplan. The first placed the slices in
the floorplan hook as FIRM and the macro step could not move them
(ODB-0359); the macro step now skips fixed slices. The second could not join
the top's M6 straps across the 12 um channels::

    [WARNING PDN-0178] Remaining channel (513.3250, 206.7810) - (523.1840, 357.3090) on M6 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The top grid now goes from the M5 straps straight to M8, with one M8 pair
in the middle of each 8 um edge strip.

What was seen
-------------

Every path into a slice failed by about the same amount::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
                     -1024.4  116.6   macro clock tree delay
                      -614.7 -498.0   library setup time
                             -1481.4   slack (VIOLATED)

and hold out of the slices failed by 921 ps (``u_cmd6.spare_command[40]``).
The slice views were written from the placed slice, whose core_clk net still
drives 6,700 flops unbuffered. The timing model took that net's delay as the
slice's clock latency.

Fix
---

The slice views are now written from the clock tree database (4_cts), one
session a corner. The SDC used for them still has set_driving_cell on the
clock port, which adds about 25 ps to every arc; that is left for the
hand-off views.
