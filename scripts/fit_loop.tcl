# Fit-loop reserve: the one-cycle loop through the vector register of the fit
# unit must keep 100 ps of setup slack at SS for the change order's fit rule
# (the specification, section Sizes and margins).
# usage: ODB=... [SPEF=...] openroad -exit -no_init scripts/fit_loop.tcl

set reserve 100.0
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib*] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $::env(ODB)

set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet *clkbuf*]] + [llength [get_cells -quiet clkload*]] > 0}]
read_sdc constraints/cte_slice_func.sdc
read_sdc constraints/scan_en_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set loop [get_cells -quiet {u_fit.vector*}]
if {[llength $loop] != 256} {
  puts "FAIL fit_loop: [llength $loop] vector register cells found, expected 256"
  exit 1
}
set path [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
if {[llength $path] != 1} {
  puts "FAIL fit_loop: no timed path from the vector register back to itself"
  exit 1
}
set slack [sta::time_sta_ui [$path slack]]
set endpoint [get_full_name [$path pin]]
report_checks -from $loop -to $loop -path_delay max -format full -digits 1
puts [format "fit_loop: worst slack %.1f ps at %s (clocks %s), reserve %.0f ps" $slack \
  $endpoint [expr {$::clock_tree_built ? "propagated" : "ideal"}] $reserve]
if {$slack < $reserve} {
  puts "FAIL fit_loop: slack below the reserve"
  exit 1
}
puts "PASS fit_loop"
