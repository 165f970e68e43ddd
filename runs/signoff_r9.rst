signoff_r9: the top's whole run on top_route_r14 before its Vt stage (stopped)
=============================================================================

``signoff run signoff/mammoth_cte.toml -j 6 --record`` with ``signoff``
1.6d on top_route_r14 as routed (build/flow, with slice_route_r14's GDS
and views), started beside the first trials of the top's Vt stage. The
run was stopped at the end of the working session, about 2 h 30 min in,
inside drc (131 of 528 windows written when last counted), so it gave no
verdict and wrote no figures. The checks that finished, in the order of the log:

=====================  ==============================================
check                  result
=====================  ==============================================
lock, size, placement, pass
structure, design,
parasitics,
electrical, crossings,
corners, exceptions,
constrained, sdc
slack                  FAIL, 28 of 30: hold -3.4 ps at FF in func and
                       shift, u_crossbar.gen_column[0].u_node.
                       column_word[36] to u_crossbar.gen_column[1].
                       u_node.column_word[46]/SI; 2 of 11,370
                       endpoints, 5.3 ps in all
clocks                 FAIL, 13 of 16: port skew 62.8 ps at SS,
                       61.6 ps at TT, 61.1 ps at FF against 58.8, at
                       u_cmd6.slice_ready (3 of 1,343 port registers)
grid, lvs (7 of 7),    pass
macros
bench (15 of 15),      pass
power, rtl, routing,
coverage (3 of 3), ir
equiv, gatesim (22     pass
of 22)
mutants                pass (2 of 2, 7,015 s): of the 30 drawn over all
                       modules 26 caught, 4 survived (6: u_slice1.u_tag1
                       ce stuck at 1; 11: u_slice3.u_control.state[2]
                       stuck at 0 in macro_request; 21; 26); of the 20
                       in control logic 16 caught, 2 hung, 2 survived
                       (93: u_slice4.s3_valid stuck at 1 in s4_word;
                       100: u_slice2.u_md.md_req_write stuck at 1)
drc                    not finished
levels, goals, record  not reached
=====================  ==============================================

The drop analysis of the ir check read 1.21% on VDD (8.5 mV) with a total
of 0.293 W (build/signoff/mammoth_cte/ir/VDD.log). rebuilt, frozen and
antenna are not applicable. The two failing checks are what the top's Vt
stage mends (runs/top_route_r14.rst); its layout is signoff_t9.
