# Top floorplan hook (POST_FLOORPLAN_TCL): slices, per-slice reset
# registers, scan flops, then pins
# The slices are placed here already, since the command pins follow them.
source $::env(PROJECT)/flow/mammoth_cte/macros.tcl
source $::env(PROJECT)/flow/mammoth_cte/reset_split.tcl
source $::env(PROJECT)/flow/scan_swap.tcl
source $::env(PROJECT)/flow/mammoth_cte/pins.tcl
place_pins -hor_layers M6 -ver_layers M5

# Root clock gates
# Each root gate drives its slice's core_clk pin, which the slice's timing
# view gives as 17.5 to 25 fF. At ICGx1 their GCLK reached 480 ps at SS against
# the 320 ps limit (signoff_r2). ICG cells are in DONT_USE_CELLS, so the
# resizer may not size them; the eight root gates get the x4 drive here.
set root_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set root_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_gate[0-7].u_icg} [$inst getName]]} {
    $inst swapMaster $root_master
    incr root_count
  }
}
if {$root_count != 8} {
  utl::error FLW 163 "Root clock gates: $root_count found, 8 expected."
}
utl::info FLW 164 "Root clock gates: $root_count set to ICGx4_ASAP7_75t_R."

# Register clock gates in SLVT
# Three split gates enabled from cmd3_ready missed setup by 12.4 ps at SS in
# top_route_t11, and an RVT gate asks 60 to 68 ps of enable setup there,
# against 35 to 49 ps in SLVT. The gates are few beside the top's cells, so
# all but the root gates are taken to SLVT before the tree.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+)_ASAP7_75t_R$} $name -> base] && ![string match {u_gate[0-7].u_icg} [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr gate_count
  }
}
utl::info FLW 165 "Register clock gates: $gate_count set to SLVT."
