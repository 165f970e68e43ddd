# cte_slice, scan shift mode (ps, fF)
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core-clock ports
# Every port gets half the shift period, as at the top.
set core_inputs [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*] cmd_ready cmd_done_valid
  cmd_done_id[*] cmd_held md_req_ready md_rsp_valid md_rsp_data[*] md_rsp_id[*] md_held core_rst_n scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {req_credit cmd_valid cmd_op[*] cmd_addr[*] cmd_len[*] cmd_dst[*] cmd_tag[*] cmd_id[*]
  md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_req_id[*] md_rsp_ready busy
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring-clock ports
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] ring_wake scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_wake scan_out[4]}]

# Crossings between core_clk and ring_clk
# The clocks stay unrelated in shift, and every chain keeps to one clock, so
# the synchronized crossings are bounded by one period here.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core is bounded the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, while the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
