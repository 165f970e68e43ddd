slice_vt_eco_t2: clock gates in the Vt-swap ECO on slice_route_r7
=================================================================

The first trial of the Vt-swap stage (slice_vt_eco_t1) left SS setup at
-23.6 ps on 44 endpoints of the slice_route_r7 layout. Six of them were the
enables of ``_101050_`` and its split copies, all ICGx1 gates in RVT. The
stage never swapped a clock gate, and it counted only the cells of the data
path, while the enable's own setup time is a large part of these paths. In
the kit's SS tables an RVT ICGx1 asks 52 to 68 ps of ENA setup at the slews
seen here (91 to 95 ps on the slow enables of ``_101058_``), LVT about a
quarter less and SLVT about a tenth less again.

Change
------

``flow/vt_eco.tcl`` now treats a clock gate (ICG cell) at the end of a
failing path as a candidate of that path. Its expected gain is a share of
the setup time that the path end reports, a quarter from R to L and a tenth
from L to SL. The shares were measured once in the kit's SS tables. On
``_101054__split7`` the swap to L took the ENA setup from 54.9 to 42.2 ps.
The gate is counted first, and the data cells of the path are added until
the gain covers what is missing, as before.

A faster gate also moves the clock of its registers earlier (7.2 to 7.8 ps
at SS on the five gates that were probed). After each round the stage
therefore walks from every swapped gate through the clock buffers below it
to the data pins of its registers and macros. The gate goes back to the
master it had before the round, and is held, if one of these pins falls
under the 8 ps hold floor and under its slack from before the swap, or if
a hold path launched by one of its registers newly falls under the floor.
The slew and capacitance check covers the gates like any other swapped
cell. The log gains three messages: FLW-0216 (failing endpoints at clock
gate enables and gates swapped, every round), FLW-0217 (gate swaps undone
for hold) and FLW-0218 (gates swapped, by flavour).

Run
---

ORFS ``run`` target on a copy of the unswapped r7 layout (work folder
build/h_vt2, three threads, about 20 minutes). It ran twice in full, the
second time after the gate undo was made to fall back to the first master,
and both runs wrote the same database. The committed script is the one of
the second run. Its log::

    Vt ECO before: SS setup WNS -69.9 ps, TNS -46478.4 ps, 1614 endpoints; fit loop reserve 30.1 ps; FF hold func 4.6 ps, scan_en free 4.6 ps; 25 slew, 0 capacitance pins over; 0 cells swapped, SLVT 3.0%
    Vt ECO before: 33 failing endpoints at clock gate enables, 0 clock gates swapped.
    Vt ECO round 1 (2658 chosen): SS setup WNS -38.6 ps, TNS -1791.8 ps, 208 endpoints; fit loop reserve 101.5 ps; ...
    Vt ECO round 1 (2658 chosen): 5 failing endpoints at clock gate enables, 37 clock gates swapped.
    Vt ECO round 2: 1 clock gate swaps undone for hold.
    Vt ECO round 2 (95 chosen): 0 failing endpoints at clock gate enables, 37 clock gates swapped.
    Vt ECO round 8 (19 chosen): SS setup WNS -23.5 ps, TNS -314.0 ps, 36 endpoints; fit loop reserve 111.9 ps; FF hold func 4.6 ps, scan_en free 4.6 ps; 25 slew, 0 capacitance pins over; 2884 cells swapped, SLVT 7.7%
    Vt ECO: 2884 cells swapped (L to SL 2841, R to L 35, R to SL 8).
    Vt ECO: 37 clock gates swapped (R to L 29, R to SL 8).

All figures are the stage's own, with the fit loop counted against its
1,076 ps bound. The failing endpoints of both results were listed from the
written databases with their own SPEF.

==============================  ==================  ==================  ==================
figure                          before              slice_vt_eco_t1     slice_vt_eco_t2
==============================  ==================  ==================  ==================
SS setup WNS                    -69.9 ps            -23.6 ps            -23.5 ps
SS setup TNS                    -46,478 ps          -360.0 ps           -314.0 ps
failing endpoints               1,614               44                  36
of them at clock gate enables   33                  6                   0
fit loop reserve                30.1 ps             109.8 ps            111.9 ps
FF hold, func and scan_en free  4.6 / 4.6 ps        4.6 / 4.6 ps        4.6 / 4.6 ps
slew and capacitance pins       25 and 0            25 and 0            25 and 0
cells swapped                                       2,971               2,884
clock gates swapped                                 0                   37
SLVT share                      3.0%                7.8%                7.7%
==============================  ==================  ==================  ==================

The gates cost hold only at SS. On the written database the worst SS hold
reads 19.9 ps (``u_displace.vector_load_data[171]`` SI), and 22.8 ps with
the 37 gates set back to R in the same session. FF hold, also with scan_en
held at 1, stays at 4.6 ps on ``u_mem2.u_ram/addr_in[1]``.

Remaining paths
---------------

All 36 endpoints are ``s4_old_window`` registers, launched from
``u_hint_buffer.entry_set[13]`` or ``entry_set[2]``. They are the same 36
that slice_vt_eco_t1 left. The worst path (-23.5 ps into
``s4_old_window[55]``) has 26 stages, and 20 of them are SL. The launch
and capture clocks pass through ``_101054__split2`` and
``_101061__split24``, whose enables do not fail, so neither gate is
swapped. The six LVT cells left on it (``place14976``, ``_070574_``,
``place12588``, ``_074375_``, ``_074376_`` and ``_074387_``) have 66 to
146 ps of FF hold slack, so the hold guard does not stop them. A replay of
the stage's choice on the written database picks all six, and nine cells of
the next paths (``_073673_`` to ``_073681_`` into ``s4_old_window[234]``
among them). The stage looks at one path per endpoint in each round, and
these registers are reached by many near-equal branches, so every round
uncovers the next one and the eight rounds run out first. A run of the
same script with ``VT_ECO_ROUNDS=14`` went on to -13.9 ps on 13 endpoints
(TNS -82.4 ps, 2,961 cells swapped, SLVT 7.8%, hold and slew unchanged),
about 1 to 3 ps per extra round. The flops themselves stay out of the
stage.

Not run or not checked
----------------------

Sign-off was not run on the new database, nor the finish step and GDS, so
the sign-off view of hold in shift mode, drc, lvs and equivalence are
open. Setup into the registers behind a swapped gate is only read from the
round's report and has no undo of its own. Which of the two hold checks
undid the one gate in round 2 was not logged. The L to SL share of a tenth
was not compared gate by gate with the result. Leakage was not measured.
