# mammoth_cte, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_in[*]}]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Request link
set_input_delay {*}$core_outside -max 470 [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Command ports 0 to 7
set_input_delay {*}$core_outside -max 590 [get_ports {cmd?_ready cmd?_done_valid cmd?_done_id[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd?_ready cmd?_done_valid cmd?_done_id[*]}]
set_output_delay {*}$core_outside -max 590 \
  [get_ports {cmd?_valid cmd?_op[*] cmd?_addr[*] cmd?_len[*] cmd?_dst[*] cmd?_tag[*] cmd?_id[*]}]
set_output_delay {*}$core_outside -min 0 \
  [get_ports {cmd?_valid cmd?_op[*] cmd?_addr[*] cmd?_len[*] cmd?_dst[*] cmd?_tag[*] cmd?_id[*]}]

# Metadata ports 0 and 1
set_input_delay {*}$core_outside -max 530 [get_ports {md?_req_ready md?_rsp_valid md?_rsp_data[*] md?_rsp_id[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {md?_req_ready md?_rsp_valid md?_rsp_data[*] md?_rsp_id[*]}]
set_output_delay {*}$core_outside -max 530 \
  [get_ports {md?_req_valid md?_req_write md?_req_addr[*] md?_req_data[*] md?_req_id[*] md?_rsp_ready}]
set_output_delay {*}$core_outside -min 0 \
  [get_ports {md?_req_valid md?_req_write md?_req_addr[*] md?_req_data[*] md?_req_id[*] md?_rsp_ready}]

# Ring
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]

# Scan
# Scan pins are only used in shift, and sign-off holds scan_en at 0 in this
# mode. The flow leaves scan_en free, so shift paths are still timed here at
# the functional period: scan_in with half a period of margin, and scan_en
# and scan_out with 100 ps, so that the scan_en tree reaches every slice
# within the slice's own 350 ps budget and the last slice's chain reaches
# the west edge within the period.
set_input_delay {*}$core_outside -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Asynchronous resets
# Both reset pins go straight into two-flop synchronizers in the spine's west
# end, so the path only needs a bound of one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold to an asynchronous pin has no meaning; the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossing from ring_clk to core_clk
# ring_wake and the ring reset cross into core_clk synchronizers, so the path
# is bounded by one core_clk period. Nothing at the top crosses the other way;
# the slices' own crossings lie inside their views.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, while the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
