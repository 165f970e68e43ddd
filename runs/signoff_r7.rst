signoff_r7: the top's whole run on top_route_t13 with slice_route_r13, SIGNOFF PASS
===================================================================================

``signoff run signoff/mammoth_cte.toml -j 6 --record`` with ``signoff``
1.6d on top_route_t13 (flow of commit 3b51c5f) with slice_route_r13's
GDS merged into it (ORFS ``do-gds``) and slice_route_r13's Liberty views
and LEF, right after the slice's whole run (signoff_r6) had passed, and
with the pending row mammoth_cte:levels removed. It is the top's first
whole run that memory allowed (lvs now needs 9.2 GB, top_lvs_r1). It wrote
its figures to runs/signoff.csv. Verdict::

    SIGNOFF PASS mammoth_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============================================
check                  result
=====================  ==============================================
lock, design, size     pass
bench                  16 of 16 (hit throughput 1,000 per 1,000 cycles)
coverage               3 of 3
mutants                2 of 2: 93.3% of 30 and 100% of 20 caught
gatesim                24 of 24 (2,011 s)
structure, crossings,  pass
equiv, rtl
placement, macros,     pass (die 653.53 x 397.28 um, 259,634 um2)
grid
power, ir              293.3 mW (287.0 mW in the slices), drop 1.24%
drc                    3 of 3 (5,407 s at -j 6)
routing, lvs           6 of 6, 7 of 7
slack                  30 of 30: setup +14.0 / +127.2 / +185.0 ps and
                       hold +16.2 / +13.1 / +8.6 ps at SS / TT / FF,
                       in both modes
clocks                 port skew 48.6 ps, clock slew 42.7 ps
electrical, corners,   pass
parasitics, sdc,
constrained,
exceptions, goals
levels                 1 of 1: the slice's run (signoff_r6) passed on
                       this GDS and RTL
=====================  ==============================================

The run took 90 minutes, most of it drc (528 windows) and the mutants
(3,817 s), beside a flat timing run and a make of the release checkout.
frozen, antenna, rebuilt and faults are not applicable to the top's
configuration, and record was not compared because the run wrote the
figures (``--record``).

With signoff_r6, both levels of the base revision end SIGNOFF PASS.
