# Hold ECO on a routed database (RUN_SCRIPT of the ORFS run target)
# Reads ECO_IN (default 6_final.odb) with its SDC and the extracted SPEF of
# the routed layout for both corners, repairs hold with the HB delay cells
# (flow/hold_cells.tcl) to ECO_HOLD_MARGIN ps, and routes only what
# changed: the fillers come out, the new cells are legalised with every
# other cell held in place, the wires of each net whose pins changed are
# destroyed, and global and detailed routing run incrementally. The fillers
# go back and ECO_OUT (default 6_eco.odb) is written with its SDC.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_final.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco.odb"}]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
load_design $eco_in [file rootname $eco_in].sdc
set spef $::env(RESULTS_DIR)/[file rootname $eco_in].spef
if {![file exists $spef]} {
  utl::error FLW 200 "Hold ECO: no SPEF at $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
puts "Hold ECO: before"
report_worst_slack -min -digits 1
report_tns -digits 1

# Fillers out, and every placed cell held where it is
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
source $::env(PROJECT)/flow/hold_cells.tcl
repair_timing -hold -hold_margin $margin -max_iterations 600 -verbose
# The flow's own padding between cells, without which the new cells abut
# their neighbours (478 M1 and 874 M2 spacing markers in the first trial)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# New cells and the nets they touch
set added 0
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}

# Nets whose pins lost their access point in an earlier attempt (DRT-1231)
# are routed again with the changed ones.
set access_file $::env(OBJECTS_DIR)/hold_eco_nets.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  close $stream
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 202 "Hold ECO: $added cells added, [dict size $touched] nets rerouted."
global_route -end_incremental -allow_congestion

# The route stage's settings. On top_route_t12 the route began from 1,380
# violations over the whole die with them, as top_route_t11's had without.
source $::env(PROJECT)/flow/route_args.tcl
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args} message]} {
  set log [open $::env(LOG_DIR)/hold_eco.log]
  set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $log]]
  close $log
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $access_file a]
  foreach line $pins {
    regexp {Pin (\S+) does not} $line -> pin
    set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    puts $stream [[[$inst findITerm [file tail $pin]] getNet] getName]
  }
  close $stream
  utl::error FLW 203 "Hold ECO: [llength $pins] pins without an access point; their nets join the next attempt."
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
puts "Hold ECO: after, on global-route estimates"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/$eco_out
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $eco_out].sdc
