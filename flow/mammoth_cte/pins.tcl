# Top pin constraints (floorplan hook and PRE_IO_PLACEMENT_TCL)
# Request link, ring, clocks, resets and scan on the west edge; command
# port i above (0 to 3) or below (4 to 7) its own slice; both metadata
# ports on the east edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n ring_clk ring_rst_n scan_en scan_in[*] scan_out[*]
  ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] -region left:[expr {0.30 * $die_height}]-[expr {0.70 * $die_height}]
set_io_pin_constraint -pin_names [get_ports {req_valid req_ready req_addr[*] req_tag[*] req_op[*] req_size[*]}] \
  -region left:[expr {0.30 * $die_height}]-[expr {0.70 * $die_height}]

foreach index {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_slice$index] getBBox]
  set span [expr {[$box xMin] / double($dbu) + 2}]-[expr {[$box xMax] / double($dbu) - 2}]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [get_ports "cmd${index}_*"] -region $edge:$span
}

set_io_pin_constraint -pin_names [get_ports {md0_*}] -region right:[expr {0.52 * $die_height}]-[expr {0.98 * $die_height}]
set_io_pin_constraint -pin_names [get_ports {md1_*}] -region right:[expr {0.02 * $die_height}]-[expr {0.48 * $die_height}]
