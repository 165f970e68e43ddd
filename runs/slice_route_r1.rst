slice_route_r1: global routing overflows around the macro band
===============================================================

Run on commit 6ebf3f4 (slice_place_r7 and slice_cts_r3 on the way). The
nibble change and the clock-gate split worked as intended::

    [INFO FLW-0140] Placed: worst slack -1.2 ps, total negative slack -1 ps.
    [INFO FLW-0132] Clock gates: 46 gates over 32 registers split, 179 gates added.
    final |  ... |  -29.244 |  -428.2 |  -1717.5 |  193 | _103005_/ENA
    [INFO RSZ-0032] Inserted 5842 hold buffers.

Global routing then did not converge. After ten of its thirty extra
iterations the congestion report still held 18,830 overflowing gcells with a
total overflow of 43,883, and the run was stopped.

Diagnosis
---------

Summed in 10 um squares, the overflow lay over the macros M1, M2 and the tag
macros and at the mouth of the east channel; the logic band below the macros
had none. Over a macro only M5 is free, so any wire between cells in the
west channel, the central region and the east channel must run around the
band. The placer had filled the central region around the tag macros and
parts of both channels with cells.

The hold buffers told a second story. Of the 5,842, 4,947 sit on scan SI
pins: chains stitched by location alone hop between gated and free clock
branches, whose arrival differs by up to 100 ps at FF.

Trials at global route
----------------------

Three scratch runs from the same 3_2_place_iop.odb, routability-driven
placement only, no repair, no tree, global route with eight congestion
iterations (the numbers compare the trials with each other, not with the
run above):

================================  ==========  ==================
keep-out                          density     total overflow
================================  ==========  ==================
none                              0.62        75,305
both side channels                0.62        router stopped (GRT-0229)
whole macro band                  0.72        21,081
================================  ==========  ==================

With the whole band kept out, what remains is in the middle of the logic
band (the fit unit and its window registers) and at the east channel's
mouth.

Fixes for slice_place_r8
------------------------

* The whole macro band is a hard placement blockage, as the plan's logic
  band intends; place density 0.70.
* Scan chains keep each clock net's flops together (on the placed slice, 90
  of 6,773 hops now change clock net).
* Hold margin 10 ps in place of 20.
