signoff_r9: the top's whole run on top_route_r14 before its Vt stage (stopped)
=============================================================================

``signoff run signoff/mammoth_cte.toml -j 6 --record`` with ``signoff``
1.6d on top_route_r14 as routed (build/flow, with slice_route_r14's GDS
and views), started beside the first trials of the top's Vt stage. The
run was stopped at the end of the working session, 1 h 50 min in, inside
drc (103 of 528 windows written) and mutants, so it gave no verdict and
wrote no figures. The checks that finished, in the order of the log:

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
drc, mutants           not finished
levels, goals, record  not reached
=====================  ==============================================

The drop analysis of the ir check read 1.21% on VDD (8.5 mV) with a total
of 0.293 W (build/signoff/mammoth_cte/ir/VDD.log). rebuilt, frozen and
antenna are not applicable. The two failing checks are what the top's Vt
stage mends (runs/top_route_r14.rst); its layout is signoff_t9.
