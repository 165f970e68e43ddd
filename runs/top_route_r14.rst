top_route_r14: the top from synthesis on slice_route_r14's views
================================================================

The top built by the same ``make handoff NUM_CORES=8`` run as
slice_route_r14, from synthesis on that slice's routed views (RTL of
commit 4d37fa4, flow of commit 8c4dcba for the top's stages), in
build/flow. It is the first top of the RTL with ``cmd_held`` and
``md_held``. Nothing was tuned for it.

Flow results, from the flow's logs::

    synthesis to GDS   22:39 to 00:42, 2 h 03 min
    Register clock gates set to SLVT; clock gate _21490_ moved from delaynet_3_ring_clk (394.3 ps) to ring_clk_regs (489.1 ps).
    Port skew round 4: mean 1028.7 ps, port registers from -9.9 to 41.3 ps, 0 early nets, 424 late pins.
    tree:          4,954 endpoints under the 20 ps hold margin on placement estimates (worst -177.1 ps,
                   u_cmd7.spare_command[14]); 4,140 hold buffers, leaving -50.9 ps (u_input.head_request[25]/SI)
    global route:  overflow 0; setup repair to +21.0 ps against its 40 ps margin; 387 hold buffers,
                   hold +8.4 ps against 20
    detailed route: 12783 2274 1876 115 0 violations by iteration (1 h 29 min, 12.3 GB)

The tree's hold repair works on placement estimates and on the flow SDC's
hold budget at the slice outputs; it inserted 4,140 buffers, against 512 on
top_route_t13, whose slice views were slice_route_r10's. Global routing's
repair then left 387 more. The tree stage's log (4_1_cts.log) shows where
they went: every endpoint named in the first 250 rows of the hold repair
is a top register loaded from a slice output (the command ports'
``spare_command`` registers, the metadata crossbar's column words and its
ports' response words), starting at -177.1 ps. The port registers' mean
clock arrival after the tree is 1028.7 ps, against 957.2 ps on
top_route_t13 (71.5 ps later). Whether that shift, the new slice's
clock-to-output times or both made the difference was not traced, since
top_route_t13's logs are no longer kept.

The whole sign-off run on this routed layout (signoff_r9,
runs/signoff_r9.rst) failed two checks:

- slack: hold -3.4 ps at FF in both modes from
  u_crossbar.gen_column[0].u_node.column_word[36] through three wire
  buffers (BUFx3 in LVT, SLVT, LVT) to
  u_crossbar.gen_column[1].u_node.column_word[46]/SI, whose clock comes
  about 80 ps later; and -1.9 ps from u_cmd1.slice_done_id[0] through a
  hold buffer to u_cmd2.slice_done_id[3]/SI;
- clocks: port skew 62.8 ps at SS (61.6 at TT, 61.1 at FF) against 58.8,
  on three command-port registers (u_cmd6.slice_ready the latest).

Vt stage after routing
----------------------

flow/hold_vt_eco.tcl (commit 132b194), a stage of ``make`` between the
route and the final report, changes no wire: cells on the paths under
5 ps of hold at FF go to the slower Vt while their pins keep 30 ps of
setup, and a port register more than 55 ps after the mean clock arrival
gets the faster Vt on its clock driver while the earliest stays inside
the window and hold does not fall. Its first trial found neither flop on
the second path, whose names hold brackets; with the lookups keeping the
database's escapes, on a copy of the routed top (build/s16_top_eco, the
committed script and settings, 4 threads)::

    Hold Vt ECO before: fast-corner hold -3.4 ps (2 endpoints under 5.0 ps), slow-corner setup -10.9 ps
    Hold Vt ECO round 1 (7 swapped, 0 undone): fast-corner hold 5.8 ps (0 endpoints under 5.0 ps), slow-corner setup -10.9 ps
    Hold Vt ECO: 6 port registers of core_clk more than 55.0 ps from the mean (1017.5 ps) at the slow corner.
    Hold Vt ECO: clock driver leaf_split_buffer_2920388 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (port registers -49.7 to +55.1 ps, 3 outside, hold 5.8 ps).
    Hold Vt ECO: clock driver leaf_split_buffer_5020409 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (port registers -49.7 to +55.0 ps, 0 outside, hold 5.8 ps).
    Hold Vt ECO: 9 cells swapped (L to R 6, SL to L 1, L to SL 2).

The stage's timing reads the flow SDC, whose hold budget at the slice
outputs and port references differ from sign-off's: its worst setup
(-10.9 ps at SS, before and after) and its mean arrival (1017.5 ps against
sign-off's 959.1 ps) are not sign-off's, while the registers' offsets from
the mean agreed within 1.5 ps. The final report and GDS were then written
from the swapped database (ORFS do-finish, do-gds). Sign-off of that
layout is signoff_t9 (runs/signoff_t9.rst).
