slice_route_r14: the slice from synthesis on the RTL with cmd_held and md_held
=============================================================================

``make handoff NUM_CORES=8`` from an empty build folder on the RTL of
commit 4d37fa4 (with the pin groups and SDC of the two new inputs). Its
stages through the Vt swaps ran with the flow of commit 8c4dcba; the run
was stopped in the first pass of flow/timing_eco.tcl when one working
session ended, and resumed from its stamps in the next with the passes
after routing of commit 8245f30 (slew repair, the skip where a pass has
nothing to mend, and the DRT-1231 handler's escaped names). Nothing was
tuned for it.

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

Passes after routing
--------------------

The 11 pins over the slew limit after the Vt swaps (10 on the final
report) are loads of one net, net16033, driven by place16034, a BUFx10
with 103 loads: 323.3 ps against Liberty's 320 ps at SS. None of the
passes after routing looked at slew, so commit 8245f30 gives each pass a
slew repair (``ECO_SLEW``: the driver takes the next stronger drive of its
kind and Vt until no load is over), tried first on the Vt-swapped
database with ``ECO_STOP_BEFORE_ROUTE``: BUFx12 clears it. The sizing
pass's log (build/flow/logs/asap7/cte_slice/base/5_6_setup_eco.log)::

    Timing ECO: to repair (timing met 1, 10 slew pins over, 0 markers).
    Timing ECO: driver place16034 of net16033 (103 loads) from BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L for slew.
    Timing ECO after the slew repair, slow corner: setup 10.3 ps (0 endpoints failing), hold 13.3 ps
    Timing ECO: 0 cells added, 3 resized, 51 Vt-swapped, 2 rewired; 1 of 62883 cells moved (0.002%); 16 nets rerouted (1 of them for pin access).
    detailed route: 1249 118 63 4 1 1 0 violations by iteration
    Timing ECO after, extracted, slow corner: setup 9.7 ps (0 endpoints failing), hold 13.2 ps
    Timing ECO after, extracted, fast corner: setup 275.4 ps (0 endpoints failing), hold 7.6 ps

Its first attempt stopped at DRT-1231 on
``u_hint_buffer.entry_data\[143\]$_DFFE_PP_/SE``, and the handler, which
looked the instance up without its escapes, failed on it; with the
escaped name tried first, the pin's net joined the second attempt (27
minutes). The buffering and closing passes, written for the residual
misses of slice_route_r11 and r12, read their reports as met, with no pin
over the slew limit and no marker, and left the database as it was
(``ECO_SKIP_IF_MET``)::

    Timing ECO: setup and hold met, no slew pin over and no marker; 5_route.odb left as it is.

Final and GDS took 5 minutes, and the three views (one corner a session)
with the outputs' clock-to-output spread 3 minutes.

=================  ==================  ===================
figure             slice_route_r13     slice_route_r14
=================  ==================  ===================
synthesized cells  55,764              56,442 (sign-off's count)
placed cells       60,768              60,287 standard cells
utilization        58.4%               cell area 8,026.4 um2
SS setup           +1.0 ps             +9.7 ps
FF hold            +3.8 ps             +5.8 ps (sign-off, FF shift)
fit-loop reserve   127.1 ps            113.6 ps (u_fit.vector[133])
SLVT share         6.4%                5.2% of cells
router markers     0                   0
=================  ==================  ===================

The fit-loop reserve, the SLVT share and the floorplan items (25 of 25)
come from ``make -f scripts/checks.mk fit-loop``, scripts/slvt_share.py
and scripts/check_floorplan.py on the final database. The whole sign-off
run on this layout is signoff_r8 (runs/signoff_r8.rst): SIGNOFF PASS.
