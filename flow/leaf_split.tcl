# Clock leaf split after the tree (sourced from POST_CTS_TCL, before the
# port registers are balanced)
# The tree builder's sink clustering stretches the sinks' bounding box to
# a unit square and divides its diameter limit by the shorter side
# (SinkClustering::normalizePoints). The top's free-running registers lie
# along the spine, so the shorter side is its height: with the CTS debug
# print on the placed top, xSpan 418.6 and ySpan 26.6 units of 1.35 um gave
# a limit of 1.39 in the unit square, about 790 um along the spine for
# -sink_clustering_max_diameter 50. The leaves were then cut only by load,
# 30 registers each, up to 256 um long (clkbuf_leaf_2_core_clk_regs: the
# wake synchronizers of slices 2 and 3 to the crossbar's handshake
# registers, 228.7 ps of clock slew at TT in signoff_r6).
# Here any net that drives register clock pins, and whose pins and driver
# span more than LEAF_SPLIT_SPAN_UM (width plus height), has its registers
# cut by location into groups of at most that span, each behind a buffer
# of its own (LEAF_SPLIT_BUFFER) at its centre, so that all registers of
# the old leaf move one stage further from the root alike.
# That stage put the free-running port registers up to 72 ps after the
# mean at the tree (51 ps before), where flow/port_skew.tcl cannot help;
# copies of the leaf buffer fed from its input instead overloaded the
# tree's upper nets (174 ps). So where a split leaf hangs below a chain of
# the builder's delay buffers (delaybuf_*, one load each), one buffer of
# that chain is taken out, once for each chain.

set leaf_split_block [ord::get_db_block]
set leaf_split_dbu [$leaf_split_block getDbUnitsPerMicron]
set leaf_split_limit [expr {$::env(LEAF_SPLIT_SPAN_UM) * $leaf_split_dbu}]
set leaf_split_cell $::env(LEAF_SPLIT_BUFFER)

proc leaf_split_span {points} {
  # Width plus height of the points' bounding box
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_split_groups {sinks limit} {
  # Halves along the longer side until each group spans at most the limit
  if {[llength $sinks] <= 1 || [leaf_split_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  # Cut at the widest gap near the middle, so that a tight bunch stays whole
  set count [llength $sorted]
  set best [expr {$count / 2}]
  set best_gap -1
  for {set index [expr {max(1, $count / 4)}]} {$index <= [expr {min($count - 1, 3 * $count / 4)}]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best $index
    }
  }
  return [concat [leaf_split_groups [lrange $sorted 0 [expr {$best - 1}]] $limit] \
    [leaf_split_groups [lrange $sorted $best end] $limit]]
}

# Register clock pins by the net that drives them; clock gates and the
# slices are no leaves
set leaf_split_nets {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || ![string match *ASAP7* $master]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend leaf_split_nets [$net getName] [list $pin [expr {int($x)}] [expr {int($y)}]]
}

set leaf_split_count 0
set leaf_split_added 0
set leaf_split_drivers {}
set leaf_split_worst 0
dict for {net_name sinks} $leaf_split_nets {
  set net [$leaf_split_block findNet $net_name]
  set points $sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list driver [expr {int($x)}] [expr {int($y)}]]
    }
  }
  set span [leaf_split_span $points]
  if {$span <= $leaf_split_limit} {
    continue
  }
  set groups [leaf_split_groups $sinks $leaf_split_limit]
  utl::info FLW 180 [format "Leaf split: %s, %d registers over %.1f um, in %d groups." \
    $net_name [llength $sinks] [expr {double($span) / $leaf_split_dbu}] [llength $groups]]
  set leaf_split_worst [expr {max($leaf_split_worst, $span)}]
  incr leaf_split_count
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_split_drivers [$iterm getInst]
    }
  }
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $leaf_split_dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $leaf_split_dbu}]
    incr leaf_split_added
    insert_buffer -buffer_cell $leaf_split_cell -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name leaf_split_buffer_$leaf_split_added \
      -net_name leaf_split_net_$leaf_split_added
  }
}

proc leaf_split_chain_buffer {inst} {
  # The first of the builder's delay buffers above this one whose output
  # has only one load, or ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match delaybuf_* [$driver getName]] && [llength [[$input getNet] getITerms]] == 2} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

# One delay buffer out of each chain above a split leaf; leaves below the
# same chain find the same buffer, so the chains are gathered first
set leaf_split_removed {}
foreach driver $leaf_split_drivers {
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set chain [leaf_split_chain_buffer $driver]
    if {$chain ne ""} {
      dict set leaf_split_removed [$chain getName] $chain
    }
  }
}
dict for {name chain} $leaf_split_removed {
  set input_net [[$chain findITerm A] getNet]
  set output_net [[$chain findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $chain} {
      lappend loads $iterm
    }
  }
  utl::info FLW 182 "Leaf split: $name taken out of its chain."
  odb::dbInst_destroy $chain
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

if {$leaf_split_count > 0} {
  foreach inst [$leaf_split_block getInsts] {
    if {[string match leaf_split_buffer_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  detailed_placement
}
utl::info FLW 181 [format "Leaf split: %d clock nets over %s um split, %d buffers added, %d delay buffers taken out (longest %.1f um)." \
  $leaf_split_count $::env(LEAF_SPLIT_SPAN_UM) $leaf_split_added [dict size $leaf_split_removed] \
  [expr {double($leaf_split_worst) / $leaf_split_dbu}]]
