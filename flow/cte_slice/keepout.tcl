# Pin-edge keep-out (POST_MACRO_PLACE_TCL, after the macro placer's own
# check, which counts a blockage as lost area)
# Every macro pin faces the logic between the columns. Besides the macros'
# halos, SLICE_PIN_STRIP um along each macro's pin edge can be kept free of
# cells, over the macro's full height, so that the pin wires leave the
# macros between free rows. At 0 only the halos are kept.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set strip_um 0
if {[info exists ::env(SLICE_PIN_STRIP)] && $::env(SLICE_PIN_STRIP) ne ""} {
  set strip_um $::env(SLICE_PIN_STRIP)
}
if {$strip_um <= 0} {
  utl::info FLW 125 "Macros kept free of cells by their halos alone."
  return
}

set strip [expr {round($strip_um * $dbu)}]
set strips 0
set strip_area 0.0
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set px0 [$box xMax]
  set px1 [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    set px0 [expr {min($px0, [$pin xMin])}]
    set px1 [expr {max($px1, [$pin xMax])}]
  }
  if {$px1 < $px0} { continue }
  # The pins lie along the west or the east edge
  if {($px0 + $px1) / 2 < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {max([$core xMin], [$box xMin] - $strip)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {min([$core xMax], [$box xMax] + $strip)}]
  }
  if {$x1 <= $x0} { continue }
  set y0 [expr {max([$core yMin], [$box yMin] - $halo_y)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo_y)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend strip_boxes [list $x0 $y0 $x1 $y1]
  incr strips
  set strip_area [expr {$strip_area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
}
# Rows are cut at the strips, so that no tap or end cap stands in them
foreach strip $strip_boxes {
  lassign $strip x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $site_w}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient "HORIZONTAL" $left_sites $spacing
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $site_w - 1) / $site_w) * $site_w}]
    set right_sites [expr {($row_x1 - $right_x) / $site_w}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient "HORIZONTAL" $right_sites $spacing
    }
  }
}
utl::info FLW 126 "Pin edges kept free of cells in $strips pin-edge strips of [format %.1f $strip_um] um ([format %.0f $strip_area] um2)."
