# Slice pin constraints (floorplan hook and PRE_IO_PLACEMENT_TCL)
# Every pin is on the south edge, which faces the spine. Along it, west to
# east: clocks, resets, scan and ring, which enter the top from the west;
# the request broadcast and its credit; the command port, under the fit and
# issue logic in the middle of the slice; and the metadata port, the widest
# group, towards the metadata ports on the top's east edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

proc pin_group {first last names} {
  # One interface in order, between two fractions of the south edge
  upvar die_lx die_lx die_width die_width
  set start [expr {$die_lx + $first * $die_width}]
  set end [expr {$die_lx + $last * $die_width}]
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$start-$end
}

pin_group 0.01 0.11 {core_clk core_rst_n ring_clk ring_rst_n scan_en scan_in[*] scan_out[*]
  ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_wake}
pin_group 0.12 0.26 {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*] req_credit}
pin_group 0.27 0.45 {cmd_valid cmd_op[*] cmd_addr[*] cmd_len[*] cmd_dst[*] cmd_tag[*] cmd_id[*]
  cmd_ready cmd_done_valid cmd_done_id[*] busy}
pin_group 0.46 0.99 {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_req_id[*] md_req_ready
  md_rsp_valid md_rsp_ready md_rsp_data[*] md_rsp_id[*]}
