signoff_r10: the top's whole run on top_route_r14 after its Vt stage
====================================================================

``signoff run signoff/mammoth_cte.toml -j 10 --record`` with ``signoff``
1.6d on top_route_r14 after the Vt stage of commit 132b194 (build/flow,
with slice_route_r14's GDS and views), with the RTL of commit 4d37fa4 and
the bench of commit b98c032. It took 1 h 30 min. An
earlier start of the same run was stopped after 20 minutes, because the
kernel had ended one of its Yosys processes for memory while the change
order's detailed route ran beside it; this run had the machine to itself
until its mutants' proofs were done.

::

    SIGNOFF PASS mammoth_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
slack                  pass, 30 of 30: setup +2.9 ps at SS
                       (cmd4_ready to u_cmd4.cmd_command[29]), +130.0
                       ps at TT, +195.5 ps at FF; hold +4.8 ps at FF
                       shift, +5.5 ps at FF func (md0_rsp_data[119]
                       to u_crossbar.gen_port[0].u_port.
                       lane_rsp_word[125]); output hold +2.0 ps at TT
                       (u_slice4 scan_out[0] to scan_out[0])
clocks                 pass, 16 of 16: port skew 54.0 / 55.5 / 57.2 ps
                       at SS / TT / FF against 58.8 (u_cmd6.slice_ready
                       the latest of 1,343 port registers), clock slew
                       41.9 ps at TT
electrical             pass: worst slew 306.6 ps against 320 at SS,
                       no pin over
drc                    pass (258 rules, 528 windows, 5,388 s into the
                       run)
lvs                    pass, 7 of 7: no short, 0 of 32,532 nets open
ir                     pass: 1.21% on VDD (8.5 mV), 1.24% on VSS
power                  293.4 mW on the workload at TT (estimate, with
                       the macros' typical-only views)
bench, gatesim         pass, 15 of 15 and 22 of 22
coverage               pass: 99.82% of lines, 98.16% of branches
mutants                pass: 26 of 30 over all modules, and 18 of 20
                       in control logic (two hung); survivors 6, 11,
                       21, 26, 93 and 100, the same draw as signoff_r9
levels                 pass: the slice's own run (signoff_r8) says PASS
goals                  pass: 1,000 hits per 1,000 cycles, die area
                       259,630 um2
=====================  ==============================================

The mutants check noted that survivors were not tried for differences that
no output uses, because its Yosys process for that analysis was ended by
the kernel for memory (yosys exited with -9) while the other checks ran.
The survivors' reasons, from reading the RTL and hand-planted runs, are in
runs/mutants_r1.rst.

The figures went to runs/signoff.csv. Together with signoff_r8 on
slice_route_r14, the base revision of the current RTL is signed off at
both levels.
