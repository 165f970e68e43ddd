flat_timing_r14: flat timing of top_route_t13 with slice_route_r13
==================================================================

``make -f scripts/checks.mk flat-timing FLAT_ARGS=--serial``
(scripts/flat_timing.py as committed with this record: the reference
sessions on the top's database, the flat SDC with the top's port
references and the slice's crossing bounds on each placement, and the two
flat sessions one after the other, about 20 GB each, since the top's
whole run and a clean-checkout make shared the machine). The top is
top_route_t13 with slice_route_r13's netlist and SPEF in each of the
eight placements; the slice's Liberty views are slice_route_r13's.

Reference registers, as the top's sign-off run chose them::

    SS port reference for core_clk: u_cmd3.slice_done_id[4]$_DFFE_PP_/CLK (the top's own choice)
    SS port reference for ring_clk: u_ring.scratch[1]$_SDFFE_PN0P_/CLK (the top's own choice)
    FF port reference for core_clk: u_crossbar.gen_column[3].u_node.east_req_word[209]$_DFFE_PP_/CLK (the top's own choice)
    FF port reference for ring_clk: u_ring.scratch[1]$_SDFFE_PN0P_/CLK (the top's own choice)

Result (71 minutes)::

    PASS flat_timing: setup WNS 0.8 ps at SS, hold WNS 3.8 ps at FF, 8 placements of the block with their parasitics, the top's port references and the block's crossings on each placement

Worst endpoints (slack in ps)::

    SS setup   0.8  u_slice4/_101065_/QN -> u_slice4/s4_old_window[21]$_DFFE_PP_/D
    SS setup   1.0  u_slice4/s3_req[10]$_DFFE_PP_/QN -> u_slice4/s4_old_window[98]$_DFFE_PP_/D
    FF hold    3.8  u_slice2/u_displace.vector_load_data[153]$_DFFE_PP_/QN -> u_slice2/u_fit.vector[153]$_DFFE_PP_/D
    setup through a slice boundary: +7.9 ps (u_distributor.broadcast_request[10] into u_slice7's input queue)
    hold through a slice boundary: +14.3 ps (u_slice4/u_md.md_req_addr[14] into the crossbar's column_word[148])

=============================  ===================  ===================
paths                          flat_timing_t14      flat_timing_r14
                               (slice_route_r12)    (slice_route_r13)
=============================  ===================  ===================
worst setup, SS                -16.5 ps             +0.8 ps
total negative setup, SS       -372.8 ps            0
worst hold, FF                 +4.7 ps              +3.8 ps
setup through a boundary       +8.2 ps              +7.9 ps
hold through a boundary        +14.5 ps             +14.3 ps
result                         FAIL                 PASS
=============================  ===================  ===================

The worst setup and hold endpoints lie inside the slices and read within
a picosecond of the slice's own sign-off run (+1.0 ps at s4_old_window[98],
+3.8 ps at u_fit.vector[153]); s4_old_window[21] reads 0.8 ps flat.

The pending row flat_timing is removed. The margins are thin: +0.8 ps of
setup and +3.8 ps of hold inside the slices, the same endpoints that bind
the slice's own run.
