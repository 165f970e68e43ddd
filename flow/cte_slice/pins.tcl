# Slice pin constraints (floorplan hook and PRE_IO_PLACEMENT_TCL)
# Every pin is on the south edge, which faces the spine, between the two
# macro columns. Along it, west to east: clocks, resets, scan and ring, which
# enter the top from the west; the request broadcast and its credit, under
# the input queue and hashes; the command port, under the in-flight table
# and command queue; and the metadata port, the widest group, under the miss
# handler and towards the top's metadata ports on its east edge. Each group
# takes a share of the stretch close to its share of the pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set column_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
# The macros' 2 um row halo (MACRO_ROWS_HALO_X, not set at this stage)
set halo 2.0
set stretch_lx [expr {[$core xMin] / double($dbu) + $column_width + $halo}]
set stretch_ux [expr {[$core xMax] / double($dbu) - $column_width - $halo}]
set stretch [expr {$stretch_ux - $stretch_lx}]

proc pin_group {first last names} {
  upvar stretch_lx stretch_lx stretch stretch
  set start [expr {$stretch_lx + $first * $stretch}]
  set end [expr {$stretch_lx + $last * $stretch}]
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$start-$end
}

pin_group 0.00 0.10 {core_clk core_rst_n ring_clk ring_rst_n scan_en scan_in[*] scan_out[*]
  ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_wake}
pin_group 0.11 0.23 {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*] req_credit}
pin_group 0.24 0.40 {cmd_valid cmd_op[*] cmd_addr[*] cmd_len[*] cmd_dst[*] cmd_tag[*] cmd_id[*]
  cmd_ready cmd_done_valid cmd_done_id[*] cmd_held busy}
pin_group 0.41 1.00 {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_req_id[*] md_req_ready
  md_rsp_valid md_rsp_ready md_rsp_data[*] md_rsp_id[*] md_held}
