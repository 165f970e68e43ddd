# cte_slice, functional mode (ps, fF)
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
# Every slice port faces a spine buffer or register of the top, so the
# slice sees the top's own port drivers and loads.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en}]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Request broadcast and credit
# The request comes from the distributor's broadcast register at the spine's
# west end: 69 ps clock-to-output and up to 600 um of repeated spine wire
# (about 260 ps at SS), 350 ps in all. The credit goes back the same way.
set_input_delay {*}$core_outside -max 350 [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_addr[*] req_tag[*] req_op[*] req_size[*]}]
set_output_delay {*}$core_outside -max 350 [get_ports req_credit]
set_output_delay {*}$core_outside -min 0 [get_ports req_credit]

# Command port
# The top's command registers stand in the spine beside these pins: 69 ps
# clock-to-output or 25 ps setup, one buffer and about 40 um of wire, 150 ps.
set_input_delay {*}$core_outside -max 150 [get_ports {cmd_ready cmd_done_valid cmd_done_id[*] cmd_held}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_ready cmd_done_valid cmd_done_id[*] cmd_held}]
set_output_delay {*}$core_outside -max 150 \
  [get_ports {cmd_valid cmd_op[*] cmd_addr[*] cmd_len[*] cmd_dst[*] cmd_tag[*] cmd_id[*]}]
set_output_delay {*}$core_outside -min 0 \
  [get_ports {cmd_valid cmd_op[*] cmd_addr[*] cmd_len[*] cmd_dst[*] cmd_tag[*] cmd_id[*]}]

# Metadata port
# The column node's registers sit in the spine under the slice, 150 ps as above.
set_input_delay {*}$core_outside -max 150 [get_ports {md_req_ready md_rsp_valid md_rsp_data[*] md_rsp_id[*] md_held}]
set_input_delay {*}$core_outside -min 0 [get_ports {md_req_ready md_rsp_valid md_rsp_data[*] md_rsp_id[*] md_held}]
set_output_delay {*}$core_outside -max 150 \
  [get_ports {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_req_id[*] md_rsp_ready}]
set_output_delay {*}$core_outside -min 0 \
  [get_ports {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_req_id[*] md_rsp_ready}]

# Status and resets
# busy meets the enable logic of the column's root clock gate (300 ps there).
# Both resets come from the top's reset registers at the west end, 350 ps as
# the request, each on its own clock. The ring reset also enters the slice's
# own core_clk synchronizer, under the crossing bound below.
set_output_delay {*}$core_outside -max 300 [get_ports busy]
set_output_delay {*}$core_outside -min 0 [get_ports busy]
set_input_delay {*}$core_outside -max 350 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 350 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Scan
# scan_en reaches the slice from the west end like the reset, on core_clk
# alone. Its paths into the ring chain fall under the crossing bound below.
# Shift paths are timed here too, since the flow leaves scan_en free.
set_input_delay {*}$core_outside -max 350 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 150 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Ring
# The ring hop between two nodes has half the ring period on each side.
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] scan_in[4]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] ring_wake scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_wake scan_out[4]}]

# Crossings between core_clk and ring_clk
# Configuration, status and the ring-domain reset cross through synchronizers
# with held data, so each direction is bounded by one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core (configuration word and ring reset) is bounded the same way.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning, while the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
