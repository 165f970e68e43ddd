flat_timing_r16: flat timing after the hold stages, PASS
========================================================

``make -f scripts/checks.mk flat-timing FLAT_ARGS="--serial --threads 4"``
(scripts/flat_timing.py of commit 693f3f1, which runs the FF session
first) on top_route_r14 after its second Vt stage, with slice_route_r14
after its hold stage in each of the eight placements (netlist and SPEF)
and its Liberty views (runs/hold_margin_r1.rst). It ran from 10:59 to
12:17: the FF session 30 minutes, the SS session 48, beside the slice's
sign-off run signoff_r11 and then the idle-power check. The reference
registers were those of flat_timing_r15::

    FF port reference for core_clk: u_crossbar.gen_column[2].u_node.east_req_word[230]$_DFFE_PP_/CLK (the top's own choice)
    FF port reference for ring_clk: u_ring.u_node.out_data[10]$_DFF_P_/CLK (the top's own choice)
    FF hold: WNS 5.5 ps, TNS 0.0 ps
    SS setup: WNS 2.9 ps, TNS 0.0 ps
    PASS flat_timing: setup WNS 2.9 ps at SS, hold WNS 5.5 ps at FF, 8 placements of the block with their parasitics, the top's port references and the block's crossings on each placement

Hold at FF (slack in ps)::

    5.5   md0_rsp_data[119] -> u_crossbar.gen_port[0].u_port.lane_rsp_word[125]   (the top's own input path)
    5.8   u_cmd3.spare_command[38] -> u_cmd3.cmd_command[38]                      (the top's own)
    7.6   u_sliceN/u_control.task_tag[22] -> u_sliceN/u_tag0.u_ram/wd_in[54]       (all eight slices; 7.6 alone)
    8.1   u_slice3/u_ring.u_node.reg_addr[3] -> u_slice3/u_ring.ring_wake/SI        (-1.0 in flat_timing_r15)
    8.7   u_slice4 the same                                                     (-0.4)
    8.8   u_slice0 the same                                                     (-0.2)
    9.2   u_slice7 the same                                                     (+0.1)
    15.2  u_sliceN/u_ring.status_ring[15] -> u_sliceN/u_ring.status_ring[9]/SI

Worst hold paths through a slice boundary::

    10.9  u_slice5/u_cmd_queue.out_cmd[6] -> u_cmd5.cmd_command[6]
    11.0  u_slice4/u_input_queue.entries[1][33] -> scan_out[0]                (-6.0 in flat_timing_r15)
    11.2  u_slice5/u_input_queue.credit -> u_distributor.credit_back[5]

Setup at SS is as in flat_timing_r15: +2.9 ps at the top's own
cmd4_ready path, +6.4 ps inside the slices (u_slice4/u_displace.state[1]
to a clock gate enable), +15.8 ps through a boundary
(u_distributor.broadcast_request[15] to u_slice7's input queue).

Both levels' hold reserves now cover the flat reading. The two kinds of
scan step that failed in flat_timing_r15 read +8.1 ps and more; the worst
hold is the top's own, at the same figure as in the top's own run.
