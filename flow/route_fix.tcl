# Last detailed-route markers (RUN_SCRIPT of the ORFS run target)
# The router can stop with a few markers that its later iterations never
# clear: slice_route_r6 kept three shorts at u_tag1's pins on M4 from
# iteration 20 to the end. The nets in the final marker report, and those
# on the same macro's pins within 3 um of a marker, lose their wires and are
# routed again with every other wire in place. It reads the routed layout
# before fill and writes the stage's result. The router can then stop on a
# pin far from the markers that has lost its access point (DRT-1231); that
# pin's net is added to objects/route_fix_nets.txt and the stage is run
# again (flow/flow.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets at the markers
set nets {}
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set sources {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  incr markers
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$iterm getBBox]
        set dx [expr {max(0, max([$box xMin] / double($dbu) - $x1, $x0 - [$box xMax] / double($dbu)))}]
        set dy [expr {max(0, max([$box yMin] / double($dbu) - $y1, $y0 - [$box yMax] / double($dbu)))}]
        if {$dx <= 3.0 && $dy <= 3.0} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
}
close $report
set extra_file $::env(OBJECTS_DIR)/route_fix_nets.txt
if {[file exists $extra_file]} {
  set extra [open $extra_file]
  foreach name [split [string trim [read $extra]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $extra
}
utl::info FLW 200 "Route fix: $markers markers in the router's report, [dict size $nets] nets to route again."

if {[dict size $nets] > 0} {
  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # As in the change order's stage, the incremental route may not rip up
  # nets around gcells that the main route left overflowed. On
  # slice_route_r10 the fix of 41 nets still ended its first iteration at
  # 306 violations after 4 markers, with or without it.
  global_route -end_incremental -allow_congestion

  source $::env(PROJECT)/flow/route_args.tcl
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt -verbose 1 {*}$route_args} message]} {
    set log [open $::env(LOG_DIR)/5_4_route_fix.log]
    set pin ""
    foreach line [split [read $log] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
    if {$pin eq ""} {
      error $message
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    set extra [open $extra_file a]
    puts $extra [$net getName]
    close $extra
    utl::warn FLW 201 "Route fix: [$net getName] joins the nets to route again, for $pin without an access point."
    exit 3
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(RESULTS_DIR)/5_route.odb
