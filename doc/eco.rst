Change order: the bordering fit rule
====================================

The change order adds a second rule to the slice's fit unit. Under CTRL bit
0 (``FIT_RULE``) a WRITE is placed at the lowest-index free candidate that
borders an occupied sector, and at the lowest-index free candidate when none
borders, which limits fragmentation. The bit resets to the base rule. The
rule, its reset and the timing of a change are given in the specification
(Mammoth-CTE specification, Fit rule and border flags).

The change came after netlist freeze, so it is made as a functional ECO.
There are two revisions of the design:

* the base revision, the frozen RTL as ``make`` builds it, with CTRL bit 0
  reserved;
* the ECO revision, the base revision with the change order. Its slice is
  the routed base slice with the change made in the database, and its top
  is the routed base top with eight copies of that slice.

The RTL and the flow stay frozen. The change order is a patch,
``eco/change_order.patch``, which make applies to a copy of ``rtl/`` and
``tb/``.

What the change order changes
-----------------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/cte_fit_pick.sv``
     - the bordering rule, selected by a new input ``fit_rule``
   * - ``rtl/cte_fit.sv``, ``rtl/cte_slice.sv``
     - ``cfg_fit_rule`` from the ring unit to the pick
   * - ``rtl/cte_slice_ring.sv``
     - ``ctrl_fit_rule`` on ``ring_clk`` (CTRL bit 0, reset by
       ``ring_rst_n``), its core copy ``cfg_fit_rule`` loaded through the
       CTRL toggle synchronizer, and bit 0 of a CTRL read
   * - ``tb/cte_ref_model.sv``
     - both rules, the rule in force per slice, and while a change crosses
       into a slice, the other rule's placement as an alternative
   * - ``tb/cte_scoreboard.sv``
     - accepts a write under either rule while a change crosses, follows
       the slice's choice in the model, and fails a slice that goes back to
       the old rule after a write has taken the new one
   * - ``tb/mammoth_cte_tb.sv``, ``tb/run_bench.sh``
     - the run ``fit_rule``, and CTRL bit 0 in every CTRL check

Synthesized alone (``make eco-count``), the pick grows from 4 to 15 cells
and the ring unit from 846 to 850 cells, two of them the new flip-flops.

Building the ECO revision
-------------------------

``make`` builds the ECO revision after the base, and ``make signoff`` signs
it off with the base. The targets are in ``eco/eco.mk``. ``ECO_BUILD``
(default ``build/eco``) holds everything, and ``ECO_HANDOFF`` (default
``build/handoff/eco``) the hand-off views.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-src``
     - copies ``rtl/`` and ``tb/`` to ``$(ECO_BUILD)/src`` and applies the
       patch, and writes the design descriptions for that copy
   * - ``eco-bench``
     - every bench run on the patched copy, ``fit_rule`` among them
   * - ``eco-count``
     - the cells of the pick and the ring unit in both revisions
   * - ``eco-synth``
     - synthesis of the patched RTL, the netlist that equivalence proves
       the ECO layout against
   * - ``eco-slice``
     - the ECO stage on the routed base slice, then the final report and GDS
   * - ``eco-views``
     - the ECO slice's LEF and Liberty, one session a corner
   * - ``eco-top``
     - the base top's results with its GDS merged again on the ECO slice
   * - ``eco-handoff``
     - views of both levels in ``$(ECO_HANDOFF)``
   * - ``eco-signoff``
     - ``signoff run`` on ``signoff/cte_slice_eco.toml`` and then
       ``signoff/mammoth_cte_eco.toml``

``ECO_BASE_SLICE`` and ``ECO_BASE_TOP`` name the routed bases (default the
flow's results). When they are given as they stand, set
``ECO_BASE_SLICE_DONE`` and ``ECO_BASE_TOP_DONE`` empty, so that make does
not rebuild the base flow first.

The ECO stage
-------------

``eco/slice_eco.tcl`` runs in OpenROAD through the ORFS ``run`` target, on
a copy of the base slice's ``6_final.odb`` in the ECO variant's results. It
finds everything by query and writes ``6_1_fill.odb``, from which ORFS
writes the final database, netlist, SPEF and GDS as usual.

Synthesis flattens the slice, so the pick has no boundary in the netlist.
ABC merged it into the vector register's input muxes. The old cone reads
the free flags of candidates 0 and 1 at their roots and that of candidate 2
as two halves, and the border flags survive only as partial OR trees of
three or four nets per candidate, which end at the ``border`` output and not
in the loop. ``eco/fit_cut.py`` therefore simulates the netlist from the
named fit-loop registers (``u_fit.vector``, ``s4_windows``,
``s4_old_window``) on random sets and on patterns with one overlap or
border term alone, and compares every net with the flags computed from the
same values. For each of candidates 0 to 2 it collects the overlap tree,
which holds the nets fed only by the vector, the old window and the
candidate's own window that imply its overlap (or whose complement does).
It returns:

* the cuts, the nets of that tree that also feed logic outside it, taken at
  the head of a buffer chain and left out when another cut lies ahead;
* for each candidate, nets ahead of the cuts whose OR gives its overlap
  (the complement of free) and its border flag.

Candidate 3 needs no cut. The pick falls to it when no lower candidate is
eligible, so only found reads its free flag, and found is the same under
both rules.

The stage then makes these changes.

#. Every load of a cut moves to a new gate that makes the candidate look
   taken when the bordering rule applies (the bit is set and some free
   candidate borders) and the candidate is free but does not border. The
   old pick cone then picks the lowest eligible candidate. Its found output
   is unchanged, because found is set exactly when some candidate is free
   under either rule. Each cut keeps one load, its own gate, so no old cell
   is left dead. The rule logic after the border ORs is three levels in
   SLVT: two AO22 gates for the bordering candidates in pairs, an OAI21
   and an OA21 with the rule bit, and an OA31 or AO31 at each cut.
#. ``u_ring.ctrl_fit_rule`` is added on the clock leaf of
   ``u_ring.ctrl_count_en`` and ``u_ring.cfg_fit_rule`` on that of
   ``u_ring.cfg_count_en``. Each joins its neighbour's scan chain just
   ahead of it, so the ring_clk chain and one core_clk chain grow by one
   flop. A write is recognised from the toggle that it flips
   (``ctrl_toggle`` on the ring side, ``ctrl_seen`` against its
   synchronized input on the core side), which is the write strobe outside
   reset.
#. Bit 0 of a CTRL read is ORed into the ring node's data word from the
   node's frame registers and ``ctrl_fit_rule``. It is gated by
   ``out_valid`` or the word's done bit, as in the node's RTL, where a
   header with done clear is rewritten ahead of a read. No read frame meets
   such a header, but equivalence compares next states in every state.
#. The new cells are put at the mean place of what they connect to, every
   other cell is locked, and ``detailed_placement`` legalises them alone.
   The stage counts the base cells whose place changed.
#. The wires of every net that a new cell touches are removed, global
   routing runs incrementally and detailed routing with the flow's route
   settings, and the fillers go back.

Checks
------

The bench runs on the patched copy (``make eco-bench``). The base runs must
pass there with the bit at its reset value, except that ``ring_reset``
writes ``ffff`` to CTRL and now reads bit 0 back as 1. The run ``fit_rule``
sets the bordering rule in every slice and sends request sequences,
searched with a scratch copy of the model, that give each case on every
slice: a bordering candidate taken over a lower-index free one, several
bordering free candidates, free candidates none of which borders, a
bordering pick whose window or border sector crosses sector 255, and
candidate 3 taken over a free candidate 2 that does not border. It then
changes the rule by a CTRL write while 48 writes stream into a slice, each
to a set of its own on a line that the two rules place apart, once from
the bordering rule to the base rule in two slices and once back. The run
fails unless both rules placed some of the stream. Last come a core reset
(the rule is kept), a ring reset and both resets (the base rule returns),
each followed by writes that the rules place apart, and a FLUSH whose
write-backs must equal the model. The sign-off configurations hold at most
twelve runs, so there ``fit_rule`` runs after ``cache_policy`` in the same
run (``+test=cache_policy,fit_rule``).

``signoff/cte_slice_eco.toml`` and ``signoff/mammoth_cte_eco.toml`` are the
base configurations with the ECO revision's files (``-D eco=...`` names
another ECO build) and these additions:

* ``[frozen]`` against the routed base: clock tree, placement, pins, pin
  order and outline at the slice, with the two new flops excepted as new
  clock sinks, and the whole netlist as well at the top (at the slice
  ``-D base=...`` names the base, which ``make eco-signoff`` sets to
  ``ECO_BASE_SLICE``);
* goals at the slice: at most 1% of the placed cells moved
  (``eco_moved_pct``), no cell removed, and at most 62 cells added;
* ``u_ring.ctrl_fit_rule`` among the held words of the qualified crossing;
* ``files.synth`` from ``eco-synth``, so that ``equiv`` proves the ECO
  layout against the patched RTL.

Synthesis leaves a few registers under generated names. ``memory_dff``
merges the address register of a small array read (``u_cmd_queue.head``
into the read of ``entries``, and ``u_displace.ift_index`` into the
in-flight table's) into the read port, and ``memory_map`` builds it again
as a register of its own (``$\entries$rdreg[0]``), which ``write_verilog``
numbers. The original stays for its other loads, so each bit is there
twice (``_101071_`` to ``_101076_`` in the base synthesis). ``equiv``
pairs these copies with no setting, so the configuration has no
``[[retimed]]`` entry for them.

signoff does not trace scan chains, so the project's scan-shift check runs
on the ECO slice's netlist too (``make scan-shift
SCAN_SLICE_NETLIST=$(ECO_BUILD)/flow/results/asap7/cte_slice/eco/6_final.v``).

Trial at global route (slice_eco_t1)
------------------------------------

The stage ran on a copy of the base slice at global route (the
``5_1_grt.odb`` of the slice now being routed, on the current RTL), with
``ECO_SKIP_DETAILED_ROUTE=1``, which leaves the changed nets with global
routes only. ``fit_cut.py`` found five cuts: the overlap roots of
candidates 0 and 1, a free root of candidate 1, and the two halves of
candidate 2's free flag. Each border flag is an OR of three or four nets.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added
     - 48, two of them flip-flops (54 with the first form of the rule
       logic)
   * - base cells moved
     - 0 of 62,812
   * - nets rerouted
     - 95
   * - ``placement``, ``structure``, ``crossings``, ``frozen``, ``goals``
     - pass, against the copy at global route as ``-D base`` (cells added
       48, removed 0, resized 0, moved 0, ``eco_moved_pct`` = 0; the two
       new flops are the only clock-tree changes)
   * - ``equiv`` against the patched RTL's synthesis
     - passes: 7,057 registers, 256 outputs and 704 macro inputs proved
       (229 s, both forms of the rule logic)
   * - ``gatesim``
     - fails, 23 of 24: ``busy_gating`` fails on the layout's netlist from
       all four starts (1,907 errors from seed 1, every slice issuing
       commands that no request expects at cycle 73,544, after the runs of
       both resets) and passes on the patched RTL's synthesis. The base
       copy at global route fails the same run with the same first errors
       against the base synthesis, which passes it, so the miss lies in the
       base layout and not in the change order
   * - scan shift
     - passes, a 256-bit pattern through chains of 1,736, 1,735, 1,735,
       1,735 and 116 flops (the two new flops in chain 0 and in the
       ring_clk chain)
   * - fit loop at SS
     - -247.3 ps against 194.0 ps on the base (-375.2 ps with the first
       form), reserve 100 ps
   * - worst setup slack at SS
     - -371.8 ps against -9.9 ps on the base, TNS -517,218 ps against
       -79 ps

The fit loop and the slack were read by ``scripts/fit_loop.tcl`` and the
same OpenSTA setup (SS, functional SDC, propagated clocks, placement
parasitics) on the base copy and on the ECO copy. The fit loop and the
border counter path below neither start nor end at a macro. The worst slack
and TNS also cover paths through the SRAM macros, whose kit views model the
typical condition only, so at SS they are estimates. The worst loop path of
the ECO runs from ``u_fit.vector[157]`` through candidate 1's border tree,
whose last OR (``_091941_``) switches at 1,005 ps, and then through the
rule logic to the cut at 1,216 ps::

   1004.9 v _091941_/Y (OR4x1_ASAP7_75t_SL)
   1067.2 v eco_fit_border1/Y (OR3x2_ASAP7_75t_SL)
   1105.4 v eco_fit_bordering_low/Y (AO22x2_ASAP7_75t_SL)
   1152.5 ^ eco_fit_base_rule/Y (OAI21x1_ASAP7_75t_SL)
   1216.4 ^ eco_fit_cut4/Y (OA31x2_ASAP7_75t_SL)

On the base the same cut net (``_052880_``) switches at 779 ps, and the
loop from there on is unchanged. The border tree alone thus comes 226 ps
later than the free flag, more than the loop's 194 ps of slack, before any
gate of the rule. The specification's reserve counts on the change adding
about 80 ps. That holds for a pick whose border flags are as fast as its
free flags, but the base rule reads the border flags only for the
``border`` output, so synthesis and repair built their trees (nine cells
from the register, x1 AND, AO and OR gates) for that output's slack and not
for the loop's.

The loop is not the only path that the later pick lengthens. The border
counter of the status unit counts ``issue_write && fit_border`` in the
cycle of the pick, so the path from the fit-loop registers through the
pick and ``borders[pick]`` to ``u_status.border_count`` has 45.0 ps of
slack on the base and -357.6 ps on the ECO copy.

Swapping cells to SLVT keeps their footprint, so it was tried on the ECO
copy as a measurement, with parasitics estimated again after each round.
After 474 swaps on the failing loop paths the loop reads -106.7 ps, and
every cell on its worst paths is then SLVT. With 2,579 swaps on all failing
paths the counter path still reads -288.2 ps. An ECO on this netlist
therefore meets neither the reserve nor the clock, and the stage makes no
swaps.

An earlier trial on slice_route_r5 moved the loads of free-flag roots in
place of cuts. There the old cone read the buffered halves of candidate
2's free flag beside the root, and those reads kept the base rule. ``equiv`` could not judge it because that
slice failed against a fresh synthesis of its own RTL too. On the current
slice the duplicated registers pair (see Checks), so that failure had
another cause, which was not looked into.

On the current slice (slice_eco_r4)
-----------------------------------

The stage ran on slice_route_r14, the slice of record, with ``make
eco-slice`` at four threads (runs/slice_eco_r4.rst). It added 46 cells,
two of them flip-flops, moved none of the 62,883 placed cells and rerouted
94 nets. The detailed route went from 561 violations to none in seven
iterations (45 minutes, 24.7 GB at its peak). ``fit_cut.py`` found five
cuts on this netlist: two free nets of candidate 0, the overlap root of
candidate 1 and two free nets of candidate 2.

Sizing after routing is now left out unless ``ECO_SIZING=1`` is given. On
slice_eco_t4 it gained about 0.5 ps an iteration after an hour, and the
route that follows it takes as long as the stage's own. When it runs,
``ECO_SETUP_MAX_ITER`` (60 by default) bounds its setup repair.

The fit loop reads -355.5 ps against the 100 ps reserve
(``scripts/fit_loop.tcl`` on the final database and SPEF), against
-832.6 ps on slice_route_r10. Its worst path again runs through a border
tree of the base, from ``u_fit.vector[254]`` through x1 OR4 gates to
``eco_fit_border0`` at 1,141 ps, then through the rule logic to the cut at
1,300 ps and through the pick's own fanout to ``u_fit.vector[133]`` at
1,833 ps. The cause is the one found on slice_route_r10, so this is a
fourth attempt on the same limit, and the ECO revision goes on from this
database with the miss listed.

Open items
----------

* The ECO revision is not signed off. On the routed base slice
  (slice_eco_r1) the stage made the trial's edit (48 cells, none moved),
  and ``equiv``, ``frozen``, ``structure`` and ``crossings`` pass on its
  database before detailed routing. Its incremental global route took the
  wires of 294 nets that the change does not touch, however, and the
  detailed route started from 8,614 violations over the whole slice. It was
  ended in its thirteenth iteration at 1,039, so there is no routed ECO
  slice yet. The changed nets had overflowed a few gcells near the new
  cells, and without ``-allow_congestion`` the global router rips up every
  net with a wire in such a gcell. The stage now ends its incremental global
  route with ``-allow_congestion`` and fails if any net outside the changed
  and pin-access nets is left without wires; on the same base only those 97
  nets were. The route then went from 1,123 violations to 4 in 25
  iterations, all four at u_tag1's pins where the base has its own
  markers (slice_eco_r2). A route that stops on pins
  without an access point (DRT-1231) is run again with their nets.
* The ECO revision misses the reserve and the clock (see the trial at
  global route). Before an ECO can close, the base has to leave room for it
  on both paths: border trees built for the loop (for example by a flow
  constraint that times the paths from the fit-loop registers through the
  border flags with the loop's budget less the rule logic) and room on the
  path into ``u_status.border_count``, which has 45.0 ps. Either needs the
  base routed again. Routed on slice_route_r10 (slice_eco_r3) the loop
  reads -832.6 ps. Sizing after routing, now a step of the stage
  (flow/timing_eco.tcl with the registers and clock gates kept), was
  tried on that result and reached -525.5 ps after 130 repair iterations,
  gaining about 0.5 ps an iteration, when it was stopped
  (runs/slice_eco_t4.rst). Three attempts thus stand: the cut with SLVT
  swaps as a measurement (-106.7 ps on the loop, -288.2 ps on the counter
  path, at global route), the routed cut (-832.6 ps) and sizing after
  routing (-525.5 ps before its route). The cause is the base's border
  trees, which no change of the ECO's own cells can reach. The stage on
  slice_route_r14 (slice_eco_r4), a fourth attempt, reads -355.5 ps on
  the loop and -469.9 ps of setup at SS. Its sign-off run ends SIGNOFF
  OPEN with 27 checks passed, frozen, goals, equiv, lvs and drc among
  them, and slack and electrical open (runs/slice_eco_r4.rst). The ECO
  revision goes on from that database with both misses listed. The top
  with eight such slices, on a database of its own (eco/top_db.tcl reads
  the base top's final DEF anew with the ECO slice's abstract), ends
  SIGNOFF OPEN with 29 checks passed and levels open with the slice.
  Those slices were made on the base slice before its hold stage, which
  ``make`` now runs ahead of the change order.
* Two ring inputs, ``ring_in_data[0]`` and ``ring_in_valid``, reach the
  new CTRL read logic with no buffer, which the electrical check fails.
  The stage should take them after the slice's input buffers.
* ``gatesim`` failed ``busy_gating`` on the layout's netlist because the run
  raised ``scan_en`` for 1 to 24 cycles between bursts, while the
  specification keeps ``scan_en`` static at 0 in functional operation. In
  the layout every flop is an SDFH with SE on ``scan_en``, so each
  ``core_clk`` edge with ``scan_en`` high shifts the scan chains by one
  flop. The synthesized netlist still has DFFHQN flops, and there
  ``scan_en`` only opens the clock gates, so it passed. All 7,055
  registers of slice 0 were compared in both netlists' runs on slice_route_r6 from
  seed 1 at every slice edge from 86,072 to 86,491 ns. Up to the first pulse
  (86,485.8 ns, cycle 73,542) the same 487 registers differ, all of them
  storage without reset that starts from other random values in the two
  builds (in-flight table fields, command queue entries, spare metadata
  data). At the first edge with ``scan_en`` high 5,315 more differ, and each
  of the 6,943 ``core_clk`` flops that follows another in a chain holds its
  predecessor's old QN. Among them ``u_cmd_queue.out_valid`` rises from the
  QN of ``u_cmd_queue.queued[0]`` (net ``_001560_`` at its SI pin), and
  ``u_control.state`` and the queue's head and tail shift the same way, so
  every slice issues commands that no request expects from cycle 73,544. No
  flow script is at fault, since the other registers agree up to the pulse
  and the SE pins of all flops and all 240 clock gates are on ``scan_en``,
  as the flow intends. The run now keeps ``scan_en`` at 0 and still runs its
  eight bursts after idle gaps. With it, ``gatesim`` on slice_route_r6
  passes 24 of 24 items (2,327 s), ``busy_gating`` from all four starts with
  no error, against 23 of 24 and 3,653 errors from seed 1 before. The bench
  (16 of 16) and coverage (3 of 3) pass on the slice too. The ECO trial and
  the base copy at global route have not been run again, so the trial above
  still shows the old result.
* At the top, lock, design and bench pass on the rebased patch (16 of 16
  items, 260 s). The mutation check passed on the RTL before the busy,
  reset and metadata response registers (26 of 30 and 16 of 20, with no
  survivor in the changed RTL) and has not been run on the rebased patch.
  The rest of the top's run waits for the ECO slice's own run.
