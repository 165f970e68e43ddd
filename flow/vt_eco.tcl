# Post-route Vt-swap setup ECO (RUN_SCRIPT of the ORFS run target)
# Cells on paths that miss setup at the slow corner are moved to the faster
# threshold voltage of the same footprint (R to L, L to SL). The three
# flavours share size, site and pin shapes in the kit's LEF and differ only
# in their implant layers, so no cell moves and no wire changes. A clock
# gate whose enable misses setup is swapped the same way. The stage reads
# the routed layout that the finish step reads and writes it back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Extraction
# The same rules and via resistances as the final report, read into each
# corner on its own: one SPEF read for both left fast-corner hold 6 ps off
# sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_5_vt_eco.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Margins
# Setup is repaired to 5 ps: on the r7 layout this session's slow-corner
# slack equalled sign-off's on the worst endpoint (-63.6 ps both), and a swap
# changes no wire, so the SPEF stays exact. The flow's SDC bounds the fit
# loop at 1,076 ps, so that its 100 ps reserve is repaired with the rest.
# Hold is judged with scan_en free, which times shift and functional paths
# together. Sign-off's shift mode reads the registers behind clock gates
# 2.7 ps worse than that (+2.2 against +4.9 ps at FF on u_md.fetch_addr[11]),
# so a swap must leave hold at 8 ps, which keeps 5 ps in sign-off for the
# flat top.
set setup_margin [expr {[info exists ::env(VT_ECO_SETUP_MARGIN)] ? $::env(VT_ECO_SETUP_MARGIN) : 5.0}]
set hold_floor [expr {[info exists ::env(VT_ECO_HOLD_FLOOR)] ? $::env(VT_ECO_HOLD_FLOOR) : 8.0}]
# Each round takes one path per endpoint, so an endpoint reached by many
# near-equal branches needs a round for each: on slice_route_r7, 8 rounds
# left -23.5 ps on 36 endpoints and 14 left -13.9 ps on 13 (about 2 minutes
# a round).
set rounds [expr {[info exists ::env(VT_ECO_ROUNDS)] ? $::env(VT_ECO_ROUNDS) : 24}]
set slvt_limit 35.0
set block [ord::get_db_block]
set db [ord::get_db]

proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
    return NULL
  }
  if {[regexp {^(ASYNC_DFF|DFF|DHL|DLL|ICG|SDF|HB)} $base]} {
    return NULL
  }
  set twin [expr {$flavour eq "R" ? "L" : "SL"}]
  return [$::db findMaster ${base}_ASAP7_75t_$twin]
}

proc faster_gate {master} {
  if {![regexp {^(ICG\w*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set twin [expr {$flavour eq "R" ? "L" : "SL"}]
  return [$::db findMaster ${base}_ASAP7_75t_$twin]
}

proc slvt_share {} {
  set slvt 0
  set total 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      continue
    }
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

proc swap_count {} {
  set count 0
  dict for {name first} $::swapped {
    if {[[[$::block findInst $name] getMaster] getName] ne $first} {
      incr count
    }
  }
  return $count
}

proc over_limit {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 1
  set text [sta::redirect_string_end]
  return [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)$)} $text]
}

proc pin_count {kind} {
  return [llength [over_limit $kind]]
}

proc worst_hold {corner} {
  set ends [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Slow-corner setup, fit loop and fast-corner hold for the log
proc report_round {label} {
  set ends [sta::find_timing_paths -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set enables 0
  foreach end $ends {
    set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
    set pin [$end pin]
    if {[regexp {/(ENA|SE)$} [get_full_name $pin]] && [string match ICG* [get_property [$pin instance] ref_name]]} {
      incr enables
    }
  }
  set wns [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]
  set loop [get_cells {u_fit.vector*}]
  set fit [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
  set reserve [expr {[sta::time_sta_ui [$fit slack]] + 1176.0 - 1076.0}]
  set hold_free [worst_hold fast]
  set_case_analysis 0 [get_ports scan_en]
  set hold_func [worst_hold fast]
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 210 [format "Vt ECO %s: SS setup WNS %.1f ps, TNS %.1f ps, %d endpoints; fit loop reserve %.1f ps;\
 FF hold func %.1f ps, scan_en free %.1f ps; %d slew, %d capacitance pins over; %d cells swapped, SLVT %.1f%%" \
    $label $wns $tns [llength $ends] $reserve $hold_func $hold_free \
    [pin_count max_slew] [pin_count max_capacitance] [swap_count] [slvt_share]]
  set gate_count 0
  dict for {name loads} $::gate_loads {
    if {[[[$::block findInst $name] getMaster] getName] ne [dict get $::swapped $name]} {
      incr gate_count
    }
  }
  utl::info FLW 216 "Vt ECO $label: $enables failing endpoints at clock gate enables, $gate_count clock gates swapped."
}

# Baseline
set swapped {}
set held {}
set gate_loads {}
set gate_regs {}
set gate_before {}
report_round before
set limits_before {}
foreach pin [concat [over_limit max_slew] [over_limit max_capacitance]] {
  dict set limits_before $pin 1
}

# Rounds
# Each failing path gets its slowest stages swapped until the expected gain
# covers what it misses. The kit's tables give a fifth of the cell delay
# from R to L and a sixth from L to SL, but half of that is counted: paths
# share cells, and the faster cells load their drivers a little more, so a
# first trial that counted it all closed only half of the worst miss. A cell whose hold slack is
# within 5 ps of the floor is left alone. Paths are copied out first,
# since any later timing query frees them.
proc failing_paths {margin} {
  set paths {}
  foreach end [sta::find_timing_paths -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set stages {}
    set previous ""
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend stages [list [get_full_name [$pin instance]] $pin [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    set gate ""
    set pin [$end pin]
    if {[regexp {/(ENA|SE)$} [get_full_name $pin]] && [string match ICG* [get_property [$pin instance] ref_name]]} {
      set gate [get_full_name [$pin instance]]
    }
    lappend paths [list [sta::time_sta_ui [$end slack]] $stages $gate [sta::time_sta_ui [$end margin]]]
  }
  return $paths
}

# Data pins of the registers (and macros) that a clock gate drives,
# through the clock buffers below it
proc clock_loads {gate} {
  set pins {}
  set regs {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
        continue
      }
      set count [llength $pins]
      foreach data [$inst getITerms] {
        if {[$data isInputSignal] && [$data getNet] ne $net && [$data getNet] ne "NULL"} {
          lappend pins [$data getName]
        }
      }
      if {[llength $pins] > $count} {
        lappend regs [get_full_name [[get_pins [lindex $pins end]] instance]]
      }
    }
  }
  return [list $pins $regs]
}

proc hold_paths {floor} {
  set paths {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $floor] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    lappend paths [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $cells]
  }
  return $paths
}

set hold_before {}
foreach path [hold_paths $hold_floor] {
  dict set hold_before [lindex $path 0] [lindex $path 1]
}

for {set round 1} {$round <= $rounds} {incr round} {
  set paths [failing_paths $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set chosen {}
  foreach path $paths {
    lassign $path slack stages gate_name setup
    set missing [expr {$setup_margin - $slack}]
    set gain 0.0

    # Clock gate at the end
    # The gain is a share of the enable's setup time, read from the path
    # end. The share was measured once in the kit's SS tables. R to L takes
    # off about a quarter (54.9 to 42.2 ps on _101054__split7), L to SL
    # about a tenth and nothing for a slow falling enable. The gate gets no
    # hold guard here, because its own registers gain hold from the earlier
    # clock. What the swap costs elsewhere is checked after the round.
    set gate [expr {$gate_name eq "" ? "NULL" : [$block findInst $gate_name]}]
    if {$gate ne "NULL" && ![$gate isDoNotTouch] && ![dict exists $held $gate_name]} {
      set twin [faster_gate [$gate getMaster]]
      if {$twin ne "NULL"} {
        if {![dict exists $chosen $gate_name]} {
          dict set chosen $gate_name [list $gate $twin]
          if {![dict exists $gate_loads $gate_name]} {
            lassign [clock_loads $gate] pins regs
            dict set gate_loads $gate_name $pins
            foreach reg $regs {
              dict set gate_regs $reg $gate_name
            }
          }
          foreach pin [dict get $gate_loads $gate_name] {
            if {![dict exists $gate_before $pin]} {
              dict set gate_before $pin [get_property [get_pins $pin] slack_min]
            }
          }
        }
        set gain [expr {([string match *_SL [$twin getName]] ? 0.1 : 0.25) * $setup}]
      }
    }

    set candidates {}
    foreach stage $stages {
      lassign $stage name pin delay
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $held $name]} {
        continue
      }
      set twin [faster_master [$inst getMaster]]
      if {$twin ne "NULL"} {
        lappend candidates [list $inst $twin $delay $pin]
      }
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst twin delay pin
      set share [expr {[string match *_SL [$twin getName]] ? 0.08 : 0.1}]
      if {[dict exists $chosen [$inst getName]]} {
        set gain [expr {$gain + $share * $delay}]
        continue
      }
      if {$gain >= $missing} {
        break
      }
      if {[get_property $pin slack_min] < $hold_floor + 5.0} {
        continue
      }
      dict set chosen [$inst getName] [list $inst $twin]
      set gain [expr {$gain + $share * $delay}]
    }
  }
  if {[dict size $chosen] == 0} {
    utl::info FLW 211 "Vt ECO round $round: no cell left to swap on the failing paths."
    break
  }
  set masters {}
  dict for {name entry} $chosen {
    lassign $entry inst twin
    dict set masters $name [[$inst getMaster] getName]
    if {![dict exists $swapped $name]} {
      dict set swapped $name [[$inst getMaster] getName]
    }
    replace_cell [$inst getName] [$twin getName]
  }

  # Clock gates
  # A faster gate clocks its registers earlier. That helps hold into them
  # but not out of them, so both the registers' data pins and the hold
  # paths that they launch are checked. A gate that fails either goes back
  # to its master before this round, and to its first one if it still fails.
  for {set pass 0} {$pass < 3} {incr pass} {
    set undo {}
    dict for {name loads} $gate_loads {
      if {[[[$block findInst $name] getMaster] getName] eq [dict get $swapped $name]} {
        continue
      }
      foreach pin $loads {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack < $hold_floor && $slack < [dict get $gate_before $pin] - 0.05} {
          dict set undo $name 1
          break
        }
      }
    }
    foreach path [hold_paths $hold_floor] {
      lassign $path name slack cells
      if {[dict exists $hold_before $name] && $slack >= [dict get $hold_before $name] - 0.05} {
        continue
      }
      set launch [lindex $cells 0]
      if {[dict exists $gate_regs $launch]} {
        set gate_name [dict get $gate_regs $launch]
        if {[[[$block findInst $gate_name] getMaster] getName] ne [dict get $swapped $gate_name]} {
          dict set undo $gate_name 1
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    dict for {name flag} $undo {
      set previous [dict get $swapped $name]
      if {[dict exists $masters $name] && [[[$block findInst $name] getMaster] getName] ne [dict get $masters $name]} {
        set previous [dict get $masters $name]
      }
      replace_cell $name $previous
      dict set held $name 1
    }
    utl::info FLW 217 "Vt ECO round $round: [dict size $undo] clock gate swaps undone for hold."
  }

  # Hold check
  # Swapped cells on a hold path that now falls below the floor, or below
  # its own slack before the ECO, go back to their first master.
  for {set pass 0} {$pass < 5} {incr pass} {
    set undone 0
    foreach path [hold_paths $hold_floor] {
      lassign $path name slack cells
      if {[dict exists $hold_before $name] && $slack >= [dict get $hold_before $name] - 0.05} {
        continue
      }
      foreach inst_name $cells {
        set inst [$block findInst $inst_name]
        if {[dict exists $swapped $inst_name] && [[$inst getMaster] getName] ne [dict get $swapped $inst_name]} {
          replace_cell $inst_name [dict get $swapped $inst_name]
          dict set held $inst_name 1
          incr undone
        }
      }
    }
    if {$undone == 0} {
      break
    }
    utl::info FLW 212 "Vt ECO round $round: $undone swaps undone for hold."
  }

  # Slew and capacitance
  # A faster cell has a little more input capacitance. Where a pin goes
  # over its limit, this round's swaps on that net go back.
  for {set pass 0} {$pass < 3} {incr pass} {
    set undone 0
    foreach pin [concat [over_limit max_slew] [over_limit max_capacitance]] {
      if {[dict exists $limits_before $pin]} {
        continue
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $masters $name] && [[[$other getInst] getMaster] getName] ne [dict get $masters $name]} {
          replace_cell $name [dict get $masters $name]
          dict set held $name 1
          incr undone
        }
      }
    }
    if {$undone == 0} {
      break
    }
    utl::info FLW 213 "Vt ECO round $round: $undone swaps undone for slew or capacitance."
  }
  report_round "round $round ([dict size $chosen] chosen)"
  if {[slvt_share] > $slvt_limit} {
    utl::warn FLW 214 "Vt ECO: SLVT share over the specification's $slvt_limit%; stopped."
    break
  }
}

# Swaps by flavour
set moves {}
dict for {name first} $swapped {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $first} {
    continue
  }
  dict incr moves "[regsub {^.*_75t_} $first {}] to [regsub {^.*_75t_} $now {}]"
}
utl::info FLW 215 "Vt ECO: [swap_count] cells swapped ([join [lmap {move count} $moves {format "%s %d" $move $count}] {, }])."
set moves {}
dict for {name loads} $gate_loads {
  set first [dict get $swapped $name]
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $first} {
    dict incr moves "[regsub {^.*_75t_} $first {}] to [regsub {^.*_75t_} $now {}]"
  }
}
utl::info FLW 218 "Vt ECO: [tcl::mathop::+ 0 {*}[dict values $moves]] clock gates swapped ([join [lmap {move count} $moves {format "%s %d" $move $count}] {, }])."

# Write
# The swaps go into a fresh copy of the routed database, which keeps the
# extraction's tables out of it.
set clean [odb::dbDatabase_create]
odb::read_db $clean $::env(RESULTS_DIR)/5_route.odb
set clean_block [[$clean getChip] getBlock]
dict for {name first} $swapped {
  set now [[$block findInst $name] getMaster]
  if {[$now getName] ne $first} {
    [$clean_block findInst $name] swapMaster [$clean findMaster [$now getName]]
  }
}
odb::write_db $clean $::env(RESULTS_DIR)/5_route.odb
