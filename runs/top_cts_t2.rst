top_cts_t2: the top's clock leaves and port registers, judged at the tree and global route
=========================================================================================

Trials on top_route_r7's placed database (``3_place.odb``, copied to
``build/h_top``) with the slice views of ``build/views_s9``, at four threads:
the clock tree stage (``do-cts``) and global route (``do-5_1_grt``) of ORFS,
no detailed route. The three misses are signoff_r6's on top_route_r7:
clock slew 228.7 ps at TT, port skew 64.2 ps at SS, setup -39.6 ps at SS.

Figures below are OpenSTA in sessions of our own, one corner each, with the
flow SDC and the clock tree built: at the tree with
``estimate_parasitics -placement`` (clock wires as M5, as the flow sets
them), at global route after a fresh ``global_route`` of the stage's
database with ``estimate_parasitics -global_routing``, and on the routed
top with its 6_final.spef. Port skew is taken as sign-off takes it
(``::clock_arrival::measure``: the mean of early and late latency over the
top's registers, clock gates and slices left out). On top_route_r7's routed
database these sessions give sign-off's figures exactly: 228.7 ps on 162
pins at TT, 64.2 ps at SS on 23 port registers (u_cmd0.slice_done_id[4]),
-39.6 ps setup at SS (column_word[135] to east_req_word[104]).

Clock slew: why the leaves were long
------------------------------------

Six of the seven leaves of the free-running tree (``core_clk_regs``, 205
registers) were long, not only ``clkbuf_leaf_2_core_clk_regs``::

    228.7 ps  clknet_leaf_2_core_clk_regs   30 sinks  256.3 um   (routed, TT)
    170.2 ps  clknet_leaf_0_core_clk_regs   30 sinks  247.4 um
    151.2 ps  clknet_leaf_3_core_clk_regs   30 sinks  187.5 um
    127.1 ps  net20211 (wire20218)           7 sinks  128.5 um   (the tree's own wire repeaters below leaves)
     99.0 ps  clknet_leaf_5_core_clk_regs   28 sinks  139.9 um
     54.3 ps  clknet_1_0_0__11785__split1    9 sinks  114.0 um   (a gated leaf)

clkbuf_leaf_2 drives the wake synchronizers and keep_open/launch_history
bits of slices 2 and 3, u_cmd2/u_cmd3's valid and ready registers, the
reset registers slice_core_rst_n[2] and [3], credit_back[3] and the
crossbar's response_turn/north_rsp_valid handshake registers, from x 342
to 579 um.

The tree builder's sink clustering (``SinkClustering::normalizePoints``)
stretches the sinks' bounding box to a unit square and divides the
diameter limit by the box's shorter side. With the clustering debug print
(``set_debug_level CTS clustering 1``, the flow's CTS_ARGS) on the placed
top::

    [DEBUG CTS-clustering] normalizePoints: maxInternalDiameter_:1.3927962 xSpan:418.6399869918823 ySpan:26.59185791015625

The register tree's box is 418.6 by 26.6 units of 1.35 um (565 by 36 um),
so 50 um (37 units) became 1.39 in a square whose diagonal is 2: about 790 um along the
spine, no limit at all. With only the diameter given, the size limit is
not applied either, so the leaves were cut by the load limit alone, 30
registers each (``CTS-0204 ... clustering size of 30``). No
-sink_clustering_max_diameter value is right in both directions of a
stretched box, so the fix is after the tree.

``flow/leaf_split.tcl`` (sourced from flow/mammoth_cte/cts_post.tcl,
before port_skew.tcl): every net that drives register clock pins and whose
pins and driver span more than ``LEAF_SPLIT_SPAN_UM`` = 40 um (width plus
height) has its registers cut by location, halving along the longer side
at the widest gap near the middle, into groups of at most 40 um; each group
gets a BUFx8 (``insert_buffer -load_pins``, placed at the group's centre),
then detailed_placement. That stage made the free-running port registers
late (below), so one delay buffer of the chain that the builder put above
them is taken out::

    [INFO FLW-0181] Leaf split: 16 clock nets over 40 um split, 47 buffers added, 1 delay buffers taken out (longest 256.3 um).

Two other forms were tried at the tree and dropped:

- the same buffers without taking a delay buffer out (trial A): the port
  registers reached -82.8/+74.7 ps at the first balancing round (top_route_r7
  -81.4/+54.0), and flow/port_skew.tcl cannot correct late ones;
- copies of the leaf buffer fed from its input, no added stage (trial B):
  the tree's upper nets then drove the copies over the whole spine, and
  port registers reached +174.3 ps.

Port skew: why it grew through routing
--------------------------------------

The balancing after the tree worked to its window (top_route_r7:
-25.7/+51.4 ps by the flow's own late-only measure), but routing moved
each port register's offset from the mean by -45.3 to +18.5 ps against the
estimate at the tree (standard deviation 21.7 ps), and the mean itself
moved by under 1 ps. The shift follows the floorplan: the west end's
command ports and request input moved earliest (u_cmd0 -37.1 ps on
average, u_cmd4 -34.6, u_input -40.8, u_cmd1 -14.6, u_cmd5 -19.4), the
east end and the crossbar later (u_cmd2 +12.7, u_cmd6 +12.2, u_cmd7 +12.7,
crossbar +12.3). Stage by stage, u_cmd0.slice_done_id[4] lost its 41 ps at
wire-dominated stages: the ICGx1 gate _21179_ driving its subtree
(57.6 to 42.2 ps), the clock input net (32.6 to 18.7 ps, common), trunk
buffers of the west half; u_cmd7's path gained at the east trunk
(clkbuf_1_1_1 +11.9 ps, clkbuf_3_4_1 +12.4 ps).

Neither estimate foresaw it. Correlation of the port registers' offsets
with the routed ones: 0.33 at the tree, 0.33 at global route (its spread,
-33.9/+61.0 ps, is the routed one's width but on other registers); no clock
wire setting at the tree did better than 0.68 (M4, M6, M7 and scaled R and
C tried; the better ones widen the spread to -60/+95 ps). So a second
balancing pass after global routing would balance to the wrong figures, and
the window left for routing has to hold the shift: a window of 25 ps for
early registers, with the late side unbounded at +51 ps, left no room for
-45 ps.

The window is now 10 ps (``PORT_SKEW_WINDOW_PS``), and with the leaves
split the late side came down too. Applying each register's routing shift
on top_route_r7 to the trial's offsets predicts -48.1/+36.0 ps after
routing (from the offsets at global route: -48.9/+35.2 ps), against 58.8.
That is a prediction on an unrouted trial, not a routed figure.

Flow output of the tree stage (the flow's own measure, late arrival)::

    top_route_r7  Port skew round 4: mean 1059.7 ps, port registers from -25.7 to 51.4 ps, 1 early nets, 40 late pins.
                  Port skew: 57 clock buffers added.
    trial C       Port skew round 4: mean 1064.3 ps, port registers from -11.0 to 46.6 ps, 1 early nets, 255 late pins.
                  Port skew: 147 clock buffers added.

Setup inside the crossbar: reading and proposal
-----------------------------------------------

The worst routed path, u_crossbar.gen_column[2].u_node.column_word[135]
to east_req_word[104] (-39.6 ps at SS), and the others of that start
point (east_req_word[100] -38.3, [2] -32.7, [170] -31.2 ps), have two
parts:

- clock: launch at 1,091.8 ps (late), capture at 940.2 ps (early), 151.6
  ps against the path. The two registers' gates (_21164__split3 and
  _21138__split4, copies that flow/icg_split.tcl made) hang on different
  branches of the gate tree, which part at clkbuf_2_3_0_core_clk; each
  branch then has its own chain of 18 to 19 delay buffers (delaybuf_63 to
  81 against delaybuf_26 to 43). 730 ps of the launch side and 620 ps of
  the capture side are not shared, so the 5% derates put about 67 ps on
  the path, and reconvergence gives back only 40.9 ps;
- data: 1,054 ps, of which 461 ps are four HB4xp67 hold cells: hold22227
  (119 ps) on column_word[135]/QN itself, hold25506 (114 ps) in the shared
  decode, hold21897 and hold21898 (229 ps) before the endpoint. Routed, at
  FF, these endpoints have 81.6 to 96.0 ps of hold slack and the shared
  cells' worst hold paths 50.0 and 64.8 ps, against a margin of 20 ps.

The flow repaired setup to +0.1 ps at global route (top_route_r7) and
routing took 40 ps. Proposal: a setup margin in the top's repair,
``SETUP_SLACK_MARGIN = 40``; the hold repair keeps the setup margin, so it
stops spending the last 40 ps on hold cells. Trial D is trial C with that
margin, at the tree and global route:

=====================================  =========================  =========================
                                       trial C (margin 0)         trial D (margin 40)
=====================================  =========================  =========================
hold cells, tree / global route        1,563 / 48                 357 / 20
setup after repair at global route     +1.0 ps                    +2.7 ps (35 endpoints
(the flow's, before hold repair)                                  below 40 ps, root gates'
                                                                  enables)
setup SS, global route (own session)   -39.6 ps, 66 endpoints     -34.1 ps, 12 endpoints
hold SS / FF, global route             -2.7 / 0.0 ps              -13.7 / +3.7 ps
(own session; top_route_r7 +4.6/-6.0)  (u_cmd1.cmd_command[6])    (u_cmd4.spare_command[22])
=====================================  =========================  =========================

In both trials the worst setup at global route is no longer inside the
crossbar but on md0_rsp_data into u_crossbar.gen_port[0].u_port
.lane_rsp_word (four HB4 cells, 470 ps, on each input). The margin is not
committed: it leaves a quarter of the hold cells at the tree, but its hold
at SS at global route is worse (-13.7 ps on u_cmd4.spare_command[22]/D, a
functional pin), and it should be judged routed, with the hold margin
looked at again beside it.

Results
-------

=============================  =====================  =====================  =====================
                               top_route_r7           trial C (committed)    trial D
=============================  =====================  =====================  =====================
clock slew TT, tree            203.9 ps, 157 pins     29.2 ps, 0 pins
clock slew TT, global route    293.5 ps, 176 pins     35.6 ps, 0 pins        35.2 ps, 0 pins
clock slew TT, routed          228.7 ps, 162 pins     (not routed)
port skew SS, tree             -23.5/+50.8 ps         -8.4/+44.4 ps
port skew SS, global route     -33.9/+61.0 ps (1)     -28.2/+45.1 ps (0)     -18.9/+43.2 ps (0)
port skew SS, routed           -64.2/+29.3 ps (23)    -48.1/+36.0 predicted
setup SS, global route (own)   -20.8 ps, 64 ends      -39.6 ps, 66 ends      -34.1 ps, 12 ends
setup SS, routed               -39.6 ps, 95 ends      (not routed)
hold FF, global route (own)    -6.0 ps                0.0 ps                 +3.7 ps
clock buffers added            57 (port skew)         47 + 147, 1 removed    47 + 147, 1 removed
=============================  =====================  =====================  =====================

"Own" is our session's fresh global route, whose setup differs from the
flow's by up to 20 ps either way. Trial C's global route: 789,658 um, no
overflow.

Trial C's setup at global route reads 19 ps worse than top_route_r7's in
these sessions, on md0_rsp_data into gen_port[0]'s lane_rsp_word (the
flow's own repair ended at +1.0 ps against +0.1 ps). Those registers stood
17 ps after the mean at the tree (21 ps on top_route_r7) but 8 ps after it
at global route (41 ps), and their input budgets count from the mean, so
most of the difference is the global route's estimate of their clocks,
which these trials cannot tell from the change itself; the window of 10 ps
also moved the mean 4 to 8 ps later with its 147 buffers. It is to be
watched in the routed run.

Not done: a routed run of trial C, the sign-off groups on it, and the
margin of trial D routed.
