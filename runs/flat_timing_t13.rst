flat_timing_t13: flat timing of top_route_t13 with slice_route_r11
==================================================================

``make -f scripts/checks.mk flat-timing`` (scripts/flat_timing.py): the
top's and the slice's final netlists linked, each slice with its own copy
of the slice's SPEF, the top's functional SDC, setup at SS and hold at FF
in sessions of their own (about 15 minutes, 36 GB together). The worst
paths of each clock group were then read in two more sessions of the same
setup with ``report_checks -group_path_count 3``.

::

    FAIL flat_timing: setup WNS -672.5 ps at SS, hold WNS -27.3 ps at FF
    worst setup through a slice boundary: +8.2 ps (u_distributor.broadcast_request[10] into u_slice7's input queue)
    worst hold through a slice boundary: +14.5 ps (u_slice4/u_md.md_req_addr[14] into the crossbar's column_word[148])

=============================  ===================  ===================
paths                          flat_timing_t11      flat_timing_t13
=============================  ===================  ===================
hold through a slice boundary  -60.6 ps             +14.5 ps
setup through a boundary       +14.2 ps             +8.2 ps
worst setup, SS                -694.2 ps            -672.5 ps
worst hold, FF                 -60.6 ps             -27.3 ps
=============================  ===================  ===================

The hold budget at the slice outputs (commit 1ceb619) met hold across the
boundary: the metadata request paths into the crossbar that read
-60.6 ps on top_route_t11 read +14.5 ps and better.

The check still fails, on two kinds of path that the flat setup does not
judge as sign-off does:

- Setup -672.5 ps (ring_clk group): u_slice0/u_ring.status_held[29]
  (core_clk) into u_ring.status_ring[29] (ring_clk), inside a slice. The
  slice's own constraints bound this crossing with a path delay (sign-off
  reads it met by 974.5 ps in the slice's run); the flat run reads only the
  top's SDC, which has none of the slice's crossing exceptions, and so times
  it as a synchronous path between the two clocks.
- Setup -72.4 ps (u_cmd1.cmd_command[47] into the output cmd1_addr[19]) and
  hold -27.3 ps (scan_in[3] into u_cmd0.slice_done_id[3], md1_req_ready,
  req_tag[11]): the top's port budgets are set at the registers' mean clock
  arrival (at_mean_arrival in the SDC), and in the flat netlist that mean
  is taken over the slices' registers too, so the reference moves to a
  slice register at 488 ps, against the top's own tree. The top's own run
  meets these ports (+14.0 ps setup, +8.6 ps hold).

Neither is a fault found in the layout, but the check was not changed to
leave them out: the flat run needs the slice's crossing exceptions for each
placement and the top's own port references before it can pass, and that
is open.
