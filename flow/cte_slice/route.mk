# cte_slice: routing and finishing
# Routing and finishing
export SKIP_REPORT_METRICS    = 1
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/grt_pre.tcl
# The platform takes a quarter of every layer's tracks off for the router.
# With the macro band kept out, the logic band still overflowed by 28,000
# after five extra iterations (slice_route_r2); with 0.2 on M2 and 0.1 above
# it fell to 6,776 after ten and kept falling slowly, at the south pins and
# under the fit unit. M2 keeps a reserve for pin access, and the detailed
# router is left to settle what global routing leaves over.
export GRT_LAYER_ADJUSTMENTS  = M2 0.15 M3 0.05 M4 0.05 M5 0.05
# After its thirty extra iterations the router stalled near 500 overflow
# and started over with one clock net's spacing rule taken off, and again
# after every ten more. It is given ten, on clock nets without the rule.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global routing, with the routes' parasitics: on
# slice_route_r6, without it, setup fell from -9.5 ps after the tree
# (placement parasitics) to -114.4 ps once routed, the fit loop from 194 to
# 13.1 ps, and 146 SE pins broke the slew limit. Each repair call is bounded
# to 600 rounds (flow/grt_pre.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
# With it (slice_route_r7), routing still took 64 ps of setup and 70 ps of
# the fit loop from the repair's estimate, and 24 SE pins passed at 20% slew
# margin only to be routed over the limit; so that repair keeps these margins.
export GRT_SETUP_SLACK_MARGIN = 70
export GRT_SLEW_MARGIN        = 40
export GRT_DROP_CLOCK_NDR     = 1
# The fakeram macros have a LEF and no layout, so their cells stay empty.
export GDS_ALLOW_EMPTY        = fakeram.*
# The platform has no antenna cell (GRT-0246), so antenna repair after
# global routing can insert nothing. On the slice's congested route the step
# left no routes behind it, and the parasitic estimate that follows stopped
# (EST-0005, slice_route_r3).
export SKIP_ANTENNA_REPAIR    = 1
# The platform has no antenna cell, so the antenna repair after detailed
# routing has nothing to insert either.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router reached 3 markers by its twentieth iteration on the new
# floorplan and then spent its stubborn-tile passes on them, over 10 minutes
# each from iteration 43 on (slice_route_r6), so it stops after 25 and the
# route fix stage (flow/route_fix.tcl) routes those nets again.
export DETAILED_ROUTE_END_ITERATION = 25
