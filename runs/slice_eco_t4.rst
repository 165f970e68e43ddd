slice_eco_t4: sizing after routing on the change order's slice
==============================================================

A trial of the change order's new sizing step (flow/timing_eco.tcl with
``ECO_REPAIR="setup hold" ECO_KEEP_REGISTERS=1``) on slice_eco_r3's
routed database (the change order on slice_route_r10), in the trial
folder build/s13eco at one thread, with the extraction in the same session
and ``ECO_STOP_BEFORE_ROUTE=1``. It is the third attempt at the change
order's fit loop, after slice_eco_r1 (-287.1 ps at the placement estimate
on slice_route_r7) and slice_eco_r3 (-832.6 ps routed).

::

    Timing ECO before, slow corner: setup -932.6 ps (1920 endpoints failing), hold 14.9 ps
    Timing ECO before, fast corner: setup -167.2 ps (1582 endpoints failing), hold 0.9 ps
    Timing ECO: 7063 registers and 240 clock gates kept as they are.
    repair iteration 0: WNS -932.6 ps, 1937 violating endpoints
    repair iteration 10: WNS -666.0 ps (4 cells resized)
    repair iteration 50: WNS -568.4 ps (43 cells resized)
    repair iteration 100: WNS -536.4 ps (91 cells resized)
    repair iteration 130: WNS -525.5 ps (119 cells resized, 10 pin swaps)

The repair was stopped at iteration 130, after about an hour, gaining
about 0.5 ps an iteration; which cells it resized was not read. On
slice_eco_r3's worst loop path (scripts/fit_loop.tcl) the new cells
eco_fit_bordering_high, eco_fit_base_rule and eco_fit_cut5 take 163, 194
and 228 ps, the base's border-flag trees 626 ps from u_fit.vector to
eco_fit_border3 (the base rule leaves them off the fit loop, so synthesis
and the base's repair built them from x1 cells and placement buffers), and
the cut net's fanout through four buffers 420 ps, which is the base's own
pick fanout.

Sizing after routing cannot take the loop to its 100 ps reserve: at
-525 ps it is about 625 ps short. The change order needs the border flags
timed as part of the loop in the base (the pick as a cone of its own with
the border inputs used, as the plan asks), or the plan's fallback of
candidate windows from the registered vector; both change the base
netlist, so neither is an ECO on this base. The trial wrote nothing and
was not routed.
