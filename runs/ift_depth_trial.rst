ift_depth_trial: in-flight table depth against the slice's size
================================================================

The first synthesis of the slice (slice_place_r1) gave 58,005 cells, about
twice the plan's estimate of 26,000, so the sizing rule of the plan (the depth
within 8 to 24 that comes nearest 26,000 cells) points at 8 entries.

The table alone, synthesized with Yosys's generic cells at three depths:

=====  ============
depth  table cells
=====  ============
8      745
16     1,834
24     3,270
=====  ============

So 8 entries would save about 1,100 of some 61,000 generic cells (1.8%). The
size is set by the window-mask decode (10.7k), the valid, dirty and LRU bits
(12.2k), the fit loop (8.4k), the displacement controller (9.9k) and the hint
word buffer (6.0k), not by the table.

We then ran the whole bench (tb/run_bench.sh, commit 5375596) with
``IFT_DEPTH = 8`` in cte_slice, cte_inflight_table and cte_displace::

    +test=latency     2.13 s  BENCH FAIL: 10 errors in test latency
    ERROR 2979.396 ns cycle 2533: slice 5 hit READ took 11 cycles from the
      request transfer to cmd5_valid, limit 9
    +test=hazards     4.33 s  BENCH FAIL: 1 errors in test hazards
    ERROR ... bench: no request sequence found for MOVE across the sector
      wrap against an outstanding READ

The other six runs passed. With 8 entries the loaded mix of the latency run
fills the table, and hit READs behind a miss wait for an entry, which breaks
the 9-cycle limit. The depth stays at 16, which covers 128 cycles of
completion latency at one READ in eight per slice, and the slice's size
stays open (see the README).
