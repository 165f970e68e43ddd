# mammoth_cte: routing and finishing
# Routing and finishing
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/mammoth_cte/final_rc.tcl
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/grt_pre.tcl
