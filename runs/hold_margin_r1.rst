hold_margin_r1: hold margin for flat timing at both levels, by Vt swaps
=====================================================================

flat_timing_r15 (runs/flat_timing_r15.rst) failed hold at FF by 6.0 ps on
four scan endpoints of top_route_r14 with slice_route_r14. Two causes were
read from its paths and the slice's files:

- scan_out[0] from slice 4's last chain flop. The slice's fast view gives
  the output one clock-to-output arc, that of its latest path, and the top
  times hold against it: 275.5 ps at 4.76 fF in the view, 261.7 ps after
  the top's early derate. The slice's output spread file gives that
  output's earliest core_clk arrival at FF 10.1 ps before its latest
  (259.9 against 270.0 ps, rise against fall), and flat timing read the
  path 9.5 ps under the top's run (-6.0 against +3.5 ps). The top's flow
  SDC asks the spread of every path through a slice pin by a
  set_min_delay, but a path that ends at an output port under that
  exception is timed from the launch edge only, so the flow read
  scan_out[0] at +565 ps and repaired nothing there.
- the ring_clk chain step from u_ring.u_node.reg_addr[3] to
  u_ring.ring_wake/SI, a direct QN-to-SI connection. The slice alone
  reads +10.2 ps at FF; flat timing read -1.0 to +8.6 ps over the eight
  placements. The two registers' clocks part at the slice's ring_clk pin
  (the launch behind the ring clock gate, the capture on the register
  branch), so the slew at that pin, which differs between placements,
  moves their skew.

Both stages change only cell flavours of the same footprint, so no cell
moves and no wire changes (flow/hold_vt_eco.tcl, flow/flow.mk of this
commit).

Slice: hold stage after the closing pass
----------------------------------------

``make build/flow/stamps/slice_views_final.done NUM_CORES=8`` after the
closing pass of slice_route_r14: the new stage slice_hold_vt
(5_10_hold_vt_eco.log), then the final report, GDS and views again. The
stage ran with HOLD_VT_CLOCK_FLOORS = "ring_clk 15" (ring_clk endpoints
work to 15 ps, the rest to the default 5 ps) and HOLD_VT_SLOW_PORTS on
scan_out[0] to scan_out[3]::

    Hold Vt ECO before: fast-corner hold 7.6 ps (19 endpoints under 5.0 ps, 15.0 ps on ring_clk), slow-corner setup 9.7 ps
    Hold Vt ECO round 1 (33 swapped, 0 undone): fast-corner hold 7.6 ps (3 endpoints under 5.0 ps, 15.0 ps on ring_clk), slow-corner setup 9.7 ps
    Hold Vt ECO round 2 (3 swapped, 0 undone): fast-corner hold 7.6 ps (0 endpoints under 5.0 ps, 15.0 ps on ring_clk), slow-corner setup 9.7 ps
    Hold Vt ECO: scan_out[0] from 58.0 to 71.4 ps at the fast corner, swapped u_input_queue.entries\[1\]\[33\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R), scan_out_buffer_0 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R).
    Hold Vt ECO: scan_out[1] from 63.6 to 78.3 ps at the fast corner, swapped u_cmd_queue.out_cmd\[38\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R), scan_out_buffer_1 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R).
    Hold Vt ECO: scan_out[2] from 93.5 to 114.0 ps at the fast corner, swapped u_md.spare_data\[67\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R), scan_out_buffer_2 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R).
    Hold Vt ECO: scan_out[3] from 151.3 to 178.9 ps at the fast corner, swapped u_fit.vector\[136\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R), wire16738 (BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R), wire16737 (...), wire16736 (...), wire16735 (...), scan_out_buffer_3 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R).
    Hold Vt ECO: 48 cells swapped (L to R 48).
    Hold Vt ECO after: fast-corner hold 7.6 ps (0 endpoints under 5.0 ps, 15.0 ps on ring_clk), slow-corner setup 9.7 ps

The 48 cells, from a comparison of the stage's input and output databases:
40 SDFHx1 (36 ring_clk registers of u_ring, the ring_wake step's launch
reg_addr[3] among them, and the four chain-end registers), four BUFx2
(the scan output buffers) and four BUFx4f (wire buffers before
scan_out[3]), all LVT to RVT. One of the ring_clk registers is the first
stage of a synchronizer (u_ring.u_ctrl_ack_sync.first_stage), which only
slows its own resolution by a few picoseconds on a 10 ns clock. Setup at
SS stays +9.7 ps in the stage's session; the fit-loop reserve
(scripts/fit_loop.tcl, ``make -f scripts/checks.mk fit-loop``) stays
113.6 ps, although u_fit.vector[136] went to RVT, since the loop's worst
path does not pass it. In the new fast view 64 of 490 pins' tables
changed: scan_out[0] by +12.4 ps, ring_wake by +8.5 ps, and other ring
and input pins by under 5 ps.

Top: Vt stage again, with the scan output buffers
-------------------------------------------------

The top's Vt stage reran from top_route_r14's routed database on the new
slice views (``make build/flow/stamps/top_views.done NUM_CORES=6``), with
HOLD_VT_SLOW_PORTS on scan_out[0] to scan_out[3]; then the final report
and the GDS with the new slice GDS. It made the same 9 swaps as before and
put the four scan output buffers to RVT (+4.1 to +4.5 ps each at FF)::

    Hold Vt ECO: scan_out[0] from 564.9 to 569.0 ps at the fast corner, swapped scan_out_buffer_0 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R).
    Hold Vt ECO: 13 cells swapped (L to R 10, SL to L 1, L to SL 2).
    Hold Vt ECO after: fast-corner hold 5.8 ps (0 endpoints under 5.0 ps), slow-corner setup -10.9 ps

(the flow's own SDC, whose hold budgets at slice pins differ from the
sign-off SDC's; its slack on scan_out is the launch-edge reading above).

The top was not laid out again from synthesis on the new views. Its
placement, tree and routing are top_route_r14's, made on slice_route_r14's
views before this stage. A ``make`` from a clean checkout runs the top from
synthesis on the new views; that run was not made.

Results
-------

The layouts of record are now slice_route_r14 after its hold stage and
top_route_r14 after its second Vt stage. Their runs:

- signoff_r11 (runs/signoff_r11.rst), the slice's whole run: SIGNOFF
  PASS, 28 passed, with every figure of signoff_r8 but the power's last
  digit.
- flat_timing_r16 (runs/flat_timing_r16.rst): the FF session reads hold
  +5.5 ps (TNS 0), against -6.0 ps in flat_timing_r15; scan_out[0] from
  slice 4 reads +11.0 ps (-6.0 before), and the ring_clk step into
  u_ring.ring_wake +8.1 to +9.2 ps in slices 3, 4, 0 and 7 (-1.0 to +0.1
  before). The worst endpoint is now the top's own md0_rsp_data[119]
  input path (+5.5 ps, as in the top's sign-off run signoff_r10).
