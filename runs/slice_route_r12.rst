slice_route_r12: buffering after routing, with the markers routed again
======================================================================

A second pass of flow/timing_eco.tcl on slice_route_r11, with buffering
(``ECO_BUFFER=1``: the resizer estimates new nets from placement, every
other net keeping the SPEF) and with the nets at slice_route_r11's router
markers routed again (``ECO_MARKERS=5_6_setup_eco_drc.rpt``: each
marker's nets and every net with a pin within 5 um of one). It read
slice_route_r11's routed database with its final SPEF, at six threads in
the trial folder build/s13slice; the final stage ran there too, and the
result was copied into build/flow with its views. The make stages that
give it are slice_sized_report and slice_buffer_eco (flow/flow.mk).

::

    Timing ECO before, slow corner: setup -23.1 ps (7 endpoints failing), hold 21.5 ps
    Timing ECO before, fast corner: setup 254.8 ps (0 endpoints failing), hold 4.9 ps
    Inserted 8 buffers, 3 to split loads; resized 25 instances (12 up, 13 Vt); swapped pins on 25 instances
    repair's own figure: +10.2 ps; no hold violations
    Timing ECO: 5 markers in 5_6_setup_eco_drc.rpt, 931 more nets at them to route again.
    Timing ECO: 8 cells added, 6 resized, 7 Vt-swapped, 54 rewired; 3 of 63352 cells moved (0.005%); 1125 nets rerouted
    detailed route: 9908 2245 1678 844 547 430 316 268 242 212 113 42 27 17 17 17 12 12 10 10 10 4 4 4 4 4 violations by iteration (50 min, 25.8 GB)
    Timing ECO after, extracted, slow corner: setup -13.8 ps (7 endpoints failing), hold 21.3 ps
    Timing ECO after, extracted, fast corner: setup 274.0 ps (0 endpoints failing), hold 4.9 ps

The four markers left are all M3 spacing to the supply rails in one
patch of the logic, 104 to 110 um east and 111 to 119 um north: VSS
against net12510, _044387_ and net15559 (the last already on
slice_route_r10), and VDD against net13693. None is at u_tag1: the wider
route cleared the shorts at its tag_rdata pins that the route fix had
left on slice_route_r7, r10 and r11.

Sign-off in groups
------------------

``signoff run signoff/cte_slice.toml --only timing,layout,logic,decks -j 4
--out build/s13_slice_r12`` on the layout in build/flow:

=====================  ===================  ==========================
check                  slice_route_r11      slice_route_r12
=====================  ===================  ==========================
setup SS               -23.1 ps, 7          -13.8 ps, 7 endpoints
                       endpoints            (disp_req[11] into the
                                            enable of clock gate
                                            _101050__split7), TNS
                                            -45.9 ps
hold SS / TT / FF      +21.3 / +14.0 /      +21.1 / +14.0 / +4.4 ps
                       +4.3 ps
lvs                    6 of 7 (VDD,         6 of 7 (VDD to net13693)
                       tag_rdata[29],
                       [31])
=====================  ===================  ==========================

The stage's extraction equals sign-off on both layouts (-23.1 ps before,
-13.8 ps after). setup is met at TT and FF, and electrical, corners,
parasitics, placement, size, structure, crossings, grid and equiv pass.
Of the four markers, VDD against net13693 is a short in the GDS (lvs),
the other three are spacing only. ``signoff run --only gatesim`` on this
netlist passes 24 of 24 (2,393 s, build/s13_slice_gatesim_r12). bench,
coverage and mutants read the RTL only and were not run again; signoff_r5
ran them.

``scripts/fit_loop.tcl`` on the final database and SPEF reads 110.4 ps at
u_fit.vector[227] against the 100 ps reserve (PASS; 112.9 ps on
slice_route_r10).
