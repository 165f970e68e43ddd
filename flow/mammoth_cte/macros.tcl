# Top macro placement (MACRO_PLACEMENT_TCL)
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east,
# 11.88 um apart, about a 40 um spine. North copies are placed R0 and south
# copies MX, so that every slice's pins face the spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set edge 10.0
set channel 11.88
set strip 8.0

foreach index {0 1 2 3 4 5 6 7} {
  set matches [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^u_slice$index\$"]
  if {[llength $matches] != 1} {
    utl::error FLW 121 "Macro placement: u_slice$index not found."
  }
  set inst [$block findInst u_slice$index]
  # The floorplan hook places the slices first, since the command pins
  # follow them; the macro placement step then finds them fixed.
  if {[$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$edge + ($index % 4) * ($width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name u_slice$index -location [list $x [expr {$die_height - $strip - $height}]] -orientation R0
  } else {
    place_macro -macro_name u_slice$index -location [list $x $strip] -orientation MX
  }
  [$block findInst u_slice$index] setPlacementStatus FIRM
}
