signoff_t9: the top after its Vt stage, the groups that the stage can change
===========================================================================

``signoff run`` with a copy of signoff/mammoth_cte.toml pointed at the
swapped top (build/s16_top_eco: top_route_r14 after flow/hold_vt_eco.tcl of
commit 132b194, with slice_route_r14's GDS and views), ``--only
timing,equiv,structure,lvs,placement,routing -j 3``, beside the whole run
signoff_r9 on the layout before the stage. A Vt swap changes masters, not
wires: these are the checks whose inputs it changes, bar drc, the
simulations and power. Verdict::

    SIGNOFF PARTIAL mammoth_cte_scratch (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, macros, grid, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
slack                  30 of 30: setup +2.9 ps at SS (cmd4_ready to
                       u_cmd4.cmd_command[29]), +130.0 ps TT,
                       +195.5 ps FF; hold +20.9 / +18.0 / +4.8 ps at
                       SS / TT / FF (worst of both modes; at FF
                       md0_rsp_data[119] to
                       u_crossbar.gen_port[0].u_port.lane_rsp_word[125])
clocks                 16 of 16: port skew 54.0 ps at SS, 55.5 ps at
                       TT, 57.2 ps at FF (u_cmd6.slice_ready, limit
                       58.8); clock slew 41.9 ps at TT
electrical, corners,   pass
parasitics, sdc,
constrained,
exceptions
equiv                  6 of 6
structure, placement   pass
routing                6 of 6
lvs                    7 of 7 (0 shorts, 0 opens of 32,532 nets)
=====================  ==============================================

The run took 17 minutes. It is not a sign-off of the layout: a whole run
of it is still to come.
