# cte_slice: routing and finishing
# Routing and finishing
export SKIP_REPORT_METRICS    = 1
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/grt_pre.tcl
# The platform takes a quarter of every layer's tracks off for the router.
# With the macro band kept out, the logic band still overflowed by 28,000
# after five extra iterations (slice_route_r2), all of it in the band. M2
# keeps most of its reserve for pin access; M3 to M5 keep a tenth.
export GRT_LAYER_ADJUSTMENTS  = M2 0.20 M3 0.10 M4 0.10 M5 0.10
# The fakeram macros have a LEF and no layout, so their cells stay empty.
export GDS_ALLOW_EMPTY        = fakeram.*
