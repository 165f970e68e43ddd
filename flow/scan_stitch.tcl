# Scan stitch by location, run after global placement (POST_GLOBAL_PLACE_TCL)
# Each clock gets SCAN_CHAINS chains ("core_clk:4 ring_clk:1" gives chains
# 0 to 3 on core_clk and 4 on ring_clk). A chain runs from scan_in[k] through
# the level's own flops, then through every hardened block in the order of
# SCAN_BLOCK_ORDER (name order if unset), to scan_out[k]. SCAN_ORDER picks
# how the level's own flops are cut: "columns" for a block whose scan pins lie
# on its south edge, "rows" for the top, whose scan pins lie on the west edge.

set block [ord::get_db_block]

proc scan_driver_port {iterm} {
  # Clock domain of a clock pin: walk back through buffers, inverters and
  # clock gates to the port.
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_sources {iterm domains depth} {
  # Clock domains of the flops in the combinational fan-in of a pin
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    set name [$inst getName]
    if {[dict exists $domains $name]} {
      lappend found [dict get $domains $name]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[scan_sources $input $domains [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_order {flops count style} {
  # columns: cut the flops into count vertical stripes; each chain climbs
  # the west half of its stripe and comes back down the east half, so that
  # both ends lie near the south edge. rows: cut them into horizontal bands;
  # each chain runs east along the north half of its band and back west
  # along the south half, so that both ends lie near the west edge.
  if {$style eq "rows"} {
    set across 2
    set along 1
  } else {
    set across 1
    set along 2
  }
  set sorted [lsort -real -index $across $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lsort -real -index $across [lrange $sorted $first $last]]
    set half [expr {[llength $stripe] / 2}]
    if {$style eq "rows"} {
      set out [lsort -real -increasing -index $along [lrange $stripe $half end]]
      set back [lsort -real -decreasing -index $along [lrange $stripe 0 [expr {$half - 1}]]]
    } else {
      set out [lsort -real -increasing -index $along [lrange $stripe 0 [expr {$half - 1}]]]
      set back [lsort -real -decreasing -index $along [lrange $stripe $half end]]
    }
    lappend chains [concat $out $back]
  }
  return $chains
}

proc scan_group {chain} {
  # Keep each clock net's flops together, in the chain's own order, and order
  # the nets by their flops' mean place in it. Neighbours then share a clock
  # leaf or gate, so a hop rarely spans the skew between a gated and a free
  # branch, which is what hold repair on SI pins costs (slice_route_r1).
  set block [ord::get_db_block]
  set groups {}
  set position 0
  foreach flop $chain {
    set net [[[$block findInst [lindex $flop 0]] findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

proc scan_port_net {port_name} {
  # The net that a chain starts on: the scan_in port's net, or the output
  # of its port buffer.
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      return [[lindex [lsearch -all -inline -not [$inst getITerms] $iterm] 0] getNet]
    }
  }
  return $net
}

proc scan_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Clock domain of every scan flop
set ::scan_new_nets 0
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_driver_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 110 "Scan stitch: no clock port found for [$inst getName]."
  }
  dict set domains [$inst getName] $clock
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] $x $y]
}

# Synchronizer first stages
# A flop fed from another clock's flops must not end a chain, or its only
# load would be the scan_out port.
set first_stages {}
dict for {name clock} $domains {
  set sources [scan_sources [[$block findInst $name] findITerm D] $domains 0]
  if {[llength [lsearch -all -inline -not $sources $clock]] > 0} {
    dict set first_stages $name 1
  }
}

# Hardened blocks, in the given order
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} {
    lappend blocks [$inst getName]
  }
}
set blocks [lsort -dictionary $blocks]
if {[info exists ::env(SCAN_BLOCK_ORDER)] && $::env(SCAN_BLOCK_ORDER) ne ""} {
  if {[lsort $::env(SCAN_BLOCK_ORDER)] ne [lsort $blocks]} {
    utl::error FLW 113 "Scan stitch: SCAN_BLOCK_ORDER ($::env(SCAN_BLOCK_ORDER)) does not name the blocks $blocks."
  }
  set blocks $::env(SCAN_BLOCK_ORDER)
}
set style columns
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set style $::env(SCAN_ORDER)
}

# Stitch
set chain_index 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    utl::error FLW 111 "Scan stitch: no scan flops on $clock."
  }
  foreach chain [scan_order [dict get $flops $clock] $count $style] {
    set names [lmap flop [scan_group $chain] {lindex $flop 0}]
    set tail [expr {[llength $names] - 1}]
    for {set index $tail} {$index > 0 && [dict exists $first_stages [lindex $names $index]]} {incr index -1} {}
    if {$index != $tail} {
      set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
    }

    set net [scan_port_net "scan_in\[$chain_index\]"]
    foreach name $names {
      set inst [$block findInst $name]
      scan_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain_index}_[incr ::scan_new_nets]"]
        [$inst findITerm QN] connect $net
      }
    }

    foreach block_name $blocks {
      set inst [$block findInst $block_name]
      scan_connect [$inst findITerm "scan_in\[$chain_index\]"] $net
      set out [$inst findITerm "scan_out\[$chain_index\]"]
      set net [odb::dbNet_create $block "${block_name}_scan_out_$chain_index"]
      scan_connect $out $net
    }

    # Chain end: drive scan_out[k], or its port buffer, from the last element
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set port_net [$port getNet]
    set sink ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    }
    if {$sink eq ""} {
      # No port buffer on a tied-off scan_out (buffer_ports left three of
      # the slice's five without one, slice_route_r7), so one is added at
      # the pin, as for every other output
      set old_net $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain_index"]
      set out_net [odb::dbNet_create $block "scan_out_port_$chain_index"]
      $port disconnect
      $port connect $out_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      set pin_box [$port getBBox]
      set core [$block getCoreArea]
      set margin [$block getDbUnitsPerMicron]
      set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
      set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      global_connect
    } else {
      set old_net [$sink getNet]
      scan_connect $sink $net
    }
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    utl::info FLW 112 "Scan chain $chain_index on $clock: [llength $names] flops, [llength $blocks] blocks."
    incr chain_index
  }
}
