top_place_r3 and top_cts_r1: the top's registers balanced too late
===================================================================

The top was built from the slice's clock-tree views of slice_cts_r3, with the
flow of commit 2937480 (the new scan order and scan_en's 100 ps budget, and
the flow's own SDC with a core-to-ring bound on scan_en). Placement closed with ideal clocks::

    [INFO FLW-0112] Scan chain 3 on core_clk: 1157 flops, 8 blocks.
    [INFO FLW-0140] Placed: worst slack 0.3 ps, total negative slack 0 ps.

After the tree, setup fell to -850 ps and hold to -185 ps (with its 10 ps
margin), and global routing found no overflow::

    final | ... | -850.453 | -2853.9 | -96344.7 | 1031 | u_slice7/scan_en
    final | ... | -185.346 | -42237.535 | u_cmd2.spare_command[57]$_DFFE_PP_/D
    Total         14705023       1321262            8.99%             0 /  0 /  0

Diagnosis
---------

The tree builder reads each slice's clock tree path from its view (318 to
437 ps at SS) and balances the top's registers to it. It chained 27 delay
buffers into the register tree, which put the top's registers at 1,364 to
1,388 ps, about 640 ps after a slice's clock pin, where that slice's own
registers sit 320 to 440 ps after it. A slice's command output then reaches
the top's port register 170 ps before that register's own edge has passed
(hold), and every input budget, which counts from the registers' mean
arrival, started 250 ps late.

The worst setup path went from scan_en to a slice's ring_clk flops, under
the flow's core-to-ring bound, which ignores the capture clock's latency but
not the port's reference register.

Fixes for top_place_r4
----------------------

* ``-delay_buffer_derate 0.6``: the tree builder inserts 0.6 of the delay it
  asks for, which brings the top's registers to about 380 ps after the slice
  pins, the slices' mean.
* The flow's SDC cuts scan_en's core-to-ring path; its core_clk paths to the
  same pins stay timed. Sign-off never sees that path (scan_en is held).

Not run: detailed routing of this database was left running only to see
whether the top routes; its timing is not the design's.
