# Change order on the routed slice: the bordering fit rule (RUN_SCRIPT of the ORFS run target)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Free and border flags of the flat netlist
# Synthesis flattened the pick into the fit loop, so the flags are found by
# simulating the netlist against the fit-loop registers (eco/fit_cut.py).
write_verilog $::env(OBJECTS_DIR)/eco_base.v
exec python3 $::env(PROJECT)/eco/fit_cut.py $::env(OBJECTS_DIR)/eco_base.v $::env(OBJECTS_DIR)/eco_cut.tcl \
  {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/*_TT_*.lib*] >@ stdout

# Registers by their RTL names (the database escapes the brackets of bits)
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> register]} {
    dict set registers [string map {\\ ""} $register] $inst
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 306 "ECO: no net $name in the database."
  }
  return $net
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 300 "ECO: no register $name in the netlist."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 301 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

# A port's signal inside the slice: the output of its port buffer, if it has one
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# New cells, each output on a net of its own
set ::eco_cells {}
proc gate {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 302 "ECO: cannot create $master eco_$name."
  }
  lappend ::eco_cells $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block eco_${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# OR of literals, each a net and its polarity
proc literal_or {terms name} {
  set nets {}
  set index 0
  foreach term $terms {
    lassign $term net_name polarity
    set net [find_net $net_name]
    if {!$polarity} {
      set net [gate INVx1_ASAP7_75t_L ${name}_inv[incr index] [list A $net]]
    }
    lappend nets $net
  }
  switch [llength $nets] {
    1 { return [lindex $nets 0] }
    2 { return [gate OR2x2_ASAP7_75t_SL $name [list A [lindex $nets 0] B [lindex $nets 1]]] }
    3 { return [gate OR3x2_ASAP7_75t_SL $name [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2]]] }
    4 { return [gate OR4x2_ASAP7_75t_SL $name [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]]] }
    5 { return [gate OR5x2_ASAP7_75t_SL $name [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3] E [lindex $nets 4]]] }
  }
  utl::error FLW 303 "ECO: $name needs an OR of [llength $nets] nets."
}

# Placement before the change
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
set base_cells [dict size $before]

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Ring bit and its core copy
# Each new flop joins the clock leaf and scan chain of its neighbour in the
# same register group, ahead of it in the chain, and is named as synthesis
# names it, so that equivalence matches it by name. A write is recognised from
# the toggle that it flips (ctrl_toggle on ring_clk, ctrl_seen against its
# synchronized input on core_clk), which is the write strobe outside reset.
proc add_flop {name neighbour} {
  set inst [odb::dbInst_create $::block [$neighbour getMaster] "$name\$_SDFFE_PN0P_"]
  lappend ::eco_cells $inst
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set chain [pin_net $neighbour SI]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  set output [odb::dbNet_create $::block $name]
  [$inst findITerm QN] connect $output
  [$neighbour findITerm SI] connect $output
  return $inst
}

set ring_neighbour [register u_ring.ctrl_count_en]
set core_neighbour [register u_ring.cfg_count_en]
set ring_flop [add_flop u_ring.ctrl_fit_rule $ring_neighbour]
set core_flop [add_flop u_ring.cfg_fit_rule $core_neighbour]
set ring_flop_qn [pin_net $ring_flop QN]
set core_flop_qn [pin_net $core_flop QN]

set toggle [register u_ring.ctrl_toggle]
set write [gate XNOR2x2_ASAP7_75t_L ring_write [list A [pin_net $toggle D] B [pin_net $toggle QN]]]
set hold [gate NOR2x1_ASAP7_75t_L ring_hold [list A $write B $ring_flop_qn]]
set next [gate AO21x1_ASAP7_75t_L ring_next [list A1 $write A2 [port_net {ring_in_data[0]}] B $hold]]
[$ring_flop findITerm D] connect [gate AND2x2_ASAP7_75t_L ring_d [list A $next B [port_net ring_rst_n]]]

set seen [register u_ring.ctrl_seen]
set load [gate XNOR2x2_ASAP7_75t_L core_load [list A [pin_net $seen D] B [pin_net $seen QN]]]
set ring_value [gate INVx1_ASAP7_75t_L core_ring_value [list A $ring_flop_qn]]
set hold [gate NOR2x1_ASAP7_75t_L core_hold [list A $load B $core_flop_qn]]
set next_n [gate AOI21x1_ASAP7_75t_L core_next_n [list A1 $load A2 $ring_value B $hold]]
set reset_qn [pin_net [register u_ring.u_core_ring_rst.rst_n] QN]
[$core_flop findITerm D] connect [gate NOR2x1_ASAP7_75t_L core_d [list A $next_n B $reset_qn]]

# CTRL read: bit 0 of the data word returns the ring bit
set node u_ring.u_node
set out_bit [register $node.out_data\[0\]]
set old_next [pin_net $out_bit D]
set frame [gate OR4x1_ASAP7_75t_L read_frame_n [list \
  A [pin_net [register $node.armed] QN] B [pin_net [register $node.header_last] QN] \
  C [pin_net [register $node.target_read] QN] D [pin_net [register $node.reg_addr\[0\]] QN]]]
set frame_bit [gate NOR2x1_ASAP7_75t_L read_frame_bit [list A $frame B $ring_flop_qn]]
set high_zero [gate AND5x1_ASAP7_75t_L read_address_high [list \
  A [pin_net [register $node.reg_addr\[1\]] QN] B [pin_net [register $node.reg_addr\[2\]] QN] \
  C [pin_net [register $node.reg_addr\[3\]] QN] D [pin_net [register $node.reg_addr\[4\]] QN] \
  E [pin_net [register $node.reg_addr\[5\]] QN]]]
# The node rewrites a header with done clear ahead of any read, so the read
# bit is gated by out_valid or the done bit as in the RTL. A read frame never
# meets such a header, but equiv compares next states in every state.
set done_n [gate INVx1_ASAP7_75t_L read_done_n [list A [port_net {ring_in_data[3]}]]]
set data_word [gate NAND2x1_ASAP7_75t_L read_data_word [list A [pin_net [register $node.out_valid] QN] B $done_n]]
set read_bit [gate AND4x1_ASAP7_75t_L read_bit [list A $frame_bit B $high_zero C [port_net ring_in_valid] D $data_word]]
[$out_bit findITerm D] disconnect
[$out_bit findITerm D] connect [gate OR2x2_ASAP7_75t_L read_next [list A $old_next B $read_bit]]

# Pick
# Under the bordering rule, when some free candidate borders, a free
# candidate that does not border is made to look taken wherever the old pick
# reads its flag (eco/fit_cut.py gives those cuts). The old cone then picks
# the lowest eligible candidate, and found is unchanged, because it is set
# exactly when some candidate is free under either rule. The flags that feed
# the new gates come from ahead of the cuts, to avoid a loop.
set ::fit_cuts {}
source $::env(OBJECTS_DIR)/eco_cut.tcl
set cut_loads {}
foreach cut $::fit_cuts {
  lassign $cut k polarity net_name
  set net [find_net $net_name]
  set moved [odb::dbNet_create $block eco_fit_cut_[llength $cut_loads]]
  move_loads $net $moved
  lappend cut_loads [list $k $polarity $net $moved]
}

for {set k 0} {$k < 4} {incr k} {
  set overlap($k) [literal_or $::fit_overlap($k) fit_overlap$k]
  set free($k) [gate INVx1_ASAP7_75t_L fit_free$k [list A $overlap($k)]]
  set border($k) [literal_or $::fit_border($k) fit_border$k]
}

# The border trees of the base are slow, since the base rule leaves them off
# the fit loop, so the rule logic after them is kept to three levels.
set rule [gate INVx1_ASAP7_75t_L fit_rule [list A $core_flop_qn]]
set low [gate AO22x2_ASAP7_75t_SL fit_bordering_low [list A1 $free(0) A2 $border(0) B1 $free(1) B2 $border(1)]]
set high [gate AO22x2_ASAP7_75t_SL fit_bordering_high [list A1 $free(2) A2 $border(2) B1 $free(3) B2 $border(3)]]
set base_rule [gate OAI21x1_ASAP7_75t_SL fit_base_rule [list A1 $low A2 $high B $rule]]
set new_rule [gate OA21x2_ASAP7_75t_SL fit_new_rule [list A1 $low A2 $high B $rule]]

set index 0
foreach entry $cut_loads {
  lassign $entry k polarity net moved
  incr index
  if {$polarity eq "free"} {
    set flag [gate OA31x2_ASAP7_75t_SL fit_cut$index [list A1 $base_rule A2 $overlap($k) A3 $border($k) B1 $net]]
  } else {
    if {![info exists no_border($k)]} {
      set no_border($k) [gate INVx1_ASAP7_75t_SL fit_no_border$k [list A $border($k)]]
    }
    set flag [gate AO31x2_ASAP7_75t_SL fit_cut$index [list A1 $new_rule A2 $free($k) A3 $no_border($k) B $net]]
  }
  move_loads $moved $flag
  odb::dbNet_destroy $moved
}

# Place the new cells beside what they connect to, then legalise them alone
proc neighbours {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
        lassign [dict get $placed [$peer getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

set placed $before
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $::eco_cells {
    lassign [neighbours $inst $placed] xs ys
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
}
foreach inst $::eco_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 304 "ECO: no place found for [$inst getName]."
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Moved and new cells, and the nets that they touch
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    incr moved
  }
}
set touched {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets whose pins lost their access point in an earlier attempt (DRT-1231)
# are routed again with the changed nets.
set access_file $::env(OBJECTS_DIR)/eco_route_nets.txt
set access_nets 0
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr access_nets
    }
  }
  close $stream
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set flops 0
foreach inst $::eco_cells {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
utl::info FLW 305 "ECO: [llength $::eco_cells] cells added ($flops flops), $moved of $base_cells cells moved\
 ([format %.3f [expr {100.0 * $moved / $base_cells}]]%), [dict size $touched] nets rerouted\
 ($access_nets of them for pin access)."

# Route what changed
# The existing wires fill some of the gcells that the changed nets cross, so
# their global routes overflow by a few tracks. Without -allow_congestion the
# incremental router then destroys the wires of every net in those gcells
# (294 on slice_route_r7, a clock trunk among them) to route them again. The
# small overflow is left to the detailed router instead.
global_route -end_incremental -allow_congestion
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
write_db $::env(RESULTS_DIR)/6_eco_place.odb

# Nets without wires before detailed routing
# Only the changed nets and the pin-access nets may be without wires, and
# each of them needs a guide. Any other net without wires would be routed
# again from nothing.
set wireless 0
set unrouted {}
set clock_nets {}
set no_guide {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}
      || [$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  incr wireless
  if {![dict exists $touched [$net getName]]} {
    lappend unrouted [$net getName]
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
  if {[llength [$net getGuides]] == 0} {
    lappend no_guide [$net getName]
  }
}
utl::info FLW 309 "ECO: $wireless nets without wires before detailed routing, [llength $unrouted] of them\
 outside the [dict size $touched] changed and pin-access nets. Clock nets without wires:\
 [llength $clock_nets] ([join $clock_nets {, }])."
if {[llength $unrouted] > 0} {
  utl::error FLW 310 "ECO: [llength $unrouted] nets outside the changed and pin-access nets have no wires\
 ([join [lrange $unrouted 0 9] {, }])."
}
if {[llength $no_guide] > 0} {
  utl::error FLW 312 "ECO: [llength $no_guide] nets without wires have no guides ([join [lrange $no_guide 0 9] {, }])."
}

if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
  utl::info FLW 311 "ECO: stopped before detailed routing (ECO_STOP_BEFORE_ROUTE), see 6_eco_place.odb."
  exit 0
}
if {[env_var_equals ECO_SKIP_DETAILED_ROUTE 1]} {
  utl::warn FLW 307 "ECO: detailed routing skipped (ECO_SKIP_DETAILED_ROUTE); the changed nets have global routes only."
} else {
  # The router can stop on pins far from the change that have lost their
  # access point (DRT-1231). Their nets are added to the nets to route again
  # and the stage is run again (eco/eco.mk), as in the flow's route fix.
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args} message]} {
    set log [open $::env(LOG_DIR)/6_eco.log]
    set pins {}
    foreach line [split [read $log] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $log
    if {[llength $pins] == 0} {
      error $message
    }
    set stream [open $access_file a]
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      puts $stream [$net getName]
      utl::warn FLW 308 "ECO: [$net getName] joins the nets to route again, for $pin without an access point."
    }
    close $stream
    exit 3
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
