top_route_t13: the top on slice_route_r10's views
=================================================

The top built from synthesis on the routed views of slice_route_r10 with
the flow of commit 3b51c5f (early clock gates on the register tree,
register clock gates in SLVT, and the outputs' clock-to-output spread asked
as extra hold through the slice pins), in build/flow at eight threads:
``make -f flow/flow.mk build/flow/stamps/top_final.done NUM_CORES=8 -o
build/flow/stamps/slice_views_final.done``. It is the first routed top with
the hold budget.

Flow results
------------

::

    Register clock gates: 48 set to SLVT.
    Clock gate _21163_ moved from delaynet_3_ring_clk (393.9 ps) to ring_clk_regs (489.6 ps).
    Port skew round 4: mean 957.2 ps, port registers from -12.9 to 60.8 ps, 6 early nets, 567 late pins.
    global route: setup repair ends at +31.5 ps against its 40 ps margin, 552 hold buffers, hold +9.6 ps against 20
    detailed route: 12121 2181 1698 92 11 8 8 0 violations by iteration (1 h 17 min, 12.8 GB)

Synthesis to GDS took 1 h 33 min. The slice's layout was then replaced,
first by slice_route_r11 (sizing after routing on slice_route_r10) and then
by slice_route_r12 (buffering after routing), whose LEF is the same and
whose Liberty arcs differ from slice_route_r10's by at most 3.8 ps; the
top's GDS was merged again with each (ORFS ``do-gds``).

Sign-off in groups
------------------

``signoff run signoff/mammoth_cte.toml --only timing`` on this layout
with slice_route_r11's views (build/s13_top_timing_r11), and a copy of
the configuration pointed at slice_route_r10's views for the same groups
and for layout and logic (build/s13_top_timing, build/s13_top_layout):

=====================  ======================  ==========================
check                  top_route_t12           top_route_t13
=====================  ======================  ==========================
setup SS / TT / FF     +16.0 / +153.6 /        +14.0 / +127.2 / +185.0 ps
                       +207.6 ps
hold SS / TT / FF      +2.6 / +5.8 / -6.3 ps   +16.2 / +13.1 / +8.6 ps, in
                                               both modes
port skew, clock slew  52.5 ps, 39.5 ps        48.6 ps, 42.7 ps
electrical, corners,   pass                    pass
parasitics, sdc,
constrained,
exceptions, clocks
placement, macros,     pass                    pass
grid, routing, power,
size, structure,
crossings, equiv, rtl
=====================  ======================  ==========================

The slack check with slice_route_r11's views failed only on the pending
row mammoth_cte:slack, since nothing failed under it any more; the row is
removed. With slice_route_r12's views (build/s13_top_timing_r12) the
timing group passes, 8 of 8, with the same figures to 0.1 ps.

Further groups on this layout, each a run of its own with
signoff/mammoth_cte.toml:

- ir, power, levels (build/s13_top_ir), once the slice's whole run
  (signoff_r5) had given its power: ir passes at 1.24% (8.7 mV, 293.3 mW
  with the eight slices' 35.9 mW each); levels is open, since the slice's
  run says OPEN.
- gatesim (build/s13_top_gatesim): 24 of 24 (1,244 s).
- drc: the first run was killed for memory by the kernel beside the
  slice's route. The second (build/s13_top_drc2, six threads, on the GDS
  merged with slice_route_r12) passes: 528 of the die's 2,640 windows,
  4,046 s, nothing under the judged rules, so the pending row
  mammoth_cte:drc is removed (250,443 markers lie in 20 rules that the
  check does not judge, since stock blocks break them too).

Flat timing of this layout is in runs/flat_timing_t13.rst.

What it closes and what it leaves
---------------------------------

Setup and hold are met at every corner in both modes at the top, for the
first time on a routed top: the 3 u_cmd2 shift endpoints of top_route_t12
are met, and the hold budget at the slice outputs cost 2 ps of SS setup.
The power group's 6.3 mW is the top's own cells; the layout group's ir
figure (0.31%) counted the slices at 0 mW and is replaced by the run with
the slice's own power above. The top's lvs was not tried again: the
machine held the top's drc and the slice's gate-level run to the end of
the session, and signoff is the same version (1.6d) that was killed at
49.0 GB alone.
