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

The worst setup path is the top's own, as in its sign-off run
(signoff_r10, +2.9 ps). Inside the slices the worst endpoint is the one that binds the
slice's own run, 3.3 ps worse flat (+6.4 ps against +9.7 ps).

The FF session's hold results came 18 minutes in, while its report of
the paths through the slice boundaries was still running when this record
was written::

    RESULT wns -6.0
    RESULT tns -7.5

Hold at FF fails on four endpoints (slack in ps)::

    -6.0  u_slice4/u_input_queue.entries[1][33]$_DFFE_PP_/QN -> scan_out[0]
    -1.0  u_slice3/u_ring.u_node.reg_addr[3]$_DFFE_PP_/QN -> u_slice3/u_ring.ring_wake$_SDFF_PN0_/SI
    -0.4  u_slice4/u_ring.u_node.reg_addr[3]$_DFFE_PP_/QN -> u_slice4/u_ring.ring_wake$_SDFF_PN0_/SI
    -0.2  u_slice0/u_ring.u_node.reg_addr[3]$_DFFE_PP_/QN -> u_slice0/u_ring.ring_wake$_SDFF_PN0_/SI

Both are scan paths. The first ends at the top's scan_out[0] port from the
last flop of slice 4's chain, where the top's sign-off run, timed by the
slice's Liberty view, reads +3.5 ps at FF. The others are the ring_clk
chain's step into ``ring_wake`` inside three slices, which the slice's own
run reads with positive slack; flat, with each placement's own clock
arrival, they miss by up to 1.0 ps. This is the 4 to 6 ps by which hold
inside a block reads worse flat than alone, and the slice's hold reserve
(+5.8 ps at FF shift) does not cover it on these paths. flat timing
therefore fails on the current layouts. Mending it needs hold margin on
the slice's last chain stage and ring_clk scan steps (a Vt or delay change
on those paths), and the runs after it, which were not done.
