coverage_r1: line and branch coverage of both levels, and tests for the surviving mutants
==========================================================================================

``signoff run signoff/mammoth_cte.toml --only lock,design,bench,coverage``
and the same with ``signoff/cte_slice.toml``, each into its own output
folder, with ``-j 4``.

Figures
-------

The slice level runs the top-level bench and judges the eight slice
instances as one module, but its design description lists only the
``workload`` run. Before this change that run carried hit READs alone, so
writes, displacement, FLUSH, the ring registers and resets were never seen at
that level.

=========  =================  ============  ===============  ============
level      bench              lines         branches         commit
=========  =================  ============  ===============  ============
top        before             99.721 %      97.603 %         4b8d57e
top        after              99.721 %      97.611 %         d46bf3d
slice      before             59.743 %      54.947 %         4b8d57e
slice      after              99.417 %      96.436 %         d46bf3d
=========  =================  ============  ===============  ============

The bar is 90% at both levels. Commit 2aa4406, which came between the two
measurements, changed how the resolve stage selects the hint nibble in
cte_slice; it adds one line and two branches to the count of either level.

What changed in the bench
-------------------------

The workload run now ends with a short pass over the slice's units, after
its measured windows (the figures of the load and idle windows are printed
before it and do not move). Every slice gets writes that fill and evict both
ways of one cache index, lines that grow over their neighbours' home sectors
(fit at later candidates and displacement), hit READs behind a command port
held not ready, a FLUSH of all slices while idle, and a core reset after
which firmware puts three sets back to their initial state. Slice 1 also gets
a nearly full set that ends in REJECT, followed by every register on the
ring, COUNT_EN off and on, and a clear. All of it is checked by the
scoreboard, the port models and the ring master. The run grew from 9,718 to
about 34,400 cycles.

The gaps run starts with READ misses from every slice on metadata port 1
while the port takes one word in ten. A slice with two or more commands still
due must get one of every 24 word requests at the port (its fair share is
one in eight, from the specification, section Top: each source gets its
share). The worst wait seen is 14 word requests.

The core reset run sweeps its reset over the CTRL crossing at every second
offset instead of every offset, which pays for the additions. The sign-off
command reported 27.9 s of RTL simulation before and 23.5 s after, on a
shared machine whose load varied; ``tb/run_bench.sh`` on one machine state
gave 34.9 s before and 35.5 s after for the eight runs.

What remains uncovered
----------------------

At the top, 3 lines and 14 branches:

* ``cte_control.sv:299`` and ``cte_displace.sv:462``, the default arms of the
  two state machines. No input reaches the unused state codes.
* ``cte_status.sv:26``, FAIL_COUNT saturating at 16'hFFFF. That takes 65,535
  REJECTs.
* ``cte_control.sv:289``, a dirty way at scan position 511 (hint cache, set
  127, way 1) when FLUSH reaches it, and ``cte_control.sv:294`` (else), FLUSH
  waiting for the metadata ports after its last write-back.
* ``cte_control.sv:204, 262, 273, 278`` (else), a vector load, eviction or
  FLUSH step that finds the macros taken in that cycle.
* ``cte_displace.sv:389, 395, 436, 443, 456``: a candidate with no blockers
  that still reaches the build step, and a MOVE, WRITE or REJECT that finds
  the command queue full.

The slice level misses the same items and, from the workload run alone, a
few more: the eviction of the way that the vector register holds
(``cte_control.sv:330``), a MOVE that waits for an outstanding READ
(``cte_displace.sv:430``) and an old window at candidate 3
(``cte_fit_mask.sv:44``). The other
runs reach them at the top.

No ``[[coverage.exclude]]`` entry was added, since both levels pass without
one.

Surviving mutants
-----------------

Each survivor of runs/mutants_r1.rst was rebuilt by hand as an edit of a copy
of the RTL that acts only in the instance named by the mutant, and all eight
runs were made against it. The hand copy of mutant 7 invalidates way 0
whatever the victim, and the hazards run catches it too, which the sign-off
draw did not; the tool's mutant may touch only one of the two valid bits.

======  ==========================================  ============================================
mutant  change                                      result
======  ==========================================  ============================================
7       hint cache invalidates way 0 on eviction     caught by workload: a READ after the third
                                                    set's eviction of way 1 reads its line with
                                                    the old length (10+1 for 10+2)
98      vector-match of the controller inverted      caught by workload: the FLUSH compare finds
                                                    a vector that lost its last writes
100     command queue's free flag ignores an empty   caught by workload: with the port held not
        output register                             ready, the queue overruns and a command
                                                    leaves out of order
101     occupancy valid bits kept over core reset    caught by workload: a write-back of a vector
                                                    not fetched since the reset
17      arbiter of column 1, lane 1 never in a       caught by gaps: slice 5 with 7 commands due
        column slot                                 gets none of 25 word requests at md1
21      acknowledge synchronizer of CMD inverted     not caught, see below
26      root gate of slice 7 held open               not caught, see below
107     LRU bits of the hint cache reset to 1        not caught, see below
111     replay stop also blocks the input queue      not caught, see below
======  ==========================================  ============================================

Mutant 26 keeps a clock running, which changes power and nothing at the
ports. Mutant 21 reaches only ``ring_wake``, a slice output that the top
synchronizes into the root gate. It holds slice 5's gate open while idle and
drops the wake during a CMD transfer, but the core side takes the toggle
before the gate closes, and the FLUSH and clear still act within the
specification's 16 ring cycles. Mutant 107 changes a value that is never
read: a way is chosen by LRU only when both ways are valid, and the second
fill since a reset writes the LRU bit. These three need a power check or a
proof, not a test at the ports.

Mutant 111 delays a hit by one cycle when the replay head misses again. Only
the 9-cycle latency limit can show it, and the design itself breaks that
limit in the same situation (next section).

Hits behind a miss above 9 cycles
---------------------------------

The new run ``replay_latency`` (``tb/run_bench.sh replay_latency``) sends hit
READs to other pages of one slice every two cycles while one or two WRITEs
that miss both of their entries are filled and replayed. It fails on the
design::

    NOTE 2828.868 ns 1 WRITE misses ahead: worst hit latency 16 cycles
    NOTE 6160.476 ns 2 WRITE misses ahead: worst hit latency 18 cycles
    ERROR 921.396 ns cycle 783: slice 0 hit READ took 16 cycles from the request
      transfer to cmd0_valid, limit 9: request #92 READ ... accepted at cycle 767
    ERROR 997.836 ns cycle 848: slice 0 hit READ took 10 cycles from the request
      transfer to cmd0_valid, limit 9: request #102 READ ... accepted at cycle 838
    BENCH FAIL: 105 errors in test replay_latency

The specification (section Misses and the replay queue) says hits to other
pages keep their 9-cycle latency while a page misses, and its section
Pipeline and refetch says that a lookup that loses its macros or its turn to
the replay head goes first in the next cycle. Two cases were traced inside
slice 0:

* 10 cycles: the hit loses its macros to the last fill write of the miss, and
  in the next cycle the replay head is dispatched ahead of it, so it waits
  twice.
* 16 cycles: the hit is dispatched just behind the replayed WRITE, which is
  squashed for a vector load; the hit is refetched and then waits for the
  vector load's macro cycles.

The existing latency run spaces its hits four cycles apart and does not meet
either case. The RTL is unchanged. ``replay_latency`` is listed in
``tb/run_bench.sh`` but not in the design description's runs, so the
sign-off bench and the mutant baseline still pass; it joins them once the
design meets the limit. Until then the README's "9 behind a miss" holds only
for the latency run's spacing.

Mutant run
----------

``signoff run signoff/mammoth_cte.toml --only lock,design,bench,mutants -j 4``
was started on commit d46bf3d and stopped after its baseline bench had
passed (12 of 12 items), before any mutant had been judged. The bars of the
new bench are therefore not measured; the results above come from the hand
copies only.

Mutant run on the new bench
---------------------------

CI's top_function step, run in a clean checkout of commit b601eee
(``signoff run signoff/mammoth_cte.toml --only lock,design,bench,mutants``),
caught 26 of 30 and 17 of 20 and still lists 7, 17, 21 and 26 over all
modules and 101, 107 and 111 in control logic as survivors. The hand-made
copies above for 7, 17 and 101 were therefore not the command's own
mutants, and those three still need a better test.
