flat_timing_r15: flat timing of top_route_r14 with slice_route_r14
==================================================================

``make -f scripts/checks.mk flat-timing FLAT_ARGS=--serial`` (scripts/flat_timing.py
as committed) on top_route_r14 after its Vt stage, with slice_route_r14's
netlist and SPEF in each of the eight placements and its Liberty views. A
first start, beside the change order's sign-off runs, was ended by the
kernel for memory (its SS session at 21.7 GB); this one shared the machine
with the idle-power runs only.

Reference registers, as the top's sign-off run chose them::

    SS port reference for core_clk: u_crossbar.gen_column[3].u_node.east_req_word[338]$_SDFFCE_PN1P_/CLK (the top's own choice)
    SS port reference for ring_clk: u_ring.scratch[3]$_SDFFE_PN0P_/CLK (the top's own choice)
    FF port reference for core_clk: u_crossbar.gen_column[2].u_node.east_req_word[230]$_DFFE_PP_/CLK (the top's own choice)
    FF port reference for ring_clk: u_ring.u_node.out_data[10]$_DFF_P_/CLK (the top's own choice)

The SS session took 67 minutes::

    RESULT wns 2.9
    RESULT tns 0.0

Worst endpoints at SS (slack in ps)::

    2.9   cmd4_ready -> u_cmd4.cmd_command[29]$_DFFE_PP_/D
    6.4   u_slice4/u_displace.state[1]$_SDFFE_PN0P_/QN -> u_slice4/_102395_/ENA
    6.8   u_slice5/u_displace.state[1]$_SDFFE_PN0P_/QN -> u_slice5/_102395_/ENA
    15.8  u_distributor.broadcast_request[15] -> u_slice7/u_input_queue.entries[1][51] (through a slice boundary)

The worst path is the top's own, as in its sign-off run (signoff_r10,
+2.9 ps). Inside the slices the worst endpoint is the one that binds the
slice's own run, 3.3 ps worse flat (+6.4 ps against +9.7 ps).

The FF session, which judges hold, was still running when this record was written, so flat timing on the current layouts is not complete.
