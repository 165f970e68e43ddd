slice_route_r14: the slice from synthesis on the RTL with cmd_held and md_held
=============================================================================

``make handoff NUM_CORES=8`` from an empty build folder, at commit 4d37fa4
for the slice's stages (flow of commit 8c4dcba, unchanged, and the pin
groups and SDC with the two new inputs). The run was stopped in the first
pass of flow/timing_eco.tcl when the working session ended, so the passes
after routing, the slice's views and the top are not built. Nothing was tuned for it.

Stage figures, from the flow's logs::

    synthesis        56,448 cells, 12,951.8 um2                    2 min 51 s
    global place     utilization 43.9 %                            6 min 21 s
    tree and repair  setup +1.8 ps, 1,011 hold buffers              40 min 53 s
    global route     overflow 0; repair to a 70 ps margin ended
                     at -28.8 ps (241 endpoints, _102395_/ENA)      1 h 23 min
    detailed route   42,181 violations at iteration 0, 0 after
                     iteration 6; 23.9 GB peak                      1 h 45 min
    route fix        0 markers, 0 nets to route again
    Vt swaps, before SS setup -52.1 ps (TNS -2,690.9 ps, 226 endpoints),
                     fit loop reserve 51.4 ps, FF hold 7.6 ps,
                     11 slew pins over, 17 endpoints at clock gate enables
    Vt swaps, after  14 rounds, 258 cells and 18 clock gates swapped:
                     SS setup 0.0 ps (0 endpoints), fit loop reserve
                     113.6 ps, FF hold 7.6 ps, 11 slew pins still over,
                     SLVT 5.1%                                       22 min

=================  ==================  ===================
figure             slice_route_r13     slice_route_r14
=================  ==================  ===================
synthesized cells  55,764              56,448
detailed route     0 (after closing)   0 (first route)
SS setup, routed   +1.0 ps (closed)    0.0 ps after Vt swaps (-52.1 before)
fit-loop reserve   127.1 ps            113.6 ps after Vt swaps (51.4 before)
=================  ==================  ===================

The Vt stage's figures come from its own extraction. The final report of
the Vt-swapped layout, as the sizing pass of flow/timing_eco.tcl read it
with that report's SPEF, gives::

    Timing ECO before, slow corner: setup 5.1 ps (0 endpoints failing), hold 13.3 ps
    Timing ECO before, fast corner: setup 275.3 ps (0 endpoints failing), hold 7.6 ps

The sizing pass (2 cells resized, 51 Vt-swapped, 13 nets to route again)
was in its detailed route when the work stopped. No sign-off run has read
this layout. The 11 pins over the slew limit are not
yet looked into; the passes after routing repair slew too.
