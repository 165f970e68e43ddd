# Before global routing (PRE_GLOBAL_ROUTE_TCL)
# The stock repair after global routing runs as long as any endpoint still
# improves, which took over ten minutes a call on the slice's tree. Each call
# is bounded to the same 600 rounds as the repair after the tree.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper -max_iterations 600 {*}$args
}
