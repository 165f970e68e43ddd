slice_route_r14: the slice from synthesis on the RTL with cmd_held and md_held
=============================================================================

``make handoff NUM_CORES=8`` from an empty build folder, at commit 4d37fa4
for the slice's stages (flow of commit 8c4dcba, unchanged, and the pin
groups and SDC with the two new inputs). The run was stopped in the Vt-swap
stage when the working session ended, so the stages after routing, the
slice's views and the top are not built. Nothing was tuned for it.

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

=================  ==================  ===================
figure             slice_route_r13     slice_route_r14
=================  ==================  ===================
synthesized cells  55,764              56,448
detailed route     0 (after closing)   0 (first route)
SS setup, routed   +1.0 ps (closed)    -52.1 ps (before Vt swaps)
fit-loop reserve   127.1 ps            51.4 ps (before Vt swaps)
=================  ==================  ===================

The fit-loop reserve before the Vt swaps is below the 100 ps that the
change order needs. On slice_route_r10 the same point read 104.8 ps. The
cause was not looked into in this run.
