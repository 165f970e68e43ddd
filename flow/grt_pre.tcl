# Before global routing (PRE_GLOBAL_ROUTE_TCL)
# The stock repair after global routing runs as long as any endpoint still
# improves, which took over ten minutes a call on the slice's tree. Each call
# is bounded to the same 600 rounds as the repair after the tree.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  source $::env(PROJECT)/flow/hold_cells.tcl
  stock_repair_timing_helper -max_iterations 600 {*}$args
}

# Margins of the repair after global routing (GRT_SETUP_SLACK_MARGIN in ps,
# GRT_SLEW_MARGIN in percent), where they differ from the earlier stages'.
# The routes' estimate reads wires faster than extraction does: on
# slice_route_r7 setup went from +0.1 ps at global route to -63.6 ps routed,
# the fit loop lost 70 ps, and the scan enable nets of split clock gates
# passed at global route with a 20% slew margin and were routed at 359 ps.
if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
}
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}

# Layer adjustments of a level, "M2 0.2 M3 0.1 ..." (GRT_LAYER_ADJUSTMENTS)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Clock nets without their spacing rule (GRT_DROP_CLOCK_NDR). With the rule
# kept, the router that was left overflow took the rules off one clock net
# at a time and began its iterations again after each.
if {[info exists ::env(GRT_DROP_CLOCK_NDR)] && $::env(GRT_DROP_CLOCK_NDR)} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  utl::info FLW 150 "Spacing rules taken off $dropped clock nets."
}

# The incremental routes after repair and power recovery are given
# -allow_congestion too when the main route was, or they stop on the
# overflow that the main route left for the detailed router (GRT-0116).
# With neither repair nor power recovery, nothing changes between the main
# route and the incremental pair around power recovery, and the pair is
# skipped: on the slice's congested route it left no routes for the
# parasitic estimate that follows (EST-0005, slice_route_r2).
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  rename global_route stock_global_route
  proc global_route {args} {
    set idle [expr {$::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0}]
    if {$idle && ("-start_incremental" in $args || "-end_incremental" in $args)} {
      utl::info FLW 151 "Incremental global route skipped: no cell changed since the main route."
      return
    }
    if {"-end_incremental" in $args && !("-allow_congestion" in $args)} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}
