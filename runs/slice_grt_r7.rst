slice_grt_r7: the macro-column floorplan at global route
========================================================

Three runs from floorplan to global route on the frozen netlist of
slice_route_r5 (the synthesized netlist copied, so the RTL changes that
followed are not in them), at 4 to 6 threads, with the flow of commit
213e430: the four 256x128 macros in two stacked columns along the west and
east core edges, pins facing the logic, the tags back to back at the middle
of the north edge, every slice pin on the south edge between the columns on
M3 and M5, and a die of 149.47 by 170.64 um (25,506 um2, doc/flow.rst).

=====  ==========================================  =========  ==========  ============
run    settings                                    overflow   wirelength  fit loop SS
=====  ==========================================  =========  ==========  ============
r5     macro band with window, density 0.62        5,157      884,855 um  (-238.0 routed)
F      columns, halos only, density 0.50           0          789,317 um  47.4 ps
G      as F, 4 um strips free along the pin edges  0          800,843 um  not run
H      as F, flow SDC asks the loop for 100 ps     0          789,309 um  112.2 ps
=====  ==========================================  =========  ==========  ============

The fit-loop figures are scripts/fit_loop.tcl at SS on the global-route
database with placement parasitics and propagated clocks. G's pin-edge
strips cost 1,567 um2 of rows and 906 more hold buffers, and gained nothing
at global route, so they stay off (SLICE_PIN_STRIP unset).

Global route of H::

    M2              557888        309490           55.48%             0 /  0 /  0
    M3              829495        504324           60.80%             0 /  0 /  0
    M4              621364        224798           36.18%             0 /  0 /  0
    M5              596981        121475           20.35%             0 /  0 /  0
    Total          2605728       1160087           44.52%             0 /  0 /  0

runs/cte_slice_place.png is H's placement and runs/cte_slice_usage.png its
global-route usage (flow/usage_picture.py: route guides against the
layer's raw tracks, so its scale reads high against the router's own derated
capacity). The densest wiring lies over the fit unit and the vector
register, at x 60 to 125 um and y 70 to 115 um, and along the tags' north
edge.

The fit loop
------------

In F the loop's worst path at SS after the tree had 47.4 ps. The vector
register's 256 flops spread over 64 by 41 um (x 64 to 128 um), since
every bit also loads from its own column's macros. The path is a free flag
(an AND tree over the whole vector) and the pick's select, which placement
repair had buffered as a chain of four buffers across the register::

    173.8  173.8 ^ u_fit.vector[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     52.8  414.0 ^ _053588_/Y (AND4x1_ASAP7_75t_L)
     85.7  526.4 v place12050/Y (BUFx2_ASAP7_75t_L)
    106.0  632.4 v place12047/Y (BUFx5_ASAP7_75t_L)
     87.1  719.5 v place12046/Y (BUFx5_ASAP7_75t_L)
    136.6  856.1 v place12045/Y (BUFx5_ASAP7_75t_L)
     15.5 1042.3 ^ _064612_/Y (AOI21x1_ASAP7_75t_L)

Setup repair after the tree works to zero slack, so the loop kept whatever
it had. In H the flow's SDC (constraints/cte_slice_flow.sdc) times the loop
100 ps short of the period; the repair then sized the loop's cells (SLVT on
the tree) and buffered the register's outputs, and the loop reads 112.2 ps
at sign-off's period. The select chain is still there (365 ps), and the
launching and capturing flops sit on clock leaves 76 ps apart (405.2 and
328.9 ps of insertion), which the loop pays.

Unchecked here: timing with global-route parasitics, hold at FF, and
detailed routing (started on H afterwards).
