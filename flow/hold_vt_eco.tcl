# Post-route hold ECO by Vt swaps (RUN_SCRIPT of the ORFS run target)
# Cells on data paths that miss hold at the fast corner move to the slower
# threshold voltage of the same footprint (SL to L, L to R). The three
# flavours share size, site and pin shapes in the kit's LEF and differ only
# in their implant layers, so no cell moves and no wire changes: the finish
# step then writes a new GDS from the same routing. Registers, latches and
# clock gates keep their flavour; a flop may go slower, which delays what it
# launches (a register that launches straight into the next one's SI has no
# other cell to swap). A cell is swapped only while each of its pins keeps
# HOLD_VT_SETUP_MARGIN ps of setup (default 30), and a swap that leaves a
# pin of it under that margin after the round, or hold at a data pin of a
# swapped flop under the floor and worse than before, goes back.
# On top_route_r14 sign-off read hold -3.4 ps at FF on two endpoints: a
# crossbar register's QN through three wire buffers (LVT, SLVT, LVT) to the
# next register's SI, where the capturing register's clock comes 80 ps later.
# The stage reads the routed layout that the finish step reads and writes
# it back; HOLD_VT_FLOOR (default 5 ps) is the hold it works to, and
# HOLD_VT_CLOCK_FLOORS may give the endpoints of a clock a higher one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Extraction, read into each corner on its own, as in flow/vt_eco.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_5_hold_vt_eco.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set floor [expr {[info exists ::env(HOLD_VT_FLOOR)] ? $::env(HOLD_VT_FLOOR) : 5.0}]
set setup_margin [expr {[info exists ::env(HOLD_VT_SETUP_MARGIN)] ? $::env(HOLD_VT_SETUP_MARGIN) : 30.0}]
set rounds [expr {[info exists ::env(HOLD_VT_ROUNDS)] ? $::env(HOLD_VT_ROUNDS) : 8}]
set block [ord::get_db_block]
set db [ord::get_db]

# The database keeps the escapes of a name such as entry_data\[3\], which
# the timer's names leave out
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
    return NULL
  }
  if {[regexp {^(ASYNC_DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $base]} {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
}

# Worst hold slack (ps) on the input pins of an instance
proc hold_slack {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack (ps) on the signal pins of an instance
proc setup_slack {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Floors by capturing clock (HOLD_VT_CLOCK_FLOORS, pairs of clock and ps):
# an endpoint of such a clock works to its own floor, the others to
# HOLD_VT_FLOOR.
set clock_floors [expr {[info exists ::env(HOLD_VT_CLOCK_FLOORS)] ? $::env(HOLD_VT_CLOCK_FLOORS) : {}}]
proc end_floor {end floor} {
  set clock [$end target_clk]
  if {$clock ne "NULL" && $clock ne "" && [dict exists $::clock_floors [get_name $clock]]} {
    return [dict get $::clock_floors [get_name $clock]]
  }
  return $floor
}

# Endpoints under their floor at the fast corner: {pin slack {instances}}
proc hold_ends {floor} {
  set ends {}
  set widest $floor
  dict for {clock clock_floor} $::clock_floors {
    set widest [expr {max($widest, $clock_floor)}]
  }
  foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $widest] {
    if {[sta::time_sta_ui [$end slack]] >= [end_floor $end $floor]} {
      continue
    }
    set insts {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend insts [$pin instance]
      }
    }
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $insts]
  }
  return $ends
}

proc worst {delay corner} {
  set slack 1e30
  foreach path [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}

proc report_state {label} {
  utl::info FLW 230 [format "Hold Vt ECO %s: fast-corner hold %.1f ps (%d endpoints under %.1f ps%s), slow-corner setup %.1f ps" \
    $label [worst min fast] [llength [hold_ends $::floor]] $::floor \
    [join [lmap {clock clock_floor} $::clock_floors {format ", %.1f ps on %s" $clock_floor $clock}] ""] [worst max slow]]
}

report_state before
set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [hold_ends $floor]
  if {[llength $ends] == 0} {
    break
  }
  set chosen {}
  foreach end $ends {
    lassign $end pin slack insts
    foreach sta_inst $insts {
      set name [get_full_name $sta_inst]
      set inst [find_inst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $chosen [$inst getName]]} {
        continue
      }
      set twin [slower_master [$inst getMaster]]
      if {$twin eq "NULL" || [setup_slack $sta_inst] < $setup_margin + 10.0} {
        continue
      }
      dict set chosen [$inst getName] [list $inst $sta_inst [[$inst getMaster] getName] [$twin getName] \
        [hold_slack $sta_inst]]
    }
  }
  if {[dict size $chosen] == 0} {
    utl::info FLW 231 "Hold Vt ECO round $round: no cell left to swap on the [llength $ends] paths under the floor."
    foreach end [lrange $ends 0 9] {
      utl::info FLW 233 [format "Hold Vt ECO: %s at %.1f ps, through %s" [lindex $end 0] [lindex $end 1] \
        [join [lmap sta_inst [lindex $end 2] {format "%s (%s, setup %.1f ps)" [get_full_name $sta_inst] [get_property $sta_inst ref_name] [setup_slack $sta_inst]}] ", "]]
    }
    break
  }
  dict for {name entry} $chosen {
    lassign $entry inst sta_inst master twin
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    replace_cell $name $twin
  }
  set undone 0
  dict for {name entry} $chosen {
    lassign $entry inst sta_inst master twin hold_before
    if {[setup_slack $sta_inst] < $setup_margin
        || ([regexp {^(DFF|SDF)} $master] && [hold_slack $sta_inst] < min($floor, $hold_before))} {
      replace_cell $name $master
      incr undone
    }
  }
  report_state "round $round ([dict size $chosen] swapped, $undone undone)"
}

# Outputs that leave hold to a timing view (HOLD_VT_SLOW_PORTS): every cell
# on the earliest path to each named output port takes the slower Vt, one
# step, while each of its pins keeps the setup margin. A hardened block's
# view gives an output the clock-to-output of its latest path, so the level
# above times hold there against an arc that can be later than the
# earliest one: flat timing of top_route_r14 (flat_timing_r15) read the
# slice's scan_out[0] path 9.5 ps under the top's own run, close to the
# 10.1 ps by which that output's earliest core_clk arrival at the fast
# corner stands before its latest (the slice's output spread file). The
# swaps are made at both levels, on the slice's chain ends and on the top's
# scan output buffers, whatever the slack that this session reads.
set slow_ports [expr {[info exists ::env(HOLD_VT_SLOW_PORTS)] ? $::env(HOLD_VT_SLOW_PORTS) : {}}]
foreach port $slow_ports {
  set ports [get_ports -quiet $port]
  if {[llength $ports] != 1 || [get_property $ports direction] ne "output"} {
    utl::error FLW 241 "Hold Vt ECO: $port is not one output port."
  }
  set paths [sta::find_timing_paths -path_delay min -corner fast -to $ports -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 242 "Hold Vt ECO: no timed path reaches $port."
  }
  set before [sta::time_sta_ui [[lindex $paths 0] slack]]
  set on_path {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      dict set on_path [get_full_name [$pin instance]] [$pin instance]
    }
  }
  set done {}
  dict for {sta_name sta_inst} $on_path {
    set inst [find_inst $sta_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set twin [slower_master [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    # the database's name, as the rounds above use it
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[setup_slack $sta_inst] < $setup_margin + 10.0} {
      utl::info FLW 243 [format "Hold Vt ECO: %s on the path to %s kept as %s (setup %.1f ps)." \
        $name $port $master [setup_slack $sta_inst]]
      continue
    }
    replace_cell $name [$twin getName]
    if {[setup_slack $sta_inst] < $setup_margin} {
      replace_cell $name $master
      utl::info FLW 243 [format "Hold Vt ECO: %s on the path to %s kept as %s (setup %.1f ps with %s)." \
        $name $port $master [setup_slack $sta_inst] [$twin getName]]
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    lappend done "$name ($master to [$twin getName])"
  }
  set after [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay min -corner fast -to $ports \
    -group_path_count 1] 0] slack]]
  utl::info FLW 244 [format "Hold Vt ECO: %s from %.1f to %.1f ps at the fast corner, swapped %s." \
    $port $before $after [expr {[llength $done] ? [join $done ", "] : "none"}]]
}

# Late port registers (HOLD_VT_PORT_SKEW_PS, 0 leaves them): a register on a
# port path whose clock arrives at the slow corner more than that many ps
# after the mean of all the clock's registers gets the faster Vt on the
# buffer that drives its clock pin (R to L, L to SL). Sign-off wants them
# within 5% of the period (58.8 ps); on top_route_r14 three command-port
# registers stood 61 to 63 ps late. A swap that takes another port register
# out of the window, or fast-corner hold under the floor, goes back.
proc faster_buffer {master} {
  if {![regexp {^(BUF\w*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
}
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || ![string match *ASAP7* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] [list $pin $arrival]
    }
  }
  return $arrivals
}
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {clk$|^scan_} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}
# Port registers outside the window: {name offset_ps}
proc skew_outside {clock window registers} {
  set arrivals [clock_arrivals $clock]
  set total 0.0
  dict for {name entry} $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set outside {}
  dict for {name entry} $arrivals {
    if {[dict exists $registers $name]} {
      set offset [expr {[lindex $entry 1] - $mean}]
      if {abs($offset) > $window} {
        lappend outside [list $name $offset [lindex $entry 0]]
      }
    }
  }
  return [list $mean $outside]
}
# Earliest and latest port register against the mean (ps)
proc skew_range {clock registers} {
  set arrivals [clock_arrivals $clock]
  set total 0.0
  dict for {name entry} $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set early 1e30
  set late -1e30
  dict for {name entry} $arrivals {
    if {[dict exists $registers $name]} {
      set offset [expr {[lindex $entry 1] - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
  }
  return [list $early $late]
}
set skew_window [expr {[info exists ::env(HOLD_VT_PORT_SKEW_PS)] ? $::env(HOLD_VT_PORT_SKEW_PS) : 0}]
set skew_swaps 0
if {$skew_window > 0} {
  set clock $::env(PORT_SKEW_CLOCK)
  set registers [port_registers]
  lassign [skew_outside $clock $skew_window $registers] mean outside
  utl::info FLW 234 [format "Hold Vt ECO: %d port registers of %s more than %.1f ps from the mean (%.1f ps) at the slow corner." \
    [llength $outside] $clock $skew_window $mean]
  foreach entry $outside {
    lassign $entry name offset pin
    utl::info FLW 235 [format "Hold Vt ECO: %s at %+.1f ps." $name $offset]
  }
  set tried {}
  foreach entry $outside {
    lassign $entry name offset pin
    if {$offset < 0} {
      continue
    }
    set net [[[find_inst $name] findITerm CLK] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $tried [$driver getName]]} {
      continue
    }
    dict set tried [$driver getName] 1
    set twin [faster_buffer [$driver getMaster]]
    if {$twin eq "NULL"} {
      utl::info FLW 236 "Hold Vt ECO: the clock driver [$driver getName] of $name has no faster twin."
      continue
    }
    set master [[$driver getMaster] getName]
    lassign [skew_range $clock $registers] early_before late_before
    set hold_before [worst min fast]
    replace_cell [$driver getName] [$twin getName]
    lassign [skew_range $clock $registers] early_now late_now
    set outside_now [lindex [skew_outside $clock $skew_window $registers] 1]
    set hold_now [worst min fast]
    if {$late_now >= $late_before - 0.05 || $early_now < -$skew_window || $hold_now < min($hold_before, $floor)} {
      replace_cell [$driver getName] $master
      utl::info FLW 237 [format "Hold Vt ECO: %s kept as %s (with %s: port registers %+.1f to %+.1f ps against %+.1f to %+.1f, hold %.1f ps)." \
        [$driver getName] $master [$twin getName] $early_now $late_now $early_before $late_before $hold_now]
      continue
    }
    if {![dict exists $swapped [$driver getName]]} {
      dict set swapped [$driver getName] $master
    }
    incr skew_swaps
    utl::info FLW 238 [format "Hold Vt ECO: clock driver %s from %s to %s (port registers %+.1f to %+.1f ps, %d outside, hold %.1f ps)." \
      [$driver getName] $master [$twin getName] $early_now $late_now [llength $outside_now] $hold_now]
  }
  lassign [skew_outside $clock $skew_window $registers] mean outside
  foreach entry $outside {
    lassign $entry name offset pin
    utl::info FLW 239 [format "Hold Vt ECO: %s still at %+.1f ps." $name $offset]
  }
}

# Swaps by flavour
set moves {}
set count 0
dict for {name first} $swapped {
  set now [[[find_inst $name] getMaster] getName]
  if {$now ne $first} {
    incr count
    dict incr moves "[regsub {^.*_75t_} $first {}] to [regsub {^.*_75t_} $now {}]"
  }
}
utl::info FLW 232 "Hold Vt ECO: $count cells swapped ([join [lmap {move n} $moves {format "%s %d" $move $n}] {, }])."
report_state after

# Write
# The swaps go into a fresh copy of the routed database, which keeps the
# extraction's tables out of it.
set clean [odb::dbDatabase_create]
odb::read_db $clean $::env(RESULTS_DIR)/5_route.odb
set clean_block [[$clean getChip] getBlock]
dict for {name first} $swapped {
  set now [[find_inst $name] getMaster]
  if {[$now getName] ne $first} {
    set clean_inst [$clean_block findInst $name]
    if {$clean_inst eq "NULL"} {
      utl::error FLW 240 "Hold Vt ECO: $name is not in the routed database."
    }
    $clean_inst swapMaster [$clean findMaster [$now getName]]
  }
}
odb::write_db $clean $::env(RESULTS_DIR)/5_route.odb
