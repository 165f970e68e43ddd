# mammoth_cte, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core-clock ports
# Every port gets half the shift period.
set core_inputs [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*] cmd?_ready cmd?_done_valid
  cmd?_done_id[*] md?_req_ready md?_rsp_valid md?_rsp_data[*] md?_rsp_id[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {req_ready cmd?_valid cmd?_op[*] cmd?_addr[*] cmd?_len[*] cmd?_dst[*] cmd?_tag[*]
  cmd?_id[*] md?_req_valid md?_req_write md?_req_addr[*] md?_req_data[*] md?_req_id[*] md?_rsp_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring-clock ports
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]

# Asynchronous resets
# Both reset pins go straight into synchronizers, bounded by half the shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold to an asynchronous pin has no meaning; the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossing from ring_clk to core_clk
# The clocks stay unrelated in shift, and every chain keeps to one clock, so
# the synchronized crossings are bounded by one period here. Nothing at the
# top crosses the other way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, while the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
