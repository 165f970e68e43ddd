signoff_r12: the top's whole run after the hold stages, SIGNOFF PASS
===================================================================

``signoff run signoff/mammoth_cte.toml -j 10 --record`` with ``signoff``
1.6d on top_route_r14 after its second Vt stage (build/flow, with the GDS
and views of slice_route_r14 after its hold stage; runs/hold_margin_r1.rst),
RTL of commit 4d37fa4. It ran from 12:19 to 13:43 (1 h 24 min) with the
machine to itself but for the top's scan-shift check from 12:47, and read
the slice's own run signoff_r11 for levels::

    SIGNOFF PASS mammoth_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
slack                  pass, 30 of 30: setup +2.9 ps at SS
                       (cmd4_ready to u_cmd4.cmd_command[29]), +130.0
                       ps at TT, +195.5 ps at FF; hold +4.8 ps at FF
                       shift, +5.5 ps at FF func (md0_rsp_data[119]
                       to u_crossbar.gen_port[0].u_port.
                       lane_rsp_word[125]); output hold at scan_out[0]
                       +59.8 / +31.9 / +20.8 ps at SS / TT / FF
clocks                 pass, 16 of 16: port skew 54.0 / 55.5 / 57.2 ps
                       at SS / TT / FF against 58.8 (u_cmd6.slice_ready
                       the latest of 1,343 port registers), clock slew
                       41.9 ps at TT
electrical             pass: worst slew 306.6 ps against 320 at SS,
                       no pin over
drc                    pass (258 rules)
lvs                    pass, 7 of 7: no short, 0 of 32,532 nets open
ir                     pass: 1.21% on VDD (8.5 mV), 1.24% on VSS
power                  293.4 mW on the workload at TT (estimate, with
                       the macros' typical-only views)
bench, gatesim         pass, 15 of 15 and 22 of 22
coverage               pass: 99.82% of lines, 98.16% of branches
mutants                pass: 26 of 30 over all modules, 18 of 20 in
                       control logic; survivors 6, 11, 21, 26, 93 and
                       100, the draw of signoff_r9 and r10
levels                 pass: the slice's own run (signoff_r11) says PASS
goals                  pass: 1,000 hits per 1,000 cycles, die area
                       259,634 um2
=====================  ==============================================

Against signoff_r10 on the same routing before the hold stages, the one
figure that moved is the output hold at the scan outputs: scan_out[0]
from +2.0 ps at TT (and +3.5 ps at FF) to +31.9 ps at TT and +20.8 ps at
FF, from the slice's chain-end swaps, which its new view carries (+12.4
ps), and the top's output buffer (+4.1 ps). The worst hold is now a
register path, +4.8 ps at FF shift, as the registers read in signoff_r10.

As in signoff_r10, the mutants check noted that survivors were not tried
for differences that no output uses, because its Yosys process for that
analysis ended with -9 (the kernel ended it for memory at about 12:32,
while the run's other checks held most of the machine). The survivors'
reasons, from reading the RTL and hand-planted runs, are in
runs/mutants_r1.rst. The rtl check noted, as in signoff_r10, that 5 of
its 16,854 compare points (bit 135 of three crossbar columns'
east_req_word, and two more) rest on 20,000 random cycles rather than a
proof.

The figures went to runs/signoff.csv. With signoff_r11 on the slice and
flat_timing_r16, the base revision of the current RTL is signed off.
