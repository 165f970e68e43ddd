# Timing ECO on a routed database (RUN_SCRIPT of the ORFS run target)
# ECO_REPAIR lists the repairs, in order: "hold" (the default, as on the
# top) or "setup hold" (the slice's stage after the Vt swaps). ECO_IN
# (default 6_final.odb) is read with its SDC and, for both corners, the SPEF
# beside it; ECO_EXTRACT=1 extracts the result for the log once it is
# written. Setup is repaired to ECO_SETUP_MARGIN ps by
# sizing and Vt and pin swaps, hold to
# ECO_HOLD_MARGIN ps with the HB delay cells (flow/hold_cells.tcl). Only
# what changed is placed and routed again: the fillers come out, new and
# resized cells are legalised with every other cell locked where it is, the
# wires of each net whose pins changed or moved are destroyed, and global
# and detailed routing run incrementally. ECO_KEEP_REGISTERS=1 leaves
# registers and clock gates untouched; ECO_STOP_BEFORE_ROUTE=1 ends the run
# after the incremental global route with a report and writes nothing. The fillers go back and ECO_OUT
# (default 6_eco.odb) is written with its SDC.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_final.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco.odb"}]
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "hold"}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "hold_eco"}]
foreach repair $repairs {
  if {$repair ni {setup hold}} {
    utl::error FLW 204 "Timing ECO: unknown repair '$repair' in ECO_REPAIR (setup, hold)."
  }
}
load_design $eco_in [file rootname $eco_in].sdc
set block [ord::get_db_block]

# Parasitics: the SPEF beside ECO_IN, which the final report writes. An
# extraction in this session would not serve: detailed routing after it
# began from 4.5 million violations on slice_route_r10, where the same
# layout read afresh began from about 1,100, so the stage reads the final
# report's SPEF and extracts only after its database is written.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set timed [expr {[llength $repairs] > 0}]
if {$timed} {
  set spef $::env(RESULTS_DIR)/[file rootname $eco_in].spef
  if {![file exists $spef]} {
    utl::error FLW 200 "Timing ECO: no SPEF at $spef."
  }
  read_parasitics $spef
  set_propagated_clock [all_clocks]
}

# A timing query frees the paths of the one before it, so each slack is
# read at once; the worst is taken over the path groups.
proc worst {delay corner} {
  set slack 1e30
  foreach path [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set setup [worst max $corner]
    set hold [worst min $corner]
    set failing [llength [sta::find_timing_paths -path_delay max -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    utl::info FLW 205 [format "Timing ECO %s, %s corner: setup %.1f ps (%d endpoints failing), hold %.1f ps" \
      $label $corner $setup $failing $hold]
  }
}
if {$timed} {
  report_state before
}

# Cells before the repair: master, location and the net on each pin
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  }
}
set base_cells [dict size $before]

# ECO_KEEP_REGISTERS=1 (the change order) keeps every register and clock
# gate as it is: the frozen table wants each start cell in place.
if {[env_var_equals ECO_KEEP_REGISTERS 1]} {
  set registers [all_registers -cells]
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set_dont_touch $registers
  if {[llength $gates] > 0} {
    set_dont_touch $gates
  }
  utl::info FLW 206 "Timing ECO: [llength $registers] registers and [llength $gates] clock gates kept as they are."
}

# ECO_GATE_VT=1: a clock gate whose enable misses setup at the slow corner
# takes the next faster Vt of its footprint (R to L, L to SL), which the
# resizer does not do, since it leaves the clock network alone. The faster
# gate has a shorter enable setup time (65.8 to about 50 ps from R to L at
# SS) and clocks its registers a little earlier, which costs hold on the
# paths that they launch; a swap that takes the fast corner's worst hold
# below ECO_HOLD_FLOOR ps (default 3) goes back. On slice_route_r12 the two
# gates _101050__split6 and 7 closed their -13.8 and -12.9 ps this way, for
# 0.8 ps of hold at FF (u_fit.vector[153], 4.9 to 4.1 ps).
proc worst_hold_fast {} {
  return [worst min fast]
}
if {$timed && [env_var_equals ECO_GATE_VT 1]} {
  set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 3.0}]
  set gate_ends {}
  foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$end pin]]
    if {[regexp {^(.*)/ENA$} $pin -> gate] && [string match ICG* [get_property [get_cells $gate] ref_name]]} {
      lappend gate_ends $gate
    }
  }
  set gate_swaps 0
  foreach gate [lsort -unique $gate_ends] {
    set inst [$block findInst $gate]
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      continue
    }
    set twin ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
    replace_cell $gate $twin
    set hold [worst_hold_fast]
    if {$hold < $hold_floor} {
      replace_cell $gate $master
      utl::info FLW 213 [format "Timing ECO: clock gate %s kept as %s (fast-corner hold %.1f ps with %s)." $gate $master $hold $twin]
    } else {
      incr gate_swaps
      utl::info FLW 214 [format "Timing ECO: clock gate %s from %s to %s (fast-corner hold %.1f ps)." $gate $master $twin $hold]
    }
  }
  report_state "after the clock gates' Vt"
}

# Slew violators (load pins over Liberty's limit) and the instance of a
# name, with its escapes or without them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  return [regexp -all -inline -line {^[^\s-]\S*/\S+(?=\s.*\(VIOLATED\)$)} $text]
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ ""} $name]]
  }
  return $inst
}
# The markers of a detailed-route report: {sources x0 y0 x1 y1} in um. The
# sources are split at white space, not read as a Tcl list, which would
# take the backslashes out of escaped names such as tag_rdata\[31\].
proc read_markers {path} {
  set markers {}
  set sources {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [regexp -all -inline {\S+} $text]
      continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $sources $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return $markers
}

# ECO_SKIP_IF_MET=1: where the report read already meets setup at every
# corner and hold to ECO_HOLD_MARGIN, with no pin over the slew limit and no
# marker in ECO_MARKERS, the pass changes nothing: ECO_OUT, the database
# that the report was made from, is left as it is, and an empty marker
# report stands for the route that did not run.
if {$timed && [env_var_equals ECO_SKIP_IF_MET 1]} {
  set met 1
  foreach corner $::env(CORNERS) {
    if {[worst max $corner] < 0 || [worst min $corner] < $hold_margin} {
      set met 0
    }
  }
  set slew_pins [llength [slew_violators]]
  set markers 0
  if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
    set markers [llength [read_markers $::env(REPORTS_DIR)/$::env(ECO_MARKERS)]]
  }
  if {$met && $slew_pins == 0 && $markers == 0} {
    set report [open $::env(REPORTS_DIR)/${log_stem}_drc.rpt w]
    close $report
    utl::info FLW 227 "Timing ECO: setup and hold met, no slew pin over and no marker; $eco_out left as it is."
    exit 0
  }
  utl::info FLW 228 "Timing ECO: to repair (timing met $met, $slew_pins slew pins over, $markers markers)."
}

remove_fillers
global_route -start_incremental
foreach repair $repairs {
  if {$repair eq "setup"} {
    # Sizing, Vt and pin swaps by default: they keep every net as it is
    # routed. Buffering makes new nets, which the resizer then times from
    # global routes that do not reach their pins (RSZ-0074 on
    # slice_route_r10's first trial, at -2.3 ps); with ECO_BUFFER=1 the
    # resizer estimates new nets from placement instead, every other net
    # keeping its SPEF. Gate cloning would move many loads.
    set moves {-skip_buffering -skip_buffer_removal}
    if {[env_var_equals ECO_BUFFER 1]} {
      estimate_parasitics -placement
      read_parasitics $spef
      set moves {-skip_buffer_removal}
    }
    # ECO_SETUP_MAX_ITER bounds a repair that gains little an iteration
    # (the change order's slice: about 0.5 ps after 100 iterations)
    if {[info exists ::env(ECO_SETUP_MAX_ITER)]} {
      lappend moves -max_iterations $::env(ECO_SETUP_MAX_ITER)
    }
    repair_timing -setup -setup_margin $setup_margin {*}$moves -skip_gate_cloning -verbose
  } else {
    source $::env(PROJECT)/flow/hold_cells.tcl
    repair_timing -hold -hold_margin $hold_margin -max_iterations 600 -verbose
  }
}

# ECO_SLEW=1: a buffer or inverter whose net breaks Liberty's slew limit
# at a load takes the next stronger drive of its kind and Vt, step by step
# (BUFx10 to BUFx12f to BUFx16f, say), until no load of the net is over.
# None of the repairs above looks at slew; on slice_route_r14 the one net
# over, net16033 (a BUFx10 with 103 loads), missed by up to 3.3 ps at SS.
# The flow's DONT_USE_CELLS patterns
proc dont_use {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# Stronger masters of a driver's kind and Vt, weakest first
proc stronger_masters {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast vt]} {
    return {}
  }
  set rank [expr {$drive * 2 + ($fast eq "f")}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> d f]
          && [expr {$d * 2 + ($f eq "f")}] > $rank && ![dont_use $name]} {
        lappend found [list [expr {$d * 2 + ($f eq "f")}] $name]
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 -unique $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}
set slew_swaps 0
if {$timed && [env_var_equals ECO_SLEW 1]} {
  set nets {}
  foreach pin [slew_violators] {
    set inst [find_inst [file dirname $pin]]
    if {$inst eq "NULL"} {
      utl::error FLW 222 "Timing ECO: no instance for the slew pin $pin."
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    dict set nets [$net getName] $net
  }
  utl::info FLW 223 "Timing ECO: [dict size $nets] nets over the slew limit."
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::warn FLW 224 "Timing ECO: net $name over the slew limit has no driving cell."
      continue
    }
    set original [[$driver getMaster] getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set cleared 0
    foreach twin [stronger_masters $original] {
      replace_cell [$driver getName] $twin
      set over 0
      foreach pin [slew_violators] {
        if {[string map {\\ ""} $pin] in [string map {\\ ""} $loads]} {
          incr over
        }
      }
      if {$over == 0} {
        set cleared 1
        break
      }
    }
    set now [[$driver getMaster] getName]
    if {$now ne $original} {
      incr slew_swaps
    }
    if {$cleared} {
      utl::info FLW 225 "Timing ECO: driver [$driver getName] of $name ([llength $loads] loads) from $original to $now for slew."
    } else {
      utl::warn FLW 226 "Timing ECO: driver [$driver getName] of $name ([llength $loads] loads) at $now still leaves loads over the slew limit."
    }
  }
  report_state "after the slew repair"
}

# A Vt swap keeps the cell's footprint and its wires. Any other change of
# master does not, nor does a pin swap, which puts another net on a pin
# that a wire already reaches.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set added 0
set resized 0
set swapped 0
set pin_swapped 0
set changed {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict set changed $name $inst
    continue
  }
  lassign [dict get $before $name] master_before location_before pins_before
  set master [[$inst getMaster] getName]
  if {$master ne $master_before} {
    if {[footprint $master] ne [footprint $master_before]} {
      incr resized
      dict set changed $name $inst
    } else {
      incr swapped
    }
  }
  if {[pin_nets $inst] ne $pins_before} {
    incr pin_swapped
    dict set rewired $name $inst
  }
}

# ECO_MARKER_MOVE=N: a cell whose pin lies within 0.3 um of a marker
# between its net and a supply net is moved N sites away from the marker
# and legalised with the new cells, and its nets routed again. On
# slice_route_r10, r11 and r12 the marker between VSS and net15559 stood at
# _091704_/A1, whose pin (x 104.076 um) lies 36 nm from the M3 landing of
# the VSS strap's via stack (x 103.92 to 104.04 um), and three reroutes of
# the nets around it left it in place.
# The net of a marker's source (net:NAME), or NULL
proc marker_net {source} {
  if {![regexp {^net:(.+)$} $source -> name]} {
    return NULL
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  return $net
}

set marker_moves 0
if {[info exists ::env(ECO_MARKER_MOVE)] && $::env(ECO_MARKER_MOVE) > 0 && [info exists ::env(ECO_MARKERS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {$::env(ECO_MARKER_MOVE) * $site_width}]
  set reach [expr {int(0.3 * $dbu)}]
  foreach marker [read_markers $::env(REPORTS_DIR)/$::env(ECO_MARKERS)] {
    lassign $marker sources x0 y0 x1 y1
    if {![regexp {net:(VDD|VSS)\M} $sources]} {
      continue
    }
    set mx0 [expr {int($x0 * $dbu)}]; set my0 [expr {int($y0 * $dbu)}]
    set mx1 [expr {int($x1 * $dbu)}]; set my1 [expr {int($y1 * $dbu)}]
    foreach source $sources {
      set net [marker_net $source]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set pbox [$iterm getBBox]
        if {[$pbox xMax] < $mx0 - $reach || [$pbox xMin] > $mx1 + $reach
            || [$pbox yMax] < $my0 - $reach || [$pbox yMin] > $my1 + $reach} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] ix iy
        set away [expr {([$pbox xMin] + [$pbox xMax]) / 2 >= ($mx0 + $mx1) / 2 ? $step : -$step}]
        $inst setLocation [expr {$ix + $away}] $iy
        dict set changed [$inst getName] $inst
        incr marker_moves
        utl::info FLW 219 [format "Timing ECO: %s (pin %s at a marker with %s) moved %.3f um." \
          [$inst getName] [[$iterm getMTerm] getName] [$net getName] [expr {double($away) / $dbu}]]
      }
    }
  }
}

# New and resized cells are legalised; every other cell is locked. The
# flow's own padding between cells, without which the new cells abut their
# neighbours (478 M1 and 874 M2 spacing markers in the first hold trial).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Moved cells, and the nets of new, resized and moved cells
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touch [expr {[dict exists $changed $name] || [dict exists $rewired $name]}]
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    incr moved
    set touch 1
  }
  if {$touch} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Nets whose pins lost their access point in an earlier attempt (DRT-1231)
# are routed again with the changed ones.
set access_file $::env(OBJECTS_DIR)/${log_stem}_nets.txt
set access_nets 0
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr access_nets
    }
  }
  close $stream
}
# Router markers: with ECO_MARKERS (a detailed-route report under the
# reports folder), the nets at each marker, and every net with a pin within
# ECO_MARKER_RADIUS um (default 5) of one, are routed again too. The route
# fix takes only the marker's nets and the macro pins within 3 um: on
# slice_route_r10 it stalled at 3 markers at u_tag1, which the change
# order's wider route cleared.
set marker_nets 0
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
  set radius [expr {[info exists ::env(ECO_MARKER_RADIUS)] ? $::env(ECO_MARKER_RADIUS) : 5.0}]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  proc add_net {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
        && ![dict exists $::touched [$net getName]]} {
      dict set ::touched [$net getName] $net
      incr ::marker_nets
    }
  }
  foreach marker [read_markers $::env(REPORTS_DIR)/$::env(ECO_MARKERS)] {
    lassign $marker sources x0 y0 x1 y1
    lappend boxes [list [expr {($x0 - $radius) * $dbu}] [expr {($y0 - $radius) * $dbu}] \
      [expr {($x1 + $radius) * $dbu}] [expr {($y1 + $radius) * $dbu}]]
    foreach source $sources {
      add_net [marker_net $source]
    }
  }
  if {[llength $boxes] == 0} {
    utl::warn FLW 208 "Timing ECO: no marker in $::env(ECO_MARKERS)."
  }
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[$ibox xMax] < $bx0 || [$ibox xMin] > $bx1 || [$ibox yMax] < $by0 || [$ibox yMin] > $by1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set pbox [$iterm getBBox]
        if {[$pbox xMax] >= $bx0 && [$pbox xMin] <= $bx1 && [$pbox yMax] >= $by0 && [$pbox yMin] <= $by1} {
          add_net $net
        }
      }
    }
  }
  utl::info FLW 209 "Timing ECO: [llength $boxes] markers in $::env(ECO_MARKERS), $marker_nets more nets\
 at them to route again."
}

foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 202 "Timing ECO: $added cells added, $resized resized, $swapped Vt-swapped, $pin_swapped rewired; $moved of $base_cells\
 cells moved ([format %.3f [expr {100.0 * $moved / $base_cells}]]%); [dict size $touched] nets rerouted\
 ($access_nets of them for pin access)."
global_route -end_incremental -allow_congestion
if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
  if {$timed} {
    estimate_parasitics -global_routing
    report_state "placed, on global-route estimates"
  }
  utl::info FLW 207 "Timing ECO: stopped before detailed routing (ECO_STOP_BEFORE_ROUTE); nothing written."
  exit 0
}

# The route stage's settings. On top_route_t12 the route began from 1,380
# violations over the whole die with them, as top_route_t11's had without.
source $::env(PROJECT)/flow/route_args.tcl
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/${log_stem}_drc.rpt -verbose 1 {*}$route_args} message]} {
  set log [open $::env(LOG_DIR)/${log_stem}.log]
  set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} [read $log]]
  close $log
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $access_file a]
  foreach line $pins {
    regexp {Pin (\S+) does not} $line -> pin
    # The database keeps an escaped name's backslashes (entry_data\[143\]),
    # as the router prints it; a name without them is tried second.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 221 "Timing ECO: no instance for the pin $pin of DRT-1231."
    }
    puts $stream [[[$inst findITerm [file tail $pin]] getNet] getName]
  }
  close $stream
  utl::error FLW 203 "Timing ECO: [llength $pins] pins without an access point; their nets join the next attempt."
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/$eco_out
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $eco_out].sdc
if {!$timed} {
  # nothing to report
} elseif {[env_var_equals ECO_EXTRACT 1]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${log_stem}_after.spef
  file delete $::env(DESIGN_NAME).totCap
  read_parasitics $::env(OBJECTS_DIR)/${log_stem}_after.spef
  report_state "after, extracted"
} else {
  estimate_parasitics -global_routing
  report_state "after, on global-route estimates"
}
