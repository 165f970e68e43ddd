slice_eco_r3: the change order on slice_route_r10
==================================================

The change order's stage (eco/slice_eco.tcl, as in slice_eco_r2) run on
the slice of record, slice_route_r10, with ``make eco-slice
ECO_BUILD=build/eco_r10`` at six threads, then the final report and GDS,
and the patched RTL synthesized on its own for the equivalence proof.

::

    ECO: 48 cells added (2 flops), 0 of 63352 cells moved (0.000%), 95 nets rerouted (0 of them for pin access).
    ECO: 95 nets without wires before detailed routing, 0 of them outside the 95 changed and pin-access nets.
    detailed route: 1398 452 464 273 185 173 141 127 126 126 97 49 20 13 13 13 3 3 3 1 1 0 violations by iteration

The route ended with no violation, and it cleared the base's own four
markers too: the stage's route took up the nets at u_tag1's pins that
touch the changed region, where the base's route fix had stalled at 3.

Sign-off in groups
------------------

``signoff run signoff/cte_slice_eco.toml -D eco=build/eco_r10 -D
base=build/flow/results/asap7/cte_slice/base``:

=====================  ==============================================
check                  slice_eco_r3
=====================  ==============================================
placement, structure   pass
frozen                 passes (6 of 6: tree, pins, outline, starts)
routing                passes (0 markers)
lvs                    passes (7 of 7)
setup SS / TT / FF     -867.3 / -342.5 / -91.3 ps, 1,920 / 1,779 /
                       1,501 endpoints (u_fit.vector and s4_old_window
                       into u_status.border_count and u_fit.vector)
hold                   -0.1 ps at FF shift on 1 endpoint (ring_in_valid
                       into u_ring.u_node.out_data[0]), met elsewhere
electrical             8 slew pins at SS (eco_fit_cut4 and 5 A1 at
                       527 ps against 320), and ring_in_data[0] and
                       ring_in_valid reach the new logic unbuffered
equiv                  passes against the patched RTL (6 of 6)
goals                  pass (4 of 4: cells moved, new flops on leaves
                       and chains)
=====================  ==============================================

``scripts/fit_loop.tcl`` on the ECO's final database and SPEF reads
-832.6 ps at u_fit.vector[222] against the 100 ps reserve (FAIL); the base
reads 112.9 ps. The bordering rule's flag trees, which the change puts
into the one-cycle fit loop, were estimated at -287.1 ps at placement on
slice_route_r7 and are far slower once routed. The change order cannot
meet the clock in the one-cycle loop as drawn; doc/eco.rst gives the
fallback that the plan names.

Not run
-------

The function groups, drc, ir, power, the top with eight ECO slices and the
ECO's hand-off views were not run on this result.
