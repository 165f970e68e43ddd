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
