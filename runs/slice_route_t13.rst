slice_route_t13: the nets at slice_route_r12's markers routed again (stopped)
============================================================================

A trial of flow/timing_eco.tcl with no repair (``ECO_REPAIR=``) and
``ECO_MARKERS`` on slice_route_r12's four markers (M3 spacing to the supply
rails at 104 to 110 um east, 111 to 119 um north), at six threads in the
trial folder build/s13slice:

::

    Timing ECO: 4 markers in 5_8_combined_drc.rpt, 1162 more nets at them to route again.
    Timing ECO: 0 cells added, 0 resized, 0 Vt-swapped, 0 rewired; 0 of 63360 cells moved (0.000%); 1162 nets rerouted
    detailed route: 10552 2932 2176 1268 898 744 511 371 305 273 140 128 105 103 77 72 67 67 violations by iteration

The markers sit in the densest patch of the logic, so the 5 um radius took
1,162 nets, more than the buffering pass's 931 at u_tag1. The route was
still at 67 violations after 18 iterations (an hour) and was stopped for
the end of the session; nothing was written, and slice_route_r12 stays the
slice of record. A smaller radius there, or a fix at the rails' M3 shapes,
is the next step.
