# Clock-to-output spread of a hardened block's outputs (RUN_SCRIPT, one corner a session)
# A timing view gives each output one arc from the clock pin, and
# write_timing_model takes it from the slowest path. Where a faster path
# reaches the same output, the top times hold against the slow arc: on
# top_route_t11 the fast view gave md_req_data[110] 431 ps, the path from
# u_md.wb_buffer[110] reached it in 276 ps, and flat timing missed hold by
# 60.6 ps where the top's own run passed. For each output the difference
# of its latest and earliest core_clk arrival is written here, and the top's
# flow SDC asks that much more hold of every path through the pin.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)
load_design $stem.odb $stem.sdc
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# As the top sees the pins: no output load, and no derating, which the top's
# constraints do not apply.
set_load 0 [all_outputs]
unset_timing_derate

proc output_arrival {port kind} {
  set ends [find_timing_paths -from [get_clocks core_clk] -to $port -path_delay $kind \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

set corner $::env(CORNERS)
set file_name $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_output_spread_$corner.txt
set stream [open $file_name w]
puts $stream "# output latest_ps earliest_ps spread_ps ($corner, core_clk, from $stem)"
set count 0
set widest 0.0
foreach port [lsort [lmap output [all_outputs] {get_name $output}]] {
  set latest [output_arrival [get_ports $port] max]
  set earliest [output_arrival [get_ports $port] min]
  if {$latest eq "" || $earliest eq ""} {
    continue
  }
  set spread [expr {$latest - $earliest}]
  puts $stream [format "%s %.1f %.1f %.1f" $port $latest $earliest $spread]
  incr count
  set widest [expr {max($widest, $spread)}]
}
close $stream
if {$count == 0} {
  utl::error FLW 230 "Output spread: no output has a core_clk path."
}
utl::info FLW 231 [format "Output spread at %s: %d outputs, widest %.1f ps, written to %s." $corner $count $widest $file_name]
