slice_route_r13: closing pass after routing (clock gates' Vt, buffering, markers)
================================================================================

A third pass of flow/timing_eco.tcl, on slice_route_r12's routed database
and its final SPEF (kept as 6_buffered.*), at six threads in the trial
folder build/s14slice; the result was copied into build/flow, where the
final stage, the GDS and the views were written (``make slice-views``).
The make stages that give it are slice_buffered_report and slice_close_eco
(flow/flow.mk), with ``ECO_BUFFER=1 ECO_GATE_VT=1 ECO_SETUP_MARGIN=20
ECO_MARKERS=5_8_buffer_eco_drc.rpt ECO_MARKER_RADIUS=1 ECO_MARKER_MOVE=4``.
The trial ran the stage script as it stood before commit 08f3552's
refactor of its marker reading (the same markers and nets for this
report, which names no escaped net).

Why each setting
----------------

- Of slice_route_r12's 7 failing endpoints, two were the enables of clock
  gates _101050__split6 and 7 (-13.8 and -12.9 ps), RVT gates with 65.8 ps
  of enable setup at SS. The resizer leaves the clock network alone, so
  the stage moves such a gate to the next faster Vt itself
  (``ECO_GATE_VT``), keeping the swap only while the fast corner's worst
  hold stays at 3 ps or more. A what-if in OpenSTA on slice_route_r12's
  sign-off SPEF read both met with LVT gates, for 0.8 ps of FF hold
  (u_fit.vector[153], 4.9 to 4.1 ps).
- The other five (s4_old_window[98] -9.1 ps and four more) are long wires:
  the path runs from y = 45 to 150 um (place11486 at 74.7, 60.5 um drives
  place11485 at 111.0, 149.6 um, 50 ps of wire) and ends on nets with 30
  and 61 loads (61 and 44 ps of wire). Buffering after routing works on
  placement estimates for the new nets, which read 13.9 ps better than the
  extraction on slice_route_r12, so the margin is 20 ps.
- slice_route_r12's four markers were M3 spacing between signal wires and
  the M3 landings of the supply straps' M2-to-M5 via stacks. The one at
  104.03, 118.80 um (VSS against net15559) had stood since slice_route_r10:
  _091704_/A1 lies at x = 104.076 um, 36 nm from the landing of the VSS
  strap at 103.92 to 104.04 um, so the cell is moved 4 sites (0.216 um) to
  the east (``ECO_MARKER_MOVE``). The other three are wires that pass the
  straps at 109.4 um; their nets and those with a pin within 1 um are
  routed again (``ECO_MARKER_RADIUS=1``; 5 um in slice_route_t13 took in
  1,162 nets and stalled at 67 violations).

Run
---

::

    Timing ECO before, slow corner: setup -13.8 ps (7 endpoints failing), hold 21.3 ps
    Timing ECO before, fast corner: setup 274.0 ps (0 endpoints failing), hold 4.9 ps
    Timing ECO: clock gate _101050__split6 from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (fast-corner hold 4.9 ps).
    Timing ECO: clock gate _101050__split7 from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (fast-corner hold 4.1 ps).
    Timing ECO after the clock gates' Vt, slow corner: setup -9.1 ps (5 endpoints failing), hold 21.3 ps
    Inserted 4 buffers, 4 to split loads; resized 94 instances: 18 up, 76 VT; swapped pins on 23 instances
    repair's own figure: +15.2 ps against the 20 ps margin; no hold violations
    Timing ECO: _091704_ (pin A1 at a marker with net15559) moved 0.216 um.
    Timing ECO: 4 markers in 5_8_buffer_eco_drc.rpt, 126 more nets at them to route again.
    Timing ECO: 4 cells added, 18 resized, 75 Vt-swapped, 89 rewired; 7 of 63360 cells moved (0.011%); 449 nets rerouted
    detailed route: 6425 996 738 390 319 244 191 158 148 132 42 26 14 14 3 3 0 violations by iteration (36 min, 25.9 GB)
    Timing ECO after, extracted, slow corner: setup 1.0 ps (0 endpoints failing), hold 21.1 ps
    Timing ECO after, extracted, fast corner: setup 289.1 ps (0 endpoints failing), hold 3.8 ps

A first attempt of the same run was killed by the kernel for memory at
the start of its detailed route, when a flat timing run (36 GB) was
started beside it; the run was started again from the same inputs.

Sign-off in groups
------------------

``signoff run signoff/cte_slice.toml --only slack,routing,lvs -j 6 --out
build/s14_slice_check`` (7 minutes), before the pending rows were
removed:

=====================  ===================  ==========================
check                  slice_route_r12      slice_route_r13
=====================  ===================  ==========================
setup SS / TT / FF     -13.8 / +181.6 /     +1.0 / +197.4 / +289.1 ps
                       +274.0 ps            (s4_old_window[98])
hold SS / TT / FF      +21.1 / +14.0 /      +21.1 / +14.0 / +3.8 ps
                       +4.4 ps              (u_fit.vector[153])
routing                4 markers            passes (0 markers)
lvs                    6 of 7 (VDD to       passes
                       net13693)
=====================  ===================  ==========================

Each of the three failed only on its pending row ("nothing fails under the
pending row ... remove the row"), and the rows cte_slice:slack,
cte_slice:routing and cte_slice:lvs were removed. The stage's extraction
equals sign-off again (+1.0 ps, 3.8 ps). The LEF written from it equals
slice_route_r12's.

Fit loop
--------

``make -f scripts/checks.mk fit-loop`` on the final database and SPEF::

    fit_loop: worst slack 127.1 ps at u_fit.vector[227]$_DFFE_PP_/D (clocks propagated), reserve 100 ps
    PASS fit_loop

(110.4 ps on slice_route_r12: the pass's Vt swaps and resizes include cells
of the loop.)
