# cte_slice: placement, clock tree and routing
# Placement
export POST_MACRO_PLACE_TCL   = $(PROJECT)/flow/cte_slice/keepout.tcl
# The cells take about 40% of the region between the macro columns at the
# start and about 45% after the tree and repair; a target a little above
# that spreads them evenly (zero global-route overflow in slice_grt_r7).
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS            = core_clk:4 ring_clk:1
export POST_DETAIL_PLACE_TCL  = $(PROJECT)/flow/place_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL            = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ICG_MAX_SINKS          = 32
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
# Port buffers stay: repair's buffer removal took out the buffers of
# scan_out[0], [1] and [4] on slice_route_r6 (6 buffers removed after
# placement, 2 after the tree), and sign-off wants a buffer at each port.
export SKIP_BUFFER_REMOVAL    = 1
# Slew and capacitance repaired with a margin, so that routed wires keep
# under the limits (slice_route_r6: 146 pins over 320 ps at SS, worst
# 423 ps, most of them scan enable pins)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
# The HB delay cells, which the platform's *xp* pattern bars, for hold repair
# (flow/hold_cells.tcl)
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 0
# Repair works on the worst fifth of the failing endpoints in each round;
# at 100 the first tree's repair ran 590 rounds in ten minutes (slice_cts_r1).
export TNS_END_PERCENT        = 20
