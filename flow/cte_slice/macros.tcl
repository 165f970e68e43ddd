# Slice macro placement (MACRO_PLACEMENT_TCL)
# The four 256x128 macros stand in two columns along the west and east core
# edges, stacked without a channel, each with its pin edge facing the logic
# between the columns. Their pins are on the west edge at R0, so the west
# column (half 0: u_mem0 and u_mem2) is MY and the east column (half 1:
# u_mem1 and u_mem3) is R0. The tag macros stand back to back at the middle
# of the north edge, T0 (R0) with its pins facing west, T1 (MY) facing east.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc macro_find {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 120 "Macro placement: [llength $found] instances of $master match $pattern."
  }
  return [lindex $found 0]
}

proc macro_put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Occupancy and hint macros
# The upper macro of each column starts on the first row above the lower one.
set mem0 [macro_find u_mem0* fakeram_256x128]
lassign [macro_size $mem0] memory_width memory_height
set upper_y [expr {$core_ly + ceil($memory_height / $row_height - 1e-6) * $row_height}]
set east_x [expr {$core_ux - $memory_width}]

macro_put $mem0 $core_lx $core_ly MY
macro_put [macro_find u_mem2* fakeram_256x128] $core_lx $upper_y MY
macro_put [macro_find u_mem1* fakeram_256x128] $east_x $core_ly R0
macro_put [macro_find u_mem3* fakeram_256x128] $east_x $upper_y R0

# Tag macros
set tag0 [macro_find u_tag0* fakeram7_128x64]
lassign [macro_size $tag0] tag_width tag_height
set middle [expr {$core_lx + round(($core_ux - $core_lx) / 2 / $site_width) * $site_width}]

# Tag pin phase
# The tag macro's pins are 24 nm squares at its edge, and some lie on the M4
# line of a VSS rail that begins 24 nm inside them. With an M5 and an M3
# track both crossing a pin column (u_tag1 in slice_route_r7), the router
# left shorts against that rail; every macro with at most one such track
# routed clean. The pair is moved by whole sites to the nearest place where
# no M5 track crosses either pin column and no M3 track crosses T0's.
proc track_crosses {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set first [expr {int(ceil(($low - $origin) / double($step)))}]
  expr {$origin + $first * $step <= $high}
}

set pin_width [expr {round(0.024 * $dbu)}]
set tag_offset {}
foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
  set candidate [expr {$middle + $offset * $site_width}]
  set t0_pins [expr {round(($candidate - $tag_width) * $dbu)}]
  set t1_pins [expr {round(($candidate + $tag_width) * $dbu)}]
  if {![track_crosses M5 $t0_pins [expr {$t0_pins + $pin_width}]]
      && ![track_crosses M5 [expr {$t1_pins - $pin_width}] $t1_pins]
      && ![track_crosses M3 $t0_pins [expr {$t0_pins + $pin_width}]]} {
    set tag_offset $offset
    break
  }
}
if {$tag_offset eq {}} {
  utl::error FLW 121 "Macro placement: no tag position clear of the M5 tracks within six sites."
}
set middle [expr {$middle + $tag_offset * $site_width}]
utl::info FLW 122 "Macro placement: tags at [format %.3f $middle] um, $tag_offset sites from the middle."
set tag_y [expr {$core_ly + floor(($core_uy - $core_ly - $tag_height) / $row_height + 1e-6) * $row_height}]
macro_put $tag0 [expr {$middle - $tag_width}] $tag_y R0
macro_put [macro_find u_tag1* fakeram7_128x64] $middle $tag_y MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
