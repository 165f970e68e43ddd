# Macro band keep-out (POST_MACRO_PLACE_TCL, after the macro placer's own
# check, which counts a blockage as lost area)
# The channels and the central region carry the macros' pin wires down to
# the logic band. Cells placed there pulled wires across the macros, where
# only M5 is free, and global routing overflowed over M1, M2 and the tag
# macros (slice_route_r1). The band's rows are removed, so that no tap or
# cell stands there, and the band is a hard placement blockage for global
# placement.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_y [expr {min($band_y, [[$inst getBBox] yMin])}]
  }
}
odb::dbBlockage_create $block [$core xMin] $band_y [$core xMax] [$core yMax]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_y} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 122 "Macro band from [format %.1f [expr {$band_y / double($dbu)}]] um kept free of cells ($removed rows removed); logic band [format %.1f [expr {($band_y - [$core yMin]) / double($dbu)}]] um."
