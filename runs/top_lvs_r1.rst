top_lvs_r1: the top's lvs on top_route_t13 with slice_route_r12
================================================================

``signoff run signoff/mammoth_cte.toml --only lvs -j 1 --out
build/s14_top_lvs`` (signoff 1.6d), alone on the 47 GB machine, on
top_route_t13's layout merged with slice_route_r12's GDS (the layout that
the top's drc passed)::

    PASS  lvs          7 of 7 items passed, 480 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
        note: traced to their pins, and not checked inside: cte_slice
        note: nothing fails under the pending row mammoth_cte:lvs in signoff 1.6d: remove the row if its fault is mended

Peak resident memory 9.2 GB (``/usr/bin/time -v``), 8 minutes 2 seconds.

=====================  ==========================================  ==================
run                    layout                                      result
=====================  ==========================================  ==================
signoff_r2             top_route_r3 (slice with 867 shorts), -j 8  killed after 520 s
signoff_r3             top_route_r4, -j 4                          killed after 512 s
(session 13 trial)     top_route_r4, -j 1                          killed at 49.0 GB
top_lvs_r1             top_route_t13 with slice_route_r12, -j 1    PASS, 9.2 GB
=====================  ==========================================  ==================

The earlier runs read a top whose slices carried hundreds of shorts, which
join nets; with the routed slices of the macro-column floorplan the check
ends in 8 minutes. The pending row mammoth_cte:lvs is removed. The slice's
own lvs (one short, VDD to net13693, on slice_route_r12) is judged in the
slice's run, since the top's check does not look inside the slice.
