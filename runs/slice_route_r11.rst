slice_route_r11: sizing after routing on slice_route_r10
========================================================

slice_route_r10 with the new stage after the Vt swaps
(flow/timing_eco.tcl, ``ECO_REPAIR="setup hold"``, commit 6484f89): the
stage read slice_route_r10's final database and SPEF (the Vt-swap stage's
layout), repaired setup at SS to 10 ps by sizing and Vt and pin swaps,
legalised the changed cells with the others locked, and routed the
changed nets again. It ran in the trial folder build/s13slice at six
threads and its result was copied into build/flow as the routed database,
followed by the final stage and the views (``make -f flow/flow.mk
build/flow/stamps/slice_views_final.done -o
build/flow/stamps/slice_setup_eco.done``).

::

    Timing ECO before, slow corner: setup -23.2 ps (13 endpoints failing), hold 21.3 ps
    Timing ECO before, fast corner: setup 267.2 ps (0 endpoints failing), hold 4.7 ps
    Resized 83 instances: 45 up, 0 up match, 0 down, 38 VT; swapped pins on 24 instances
    repair's own figure: WNS +10.3 ps, 0 violating endpoints
    No hold violations found.
    Timing ECO: 0 cells added, 36 resized, 36 Vt-swapped, 29 rewired; 16 of 63352 cells moved (0.025%); 208 nets rerouted
    detailed route: 3274 282 197 33 13 13 4 4 4 4 3 3 3 3 3 5 5 3 3 3 3 3 5 violations by iteration

Two trials came first. With the extraction in the same session, the
detailed route began from 4.5 million violations (1,104 at the same point
when the layout was read afresh), so the stage now reads the final
report's SPEF and extracts only after writing its database. With buffering
allowed the repair stopped on RSZ-0074 (a new net timed from a global
route that did not reach its pins) at -2.3 ps, so this run sized only.
The first run that reached routing also left pin-swapped nets with their
old wires; the stage now routes them again.

Sign-off
--------

``signoff run signoff/cte_slice.toml -j 6 --record`` (build/signoff/cte_slice):

=====================  ===================  ==========================
check                  slice_route_r10      slice_route_r11
=====================  ===================  ==========================
setup SS               -23.2 ps, 13         -23.1 ps, 7 endpoints
                       endpoints            (s3_req[10] into
                                            s4_old_window[98])
routing                4 markers            5 markers (3 M4 shorts at
                                            u_tag1's tag_rdata[31],
                                            1 M2 spacing at
                                            tag_rdata[48], 1 M3
                                            spacing VSS/net15559)
lvs                    6 of 7 (1 short)     6 of 7 (1 short: VDD,
                                            tag_rdata[29], [31])
=====================  ===================  ==========================

The repair's own figure of +10.3 ps was read on the input's SPEF before
the changed nets were routed again; sign-off on the routed result reads
-23.1 ps. The worst path's two longest stages are wire delays behind
buffers with many loads: 141.6 ps from wire18548 (BUFx16f, 30 loads,
37.9 fF) to _074226_, and 100.1 ps from place11377 (BUFx24, 72 loads,
73.8 fF) to _076061_. Sizing does not shorten a wire, so the stage did
not reach them. The new marker at tag_rdata[48] sits beside the three of
slice_route_r10 at u_tag1.
