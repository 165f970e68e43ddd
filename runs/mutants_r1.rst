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
