# Before global routing (PRE_GLOBAL_ROUTE_TCL)
# The stock repair after global routing runs as long as any endpoint still
# improves, which took over ten minutes a call on the slice's tree. Each call
# is bounded to the same 600 rounds as the repair after the tree.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper -max_iterations 600 {*}$args
}

# Layer adjustments of a level, "M2 0.2 M3 0.1 ..." (GRT_LAYER_ADJUSTMENTS)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
