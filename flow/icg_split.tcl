# Clock gate split, sourced before the clock tree (from cts_pre.tcl)
# Synthesis gives each enable one ICG, however many registers it gates. The
# tree builder then clocks a large bank's gate near the root, well ahead of
# its registers, and the enable must arrive earlier by the gated subtree's
# insertion delay (264 ps at the first repair round of slice_cts_r2). A gate with more than
# ICG_MAX_SINKS registers is cloned here: its registers are cut by location
# into groups of at most that many, and each group gets a gate of its own at
# its centre, on the same clock, enable and scan_en.

proc icg_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [icg_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [icg_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set limit $::env(ICG_MAX_SINKS)
set split 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set gated [$gclk getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $limit} {
    continue
  }
  set groups [icg_groups $sinks $limit]
  incr split
  set nets {}
  foreach pin {CLK ENA SE} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$index == 0} {
      $inst setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $master "[$inst getName]_split$index"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_split$index"]
    $clone_net setSigType CLOCK
    dict for {pin net} $nets {
      [$clone findITerm $pin] connect $net
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
    incr index
  }
}
utl::info FLW 132 "Clock gates: $split gates over $limit registers split, $added gates added."
