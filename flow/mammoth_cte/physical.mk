# mammoth_cte: placement, clock tree and routing
# Placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/mammoth_cte/scan_place.tcl
export SCAN_CHAINS           = core_clk:4 ring_clk:1
# The chains snake through the slices, north row west to east and south row
# back, so that no hop between slices is longer than a slice pitch.
export SCAN_ORDER            = rows
export SCAN_BLOCK_ORDER      = u_slice0 u_slice1 u_slice2 u_slice3 u_slice7 u_slice6 u_slice5 u_slice4
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL            = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/mammoth_cte/cts_post.tcl
# Early port registers within 10 ps of the mean arrival after the tree, which
# leaves the rest of the 58.8 ps limit to routing (flow/port_skew.tcl). At
# 25 ps, top_route_r7 left the tree at -25.7/+51.4 ps and was routed at
# -64.2/+29.3 ps (signoff_r6): routing moved port registers by -45 to +18 ps
# against the estimate after the tree (sd 22 ps; the west end's command
# ports earliest), and no clock wire setting at the tree, nor the global
# route's estimate, foretold it (correlation 0.3 to 0.7, top_cts_t2).
export PORT_SKEW_CLOCK        = core_clk
export PORT_SKEW_WINDOW_PS    = 10
export PORT_SKEW_BUFFER       = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export ICG_MAX_SINKS          = 32
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder balances the top's registers to the slices' clock pins
# plus the views' clock tree path, and put them about 640 ps after the pins
# where the slices' registers sit 320 to 440 ps after them (top_cts_r1).
# With 0.6 of its delay buffers the top's registers land near the slices'
# mean. At 0.45 the trunk lost only two buffers: the worst slice-to-top
# setup slack fell from 174 to 88 ps at global route while the worst
# top-to-slice path stayed at -149 ps, so 0.6 stays. CTS_ARGS replaces the
# stock arguments, so they are repeated here.
# The top's free-running registers are few and spread along the spine, so
# the builder made leaves up to 154 um long (the wake synchronizers of
# slices 0 and 1 on one leaf), whose far ends saw 74 ps of clock slew at TT
# against 60 ps (signoff_r4). Clusters were to be kept within 50 um, but on
# the spine that limit does not bind (flow/leaf_split.tcl): top_route_r7
# still had leaves of 30 registers over 256 um (228.7 ps at TT, signoff_r6).
# So after the tree, register leaves wider than 40 um (width plus height,
# driver included) are cut into groups of at most that span, each behind a
# buffer of its own at its centre, and one delay buffer of the chain above
# them is taken out for that stage.
export LEAF_SPLIT_SPAN_UM     = 40
export LEAF_SPLIT_BUFFER      = BUFx8_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 50 -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -delay_buffer_derate 0.6
# Sign-off missed hold at FF by 13.1 ps on a top that the flow had repaired
# to 10 ps (signoff_r4), so the top repairs hold to 20 ps.
export HOLD_SLACK_MARGIN      = 20
# The HB delay cells, which the platform's *xp* pattern bars, for hold repair
# (flow/hold_cells.tcl)
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 20
