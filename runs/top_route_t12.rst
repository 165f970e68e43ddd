top_route_t12: clock gates on the register tree and in SLVT
============================================================

The top built again on slice_route_r7's routed views (trial folder
build/t12flow, six threads) with two changes against top_route_t11
(commits 75ad6df and 2f38a16):

- After the tree, ``flow/mammoth_cte/gate_branch.tcl`` moves a clock gate
  that clocks registers only and stands more than 50 ps ahead of its
  clock's register tree root onto that root. In t11 the ring node's gate
  ``_21163_`` hung on the macro tree at 0.36 ns while the output registers
  that its registers feed sat behind the register tree's delay chain at
  0.52 ns, and those paths missed hold by 20 ps.
- The top's register clock gates go from RVT to SLVT at the floorplan
  (48 gates before the split), for the 12.4 ps enable setup miss from
  cmd3_ready.

The first start stopped in the tree stage on EST-0104: the gate was moved
by odb edits, which the parasitics estimator did not see, and the leaf
split's next buffer insertion refused the inconsistent state. The script
now estimates the parasitics again after a move.

Flow results
------------

::

    Register clock gates: 48 set to SLVT.
    Clock gate _21163_ moved from delaynet_3_ring_clk (392.4 ps) to ring_clk_regs (466.4 ps).
    Port skew round 4: mean 985.6 ps, port registers from -10.8 to 49.2 ps, 1 early nets, 351 late pins.
    global route: repair setup +26.7 ps, 540 hold buffers, hold +10.8 ps
    detailed route: 12464 2241 1531 95 6 1 1 0 violations by iteration (1 h 37 min, 12.9 GB)

Sign-off in groups
------------------

``signoff run`` on a copy of signoff/mammoth_cte.toml pointed at this
layout and at slice_route_r7's views, groups timing, layout, logic, power
and ir:

======================  ===============================  ===============================
check                   top_route_t11                    top_route_t12
======================  ===============================  ===============================
setup SS / TT / FF      -12.4 / +121.2 / +174.6 ps       +16.0 / +153.6 / +207.6 ps
hold, func              -17.4 ps SS, ring node           +2.6 SS, +5.8 TT, -6.3 ps FF
hold, shift             -20.3 ps SS, ring node           +4.1 SS, +5.8 TT, -6.3 ps FF
hold endpoints missed   7 to 14 a corner                 3 at FF (u_cmd2 scan shift)
port skew, clock slew   52.7 ps, 41.6 ps (pass)          52.5 ps, 39.5 ps (pass)
electrical, sdc,        pass                             pass
constrained, exceptions
structure, placement,   pass (macros, grid, routing,     pass, with size, crossings,
macros, grid, equiv,    equiv)                           power and ir
routing
======================  ===============================  ===============================

Both changes did what they were made for. Setup is met at every corner,
and the ring node's hold paths are gone from the report. What is left is
hold at FF on three scan shift paths inside u_cmd2
(``cmd_command[20]`` QN into ``cmd_command[57]`` SI, -6.3 ps), between
two split gates of one enable whose branches stand 92 ps apart at FF. The
repair after global routing held them to +10.8 ps, against its 20 ps
margin, and extraction took the rest.

The power group ran with the slices at 0 mW, which is what the top's
configuration gives them until the slice's own run has a power figure, and
read 6.3 mW for the top's cells and 0.28% of drop. A second run of power
and ir, with each slice given slice_route_r7's 35.9 mW (power.macro_mw in a
copy of the configuration), read 293.5 mW in all and 1.24% of drop
(8.69 mV), against the top's 2%. That is the first sign-off figure of the
top's drop with its slices drawing current; our own static analysis of the
floorplan had given 1.20% (top_grid_t1).

Not run
-------

drc, lvs, gatesim and the function groups were not run on this layout,
nor flat timing. The hold ECO (``make top-eco``, with the route stage's
settings and the retry on pins without access) repaired hold on the
extracted SPEF with 8 cells on 16 nets; its detailed route began from
1,380 violations over the whole die, as on top_route_t11, and was stopped
after its first iteration to leave memory to the slice's change order. The
slice views are slice_route_r7's; the top must be built again on the
views of the slice of record.
