signoff_top_r0: layout and timing checks of the routed top
===========================================================

``signoff run signoff/mammoth_cte.toml --only corners,parasitics,slack,clocks,electrical,placement,macros,grid,routing,antenna``
on top_route_r1's 6_final.odb (flow of commit ae7dd3f), with the slice's
clock-tree views of slice_cts_r4, since the slice is not routed. It is no
sign-off (PARTIAL): function, logic, decks and project checks were left out,
and the top has no GDS.

====================  ============================================
check                 result
====================  ============================================
placement             pass (4 of 4)
parasitics            pass (3 of 3)
corners               pass (11 of 11)
grid                  pass (7 of 7)
macros                pass (7 of 7)
antenna               not applicable (the kit has no antenna rules)
slack                 fail (23 of 30)
electrical            fail (6 of 13)
clocks                fail (12 of 16)
====================  ============================================

The command's own lines for every failing item::

    fail slew/func/SS: 163 pins over; worst _18732_/A 0.4381 ns (at most 0.32), _18749_/A 0.4343 ns (at most 0.32)
    fail slew/func/TT: 24 pins over; worst _21209__split7/SE 0.3781 ns (at most 0.32), _21209__split6/SE 0.3773 ns (at most 0.32)
    fail slew/func/FF: 16 pins over; worst _21209__split7/SE 0.3899 ns (at most 0.32), _21209__split6/SE 0.389 ns (at most 0.32)
    fail slew/shift/SS: 163 pins over; worst _18732_/A 0.4381 ns (at most 0.32), _18749_/A 0.4343 ns (at most 0.32)
    fail slew/shift/TT: 24 pins over; worst _21209__split7/SE 0.3781 ns (at most 0.32), _21209__split6/SE 0.3773 ns (at most 0.32)
    fail slew/shift/FF: 16 pins over; worst _21209__split7/SE 0.3899 ns (at most 0.32), _21209__split6/SE 0.389 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
    fail setup/func/SS: -0.1207 ns (at least 0), cmd6_ready to u_cmd6.cmd_command[39]$_DFFE_PP_/D; 424 of 11359 endpoints miss, by 22.2 ns in all
    fail hold/func/SS: -0.058923 ns (at least 0), u_crossbar.gen_column[0].u_node.east_req_word[138]$_DFFE_PP_/QN to u_crossbar.gen_column[1].u_node.east_req_word[162]$_DFFE_PP_/SI; 49 of 11348 endpoints miss, by 0.8445 ns in 
    fail hold/func/TT: -0.050153 ns (at least 0), u_crossbar.gen_column[0].u_node.east_req_word[138]$_DFFE_PP_/QN to u_crossbar.gen_column[1].u_node.east_req_word[162]$_DFFE_PP_/SI; 100 of 11348 endpoints miss, by 1.45 ns in a
    fail hold/func/FF: -0.050697 ns (at least 0), u_cmd5.cmd_command[45]$_DFFE_PP_/QN to u_cmd5.cmd_command[37]$_DFFE_PP_/SI; 298 of 11348 endpoints miss, by 3.494 ns in all
    fail hold/shift/SS: -0.058923 ns (at least 0), u_crossbar.gen_column[0].u_node.east_req_word[138]$_DFFE_PP_/QN to u_crossbar.gen_column[1].u_node.east_req_word[162]$_DFFE_PP_/SI; 52 of 11348 endpoints miss, by 0.8688 ns in
    fail hold/shift/TT: -0.050153 ns (at least 0), u_crossbar.gen_column[0].u_node.east_req_word[138]$_DFFE_PP_/QN to u_crossbar.gen_column[1].u_node.east_req_word[162]$_DFFE_PP_/SI; 101 of 11348 endpoints miss, by 1.468 ns in
    fail hold/shift/FF: -0.050697 ns (at least 0), u_cmd5.cmd_command[45]$_DFFE_PP_/QN to u_cmd5.cmd_command[37]$_DFFE_PP_/SI; 311 of 11348 endpoints miss, by 3.583 ns in all
    fail port_skew/func/SS/core_clk: 0.076972 ns (at most 0.0588), u_cmd5.slice_done_id[4]$_DFFE_PP_/CLK at 0.9326, mean 1.01; 204 of 1351 port registers over
    fail slew/func/TT: 133.52 ps (at most 60), u_cmd6.slice_ready$_SDFF_PN0_/CLK; 95 of 4674 pins over
    fail port_skew/func/TT/core_clk: 0.059622 ns (at most 0.0588), u_cmd5.slice_done_id[4]$_DFFE_PP_/CLK at 0.7116, mean 0.7712; 10 of 1351 port registers over
    fail slew/shift/TT: 133.52 ps (at most 60), u_cmd6.slice_ready$_SDFF_PN0_/CLK; 95 of 4674 pins over

Reading
-------

Setup misses 121 ps at SS on a command-port input into the top's command
register (424 of 11,359 endpoints). Hold misses 51 to 59 ps on scan SI pins,
at hops between gated branches of the metadata crossbar and the command
ports, the endpoints that hold repair left in top_route_r1. The clock slew
misses sit on the leaves of the command port registers, the port skew on the
same registers. Data slew misses at SS on 163 pins (worst _18732_/A) and at
TT and FF on the SE pins of split clock gates, which scan_en drives. The scan_out ports have no output buffer, since the stitch drives
them straight from the last slice.

The routing check was still running when this record was written.
