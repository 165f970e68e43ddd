# Supply bridges from each macro column to the core grid (POST_PDN_TCL)
#
# The macro columns stand on the core's west and east edges over the whole
# core height, and no row runs beside or between their macros. The M5 straps
# over a column therefore reach only the macros' M4 rails, and the core
# grid's straps only the rows: each supply net would be three pieces inside
# the slice, joined only by the grid above it (check_power_grid, PSM-0069,
# and sign-off's grid check read it so on slice_route_r6).
#
# Each column's straps of a net are joined to the nearest core strap of that
# net by one M4 bar in the die margin beyond the core, VDD below the core and
# VSS above it, each strap extended into the margin on M5 and cut down to the
# bar with the grid's own M4-M5 via. The margins hold no rows and no macro,
# and the block's signal pins are not on M4 at those edges.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set core [$block getCoreArea]
set die [$block getDieArea]
proc pdn_bridge_um {value} {
  upvar 1 dbu dbu
  return [expr {round($value * $dbu)}]
}

# The grid's M4-M5 via (the stacks' top cut) and its M4 and M5 enclosures
set via45 ""
foreach via [$block getVias] {
  if {[string match VIA45_* [$via getName]]} {
    set via45 $via
    break
  }
}
if {$via45 eq ""} {
  utl::error FLW 160 "PDN bridge: no M4-M5 via in the grid."
}

# Macro columns: macros whose box touches the core's west or east edge
set halo [pdn_bridge_um 2.0]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach side {west east} {
    if {$side eq "west" && [$box xMin] - [$core xMin] > $halo} {
      continue
    }
    if {$side eq "east" && [$core xMax] - [$box xMax] > $halo} {
      continue
    }
    if {[dict exists $columns $side]} {
      lassign [dict get $columns $side] x0 x1
      dict set columns $side [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      dict set columns $side [list [$box xMin] [$box xMax]]
    }
  }
}

set bar_width [pdn_bridge_um 0.096]
set bar_gap [pdn_bridge_um 0.095]
set ext [pdn_bridge_um 0.078]
set bars 0
foreach {net_name edge} {VDD south VSS north} {
  set net [$block findNet $net_name]
  # Full-height M5 straps of the net
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      if {[$box yMax] - [$box yMin] < ([$core yMax] - [$core yMin]) / 2} {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {side span} $columns {
    lassign $span x0 x1
    set inner {}
    set outer ""
    foreach strap $straps {
      lassign $strap sx0 sx1
      if {$sx0 >= $x0 && $sx1 <= $x1} {
        lappend inner $strap
      } elseif {$side eq "west" && $sx0 > $x1 + $halo && $outer eq ""} {
        set outer $strap
      } elseif {$side eq "east" && $sx1 < $x0 - $halo} {
        set outer $strap
      }
    }
    if {[llength $inner] == 0 || $outer eq ""} {
      utl::error FLW 161 "PDN bridge: $net_name on the $side column has [llength $inner] straps over the macros and [expr {$outer eq "" ? "no" : "one"}] core strap beside them."
    }
    set joined [concat $inner [list $outer]]
    set bx0 [lindex [lsort -integer -index 0 $joined] 0 0]
    set bx1 [lindex [lsort -integer -index 1 $joined] end 1]
    foreach strap $joined {
      lassign $strap sx0 sx1 sy0 sy1
      set cx [expr {($sx0 + $sx1) / 2}]
      if {$edge eq "south"} {
        set cy [expr {$sy0 - $bar_gap - $bar_width / 2}]
        set ey0 [expr {$cy - $ext}]
        set ey1 $sy0
      } else {
        set cy [expr {$sy1 + $bar_gap + $bar_width / 2}]
        set ey0 $sy1
        set ey1 [expr {$cy + $ext}]
      }
      if {$ey0 < [$die yMin] || $ey1 > [$die yMax]} {
        utl::error FLW 162 "PDN bridge: $net_name strap at x [expr {$cx / double($dbu)}] um would leave the die."
      }
      odb::dbSBox_create $swire $m5 $sx0 $ey0 $sx1 $ey1 STRIPE
      odb::dbSBox_create $swire $via45 $cx $cy STRIPE
    }
    odb::dbSBox_create $swire $m4 $bx0 [expr {$cy - $bar_width / 2}] $bx1 [expr {$cy + $bar_width / 2}] STRIPE
    incr bars
    utl::info FLW 163 "PDN bridge: $net_name, $side column, [llength $inner] straps joined to the core strap at x [format %.3f [expr {[lindex $outer 0] / double($dbu)}]] um on M4 at y [format %.3f [expr {$cy / double($dbu)}]] um."
  }
}
utl::info FLW 164 "PDN bridge: $bars bars."

