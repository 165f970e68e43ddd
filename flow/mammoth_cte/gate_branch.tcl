# Clock gates onto the register tree (sourced from POST_CTS_TCL)
# The tree builder hangs the top's clock gates on the macro tree beside the
# slices' clock pins, ahead of the delay chain that brings the register
# tree up to the slices' own latency. In top_route_t11 the ring node's
# address registers, behind clock gate _21163_, were clocked at 0.36 ns and
# its output registers on the register tree at 0.52 ns, and their paths
# missed hold by 20 ps at SS. A gate whose branch reaches registers only is
# moved to the root net of its clock's register tree (CLOCK_regs), so that
# both sides share the delay chain, where it is clocked more than 50 ps
# ahead of that root. The core clock's gates stand within 40 ps of theirs,
# balanced by the builder further down the chain, and stay.

set gate_branch_block [ord::get_db_block]

proc gate_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gate_branch_on_register_tree {inst} {
  # Whether a buffer chain leads from the register tree's root to the pin
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[string match *_regs [$net getName]]} {
      return 1
    }
    set driver [gate_branch_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc gate_branch_registers_only {inst} {
  # Whether everything below the gate is a register or a clock buffer
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        return 0
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$master isSequential]} {
        return 0
      }
    }
  }
  return 1
}

set gate_branch_moved 0
foreach clock [all_clocks] {
  set root [$gate_branch_block findNet "[get_name $clock]_regs"]
  if {$root eq "NULL"} {
    continue
  }
  set root_arrival ""
  foreach inst [$gate_branch_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL" || [gate_branch_on_register_tree $inst] || ![gate_branch_registers_only $inst]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock]} {
      continue
    }
    if {$root_arrival eq ""} {
      set root_arrival [get_property [get_pins [[gate_branch_driver $root] getName]/Y] arrival_max_rise]
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival >= $root_arrival - 50.0} {
      continue
    }
    set source [[$pin getNet] getName]
    $pin disconnect
    $pin connect $root
    incr gate_branch_moved
    utl::info FLW 195 [format "Clock gate %s moved from %s (%.1f ps) to %s (%.1f ps)." \
      [$inst getName] $source $arrival [$root getName] $root_arrival]
  }
}
utl::info FLW 196 "Clock gates moved onto the register tree: $gate_branch_moved."

# The edits bypass the estimator, whose next incremental step would stop on
# the nets that it was not told of (EST-0104).
if {$gate_branch_moved > 0} {
  estimate_parasitics -placement
}
