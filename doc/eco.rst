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
ABC merged it into the vector register's input muxes, and the border
flags, which the base rule never reads, survive only as partial OR trees
(four quarters per candidate). ``eco/fit_cut.py`` therefore simulates the
netlist from the named fit-loop registers (``u_fit.vector``,
``s4_windows``, ``s4_old_window``) on random sets and on patterns with one
overlap or border term alone, and compares every net with the flags
computed from the same values. It returns:

* the roots of the free flags, the nets equal to a free flag or its
  complement whose drivers are not;
* for each candidate, the nets whose OR gives its overlap (the complement of
  free) and its border flag.

The stage then makes these changes.

#. Every load of a free-flag root is moved to a new eligible flag, which is
   the free flag, or under the bordering rule, when some free candidate
   borders, the free and border flags together. The old pick cone then
   picks the lowest eligible candidate. Its found output is unchanged,
   because found is set exactly when some candidate is free under either
   rule. Each root keeps one load, its own eligible gate, so no old cell is
   left dead.
#. ``u_ring.ctrl_fit_rule`` is added on the clock leaf of
   ``u_ring.ctrl_count_en`` and ``u_ring.cfg_fit_rule`` on that of
   ``u_ring.cfg_count_en``. Each joins its neighbour's scan chain just
   ahead of it, so the ring_clk chain and one core_clk chain grow by one
   flop. A write is recognised from the toggle that it flips
   (``ctrl_toggle`` on the ring side, ``ctrl_seen`` against its
   synchronized input on the core side), which is the write strobe outside
   reset.
#. Bit 0 of a CTRL read is ORed into the ring node's data word from the
   node's frame registers and ``ctrl_fit_rule``.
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
bordering free candidates, free candidates none of which borders, and a
bordering pick whose window or border sector crosses sector 255. It then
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
  clock sinks, and the whole netlist as well at the top;
* goals at the slice: at most 1% of the placed cells moved
  (``eco_moved_pct``), no cell removed, and at most 62 cells added;
* ``u_ring.ctrl_fit_rule`` among the held words of the qualified crossing;
* ``files.synth`` from ``eco-synth``, so that ``equiv`` proves the ECO
  layout against the patched RTL.

signoff does not trace scan chains, so the project's scan-shift check runs
on the ECO slice's netlist too (``make scan-shift
SCAN_SLICE_NETLIST=$(ECO_BUILD)/flow/results/asap7/cte_slice/eco/6_final.v``).

Trial on slice_route_r5
-----------------------

We ran the stage on a copy of the slice of record (slice_route_r5, routed
dirty) to shake it out. ``fit_cut.py`` found one root of the overlap flag for
each of candidates 0 to 2 and a second root of the free flag for candidates
1 and 2. Candidate 3's free flag has no net of its own (the old pick needs
it only through found), so its overlap is the OR of two partial nets, and
every border flag is the OR of four quarter trees.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added
     - 39, two of them flip-flops
   * - base cells moved
     - 0 of 60,715 (largest displacement of a new cell 19.4 um)
   * - nets rerouted
     - 85
   * - detailed route
     - stopped after 30 minutes, at 30% of the first pass with 67,878
       violations on the dirty slice; the stage then ran again with
       ``ECO_SKIP_DETAILED_ROUTE=1``, which leaves the changed nets with
       global routes only and is meant for such trials
   * - scan shift
     - passes, chains of 1,667, 1,666, 1,666, 1,666 and 116 flops (one more
       in chain 0 and in the ring_clk chain)
   * - ``placement``, ``structure``, ``crossings``, ``frozen``, ``goals``
     - pass (``eco_moved_pct`` = 0)
   * - ``gatesim``
     - passes, 24 of 24: every bench run, ``fit_rule`` among them, on the
       ECO netlist and on the patched RTL's synthesis, from three random
       starts and from all ones (the frozen RTL with the patch, as the
       slice of record was built from it)
   * - ``equiv``
     - fails, and cannot judge the ECO: the unchanged slice_route_r5
       against a fresh synthesis of its own RTL fails the same way
       (2,722 registers), because synthesis leaves a few duplicate
       registers auto-named (``_101325_`` beside
       ``u_displace.ift_index[1]`` in slice_route_r5), and those find no
       partner between two syntheses

So the ECO netlist was checked by simulation, not by proof. The fit loop
gains about five gates (inverter, AND, OR4, NAND and the
eligible gate) ahead of the old pick cone. Its slack was not measured on
the trial, whose changed nets have no detailed routes.

Open items
----------

* The ECO revision is not signed off. The stage must run on the clean
  slice once it replaces slice_route_r5, with its detailed route, and then
  ``make eco-signoff``.
* ``equiv`` needs the duplicate registers named alike in both syntheses
  before it can prove any ECO against a resynthesized netlist.
* At the top, the function checks of the ECO revision pass (lock, design,
  bench and mutants: 26 of 30 and 16 of 20, with no survivor in the changed
  RTL). The rest of its run waits for the ECO slice's own run.
