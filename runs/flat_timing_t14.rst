flat_timing_t14: flat timing with the top's port references and the slice's crossings
=====================================================================================

scripts/flat_timing.py now writes an SDC of its own for each flat session
(flat_SS.sdc, flat_FF.sdc beside its logs), so that the flat run judges
the two kinds of path that flat_timing_t13 read without their
constraints:

- The top's port budgets, which the top's SDC sets against the register
  nearest the mean clock arrival (at_mean_arrival), are set against the
  register that the top's own session chooses. A first session a corner
  reads the top's database, its SPEF and the slice's Liberty view and
  reports its choice; the flat SDC names that register.
- The slice's core_clk to ring_clk crossings, which the slice's SDC bounds
  by a path delay of 1,176 ps without a hold check, get the same bound in
  the flat session on each placement's ring_clk registers only. The
  script reads the exceptions from the slice's SDC and stops on any
  exception that is not such a bound between two clocks.

Run on top_route_t13 with slice_route_r12 (``make -f scripts/checks.mk
flat-timing``, 27 minutes, the two flat sessions side by side)::

    FAIL flat_timing: setup WNS -16.5 ps at SS, hold WNS 4.7 ps at FF

That run took the reference registers from an sta session on the top's
netlist, which counted the slices' clock pins as sinks
(u_input.head_request[43] at SS, u_crossbar.gen_column[3].u_node.
east_req_word[198] at FF). The committed script reads the top's database
instead, in which the slices are blocks and no sinks, and then chooses the
same registers as the top's sign-off run (u_cmd3.slice_done_id[4] at SS,
east_req_word[209] at FF, checked against the run's sta.tsv with
``--references-only``). The whole check was not run again on that version.

=============================  ===================  ===================
paths                          flat_timing_t13      flat_timing_t14
=============================  ===================  ===================
worst setup, SS                -672.5 ps            -16.5 ps
total negative setup, SS       -386,453.6 ps        -372.8 ps
worst hold, FF                 -27.3 ps             +4.7 ps
setup through a boundary       +8.2 ps             +8.2 ps
hold through a boundary        +14.5 ps             +14.5 ps
=============================  ===================  ===================

flat_timing_t13 read slice_route_r11; flat_timing_t14 reads
slice_route_r12. Hold now passes. The setup miss was not read path by
path (that version of the script listed only paths through a slice
boundary, and the committed one lists the worst endpoints anywhere): its
total, -372.8 ps, is close to eight times slice_route_r12's own -45.9 ps
(-367.2 ps), which points to the slice's own misses in each placement,
read 2.7 ps worse in the flat run than in the slice's run.
