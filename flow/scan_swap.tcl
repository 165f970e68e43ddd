# Scan flop swap, run after floorplan (POST_FLOORPLAN_TCL at both levels)
# Yosys maps registers to DFFHQN, which has an SDFH twin with the same
# footprint. scan_replace does not work on ASAP7, so each flop is rebuilt
# here as SDFH under its own name, with SE on scan_en and SI left open for
# the stitch after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Clock gates
# Synthesis tied every inserted gate's SE low. In shift the gates must pass
# the clock, so SE follows scan_en like the flops.
set gates 0
set unused_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  $se disconnect
  $se connect $scan_en_net
  if {$old_net ne "NULL" && $old_net ne $scan_en_net && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      dict set unused_ties [$tie getName] $old_net
    }
  }
  incr gates
}

dict for {name net} $unused_ties {
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy $net
}

utl::info FLW 101 "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en."
