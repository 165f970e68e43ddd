mutants_r1: first mutant runs of the top-level bench
=====================================================

``signoff run signoff/mammoth_cte.toml --only lock,design,bench,mutants``
on clean checkouts, 8 to 9 cores.

First try (commit b21fd59)
--------------------------

The mutant check could not start. Its baseline, the RTL as Yosys reads it
with no mutant on, stopped in every run::

    error run: with no mutant on, run test=workload of mammoth_cte_tb does not
    pass on the RTL as Yosys reads it: ... no progress in 3000 cycles:
    116 requests not accepted, 12 commands missing

Verilator warned about the flattened design::

    %Warning-SELRANGE: mutated.v:161067:29: Extracting 256 bits from only 128 bit number
      assign _002570_ = _205303_[$signed(_086451_) +: 256];

Yosys writes a variable part-select on the left-hand side (for example
``assembled[128*half +: 128] = word``) as a shift with a negative signed
base, and Verilator 5.046 returns the operand unshifted for such a select,
where Icarus returns it shifted as the language defines. A four-line test
showed the difference. In the slice, the merge of a buffered hint word into
a write-back, the tag write, the macro enables and the displacement's
blocker registers used that form, so no fill ever completed. We rewrote
those nine places as explicit halves (commit 5e5a26f); the logic is the same,
and the baseline then passed every run.

Second try (commit 5e5a26f)
---------------------------

::

    FAIL  mutants  0 of 2 items passed, 2159 s
      fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
      fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

Port-level tests were added for the survivors: a REJECT at an address with
A[39:36] = 0xF read back through FAIL_ADDR (mutant 15), home windows at
sectors 240 to 254 (mutant 9), and a FLUSH cut short by a core reset
(mutants 96 and 102). Each was run with its mutant on and failed.

Third try (commit eea3625)
--------------------------

The baseline stopped again, this time in the bench: the hazards run's random
search for a wrap MOVE against an outstanding READ found no sequence in its
set on the RTL as Yosys reads it, whose traffic differs in timing. The search
now tries up to eight fresh sets (commit 6038336), and the baseline's
hazards run passes.

Result on commit 6038336::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Nine survivors remain without a port-level test; the README lists them.

Survivors of mutants_r4
-----------------------

mutants_r4 (commit e5c45ad) caught 27 of 30 and 18 of 20 and left five
survivors. The netlist that the check builds shows that each of the three
cache mutants acts in one set only, which is why ``cache_policy``, with five
or six indices per cache, never met them.

======  =======  ===================================================  =====================
mutant  draw     change, as it acts                                   answer
======  =======  ===================================================  =====================
7       all      slice 3, hint cache set 92: an eviction clears the   ``cache_sweep``
                 valid bit of way 0 whatever the victim, and the
                 victim keeps its own
21      all      slice 5, output of the CMD acknowledge synchronizer  no test, see below
                 (ring side) inverted
26      all      top, slice 7's ``keep_open`` term held high, so its  no test, see below
                 root gate never closes
102     control  slice 0, occupancy cache set 6: the valid bits keep  ``cache_sweep``
                 their value through a core reset
108     control  slice 2, hint cache set 38: the LRU bit takes the    ``cache_sweep``
                 inverse of the slice's last fetch way in every
                 cycle, reset included
======  =======  ===================================================  =====================

The new test ``cache_sweep`` runs after ``fill_rate`` in one run
(``+test=fill_rate,cache_sweep``), because the bench holds twelve runs at
most. It makes three groups of 128 lines per slice. Line i has occupancy
index i and hint index {i[5:0], i[6]}, so every group covers every index of
both caches in all eight slices. Each pass sends a whole group, and the
fetches seen at the metadata ports tell which entries came from the cache:

#. X read: hint entries fetched (way 0).
#. Y read: fetched (way 1).
#. X read again: from the cache. Mutant 7 fails here.
#. Z read: fetched, replacing Y.
#. X written: hint entries from the cache, occupancy vectors fetched.
   Mutant 108 fails here, because Z replaced X.
#. Unplanned core reset, then X written again: both entries fetched.
   Mutant 102 fails here.

Each mutant was planted by hand in a copy of the RTL, in the one instance
and set that the check names, and armed by a plusarg of its own. The run
was made on the RTL and on the copy with the sign-off bench's build
(``+verilator+seed+1 +test=fill_rate,cache_sweep +period_ns=1.176``):

==========  ======  ==========================================================
RTL         result  first error
==========  ======  ==========================================================
unchanged   pass    none
mutant 7    fail    slice 3 hint index 92, X read after Y: the entry was
                    fetched, though the cache should still hold it
mutant 102  fail    slice 0 occupancy index 6, X written after the core reset:
                    the entry was taken from the cache, which should not hold it
mutant 108  fail    slice 2 hint index 38, X written after Z replaced Y: the
                    entry was fetched, though the cache should still hold it
==========  ======  ==========================================================

The sweep takes about 26,000 cycles (31 us of simulated time). In the
sign-off bench its run takes 7.7 s, against 2.2 s for ``fill_rate`` alone,
and the twelve runs took 86 s in all.

Mutants 21 and 26 change nothing at a port or in a ring register, so they
have no test.

Mutant 21 reaches only the slice's ``ring_wake`` output. With the
acknowledge inverted, the wake is high whenever no CMD transfer is under way,
so the top keeps slice 5's root gate open while the slice is idle. During a
CMD transfer the wake falls instead. The top's wake synchronizer and the
slice's CMD toggle synchronizer take the toggle at the same ``core_clk``
edges, so the slice registers its FLUSH or clear pulse at the last edge
before the gate closes, and acts on it once the inverted acknowledge has
raised the wake again. A scratch run that probed slice 5 around a FLUSH
written to it while idle showed this:

===========================  ===========  ==============
event                        RTL (ns)     mutant (ns)
===========================  ===========  ==============
CMD toggle flips             918.1        918.1
FLUSH pulse registered       924.9        921.4
slice 5's root gate closed   until 921.4  921.4 to 950.8
FLUSH taken by the slice     926.1        952.0
===========================  ===========  ==============

The six STATUS reads that followed returned the same values at the same
times (0006 five times, then 0000). The specification gives no time within
which a CMD must act, and its STATUS rule (a snapshot at most 12 ``ring_clk``
cycles old while the core clock runs) still holds, so the 26 ns cannot be
told from the ports. CTRL has its own acknowledge and is not affected.

Mutant 26 keeps slice 7's clock running while it is idle. As we read the
RTL, nothing in an idle slice changes state on those edges: the pin
registers sample idle inputs, and the status snapshot answers with the same
status. Only the idle power differs, which the power check judges against
the specification's 15% limit.

Neither reason is a proof. The hand copies of 21 and 26 pass all twelve runs
of the sign-off list.

The mutant check has not been rerun with ``cache_sweep`` in the bench.

Survivors of signoff_r9 and signoff_r10
---------------------------------------

signoff_r9 and signoff_r10 (the top's whole runs on top_route_r14, before
and after its Vt stage, with the same draw) left four survivors besides 21
and 26. In signoff_r10 the check's analysis of reads that no output uses
did not finish (its Yosys process was ended by the kernel for memory, and
the check notes that survivors were not tried for it). The netlist that the check simulates shows how each one
acts:

======  =======  ===================================================  =========
mutant  draw     change, as it acts                                   answer
======  =======  ===================================================  =========
6       all      slice 1, hint tag macro ``u_tag1``: ``ce_in`` held   no test
                 at 1, so the macro reads at every edge
11      all      slice 3, ``cte_control``: the compare of ``state``   no test
                 with ``VL_READ`` in ``macro_request`` takes bit 2
                 as 0, so it also matches ``FL_CHECK``
93      control  slice 4: ``s4_word`` is loaded at every edge, not    no test
                 only when ``s3_valid`` is high
100     control  slice 2, ``cte_slice_md``: when the request          no test
                 register is free and no word is pending,
                 ``md_req_write`` is loaded with 1 where it held
======  =======  ===================================================  =========

None of them changes a port or a ring register, as we read the RTL. On the
same RTL (``rtl/`` of commit 0bc3d2a is the current one, file for file),
function_r1 had the check prove 11, 93 and 100 equivalent and set 6 aside
as reads that no output uses. The check counts a mutant that is still
undecided after about a minute as a survivor, which is the likely reason
for the different verdicts in signoff_r9.

Mutant 6 leaves the tag array unchanged, because ``tag_we[1]`` is raised
only in ``EV_WRITE`` and always together with ``tag_ce[1]``. Only the
macro's output differs, in cycles after an edge at which the RTL does not
read. Three places sample that output, and each does so only in the cycle
after a read that the RTL makes anyway:

* Resolve uses the hint tags while ``s3_valid`` is high, that is after a
  dispatch. A dispatch excludes displacement and a controller macro cycle,
  so it drives both tag macros at the request's index.
* The controller takes the victim's tag word and the write-back key in
  ``EV_CAPTURE``, which it enters from ``EV_READ`` only with ``own`` and
  no write-back busy, the condition of its tag read. ``FL_WRITE`` takes the
  key the same way after the read in ``FL_CHECK``.
* The displacement controller compares the buddy tags in ``TAG_CHECK``,
  which it enters from ``TAG_READ`` only with ``own``, when its read is
  driven.

The registers loaded from these (the s4 stage, ``victim_word``, the
write-back key in ``cte_slice_md`` and ``buddy_way``) load only in those
cycles, so the slice takes the same tag words as the RTL.

Mutant 11 changes ``macro_request`` in ``FL_CHECK`` only. Its one reader is
``control_using = control_own && (macro_request || quiesce)``, and
``quiesce`` is already high in ``FL_CHECK``, so no other signal changes.

Mutant 93 changes ``s4_word`` only in cycles after an edge with
``s3_valid`` low. Its one reader is the hint buffer's merge, enabled by
``issue_write``, which needs ``s4_valid``. ``s4_valid`` is high only after
an edge at which ``s3_valid`` was high, and the RTL loads ``s4_word`` at
that edge too, so every merge takes the same word.

Mutant 100 acts only when ``md_req_valid`` is loaded with 0. Every load
that raises ``md_req_valid`` also loads ``md_req_write`` with its own
value, so the bit differs only while the slice offers no request. Its
readers are ``wb_busy``, which ANDs it with ``md_req_valid``, and the
crossbar's column register, which takes the slice's word only at a
transfer. The interface leaves ``md_req_write`` undefined while valid is
low, at the slice and at the top, so no test may judge it there.

Each mutant was planted by hand in a copy of the RTL, in the one instance
that the check names, and armed by a plusarg of its own. A monitor bound to
``mammoth_cte`` in that copy folded every output of the top into a checksum
at each edge of its clock, and counters in the slice counted the cycles in
which the change acted. The eleven sign-off runs, built and run as
``tb/run_bench.sh`` does, passed with each mutant, and in all 44 runs the
checksums equal those of the same build with no mutant armed. Over the
eleven runs:

======  ==========================================================  =======
mutant  change seen inside the slice                                reached
                                                                    a reader
======  ==========================================================  =======
6       282,078 extra reads, output different from the RTL's in     0
        111,800 cycles
11      ``macro_request`` raised in 21,456 ``FL_CHECK`` cycles      0
93      ``s4_word`` loaded with a new word 2,639 times without      0
        ``s3_valid``
100     ``md_req_write`` different from the RTL's in 438,033        0
        cycles
======  ==========================================================  =======

These reasons rest on reading the RTL and on the runs above. Only
function_r1's verdicts for 11, 93 and 100 come from a proof.
