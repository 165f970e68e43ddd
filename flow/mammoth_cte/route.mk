# mammoth_cte: routing and finishing
# Routing and finishing
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/mammoth_cte/final_rc.tcl
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/grt_pre.tcl
# Setup margin of the repair after global routing: on top_route_r7 setup
# went from -7.6 ps after the tree to -39.6 ps once routed and extracted.
export GRT_SETUP_SLACK_MARGIN = 40
