# Slice macro placement (MACRO_PLACEMENT_TCL)
# The four 256x128 macros stand in an 84 um band along the north edge. Their
# pins are on the west edge at R0, so MY turns them east. M0 (MY) and M3 (R0)
# sit at the core's west and east edges, each facing a 14 um channel; M1 (MY)
# and M2 (R0) face the central region, where T0 (R0, pins towards M1) stands
# over T1 (MY, pins towards M2).

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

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
  [ord::get_db_block] findInst [$inst getName]
}

set memory_width 16.72
set memory_height 84.0
set tag_height 21.6
set channel 14.0
set band_y [expr {$core_uy - $memory_height}]

macro_put [macro_find u_mem0* fakeram_256x128] $core_lx $band_y MY
macro_put [macro_find u_mem1* fakeram_256x128] [expr {$core_lx + $memory_width + $channel}] $band_y MY
macro_put [macro_find u_mem2* fakeram_256x128] [expr {$core_ux - 2 * $memory_width - $channel}] $band_y R0
macro_put [macro_find u_mem3* fakeram_256x128] [expr {$core_ux - $memory_width}] $band_y R0

# Tag macros in the middle of the central region and of the band
set tag_x [expr {($core_lx + $core_ux - $memory_width) / 2}]
set tag_y [expr {$band_y + $memory_height / 2}]
macro_put [macro_find u_tag0* fakeram7_128x64] $tag_x $tag_y R0
macro_put [macro_find u_tag1* fakeram7_128x64] $tag_x [expr {$tag_y - $tag_height}] MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

