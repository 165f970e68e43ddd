slice_vt_eco_t1: Vt swaps on the routed slice of slice_route_r7
===============================================================

The layout of slice_route_r7 (the routed database that sign-off judged as
signoff_r7) missed setup at SS by 63.6 ps on 1,528 endpoints, and its fit
loop kept 30.1 ps of the 100 ps reserve. The repair after global routing
had counted on about 65 ps that extraction did not give back. Nearly every
cell is LVT, so the slack can be bought with threshold voltage alone.
The new stage ``flow/vt_eco.tcl`` does that on the routed database, with no
cell moved and no wire changed.

The kit's LEF views of the L, R and SL flavours of all 212 cells are the
same in size, site, class, pins and obstructions. They differ only in the
implant layers (LVTN, RVTN, SLVTN and the P twins), which cover the whole
cell outline. So a swap keeps every pin shape and every route. The SPEF that
the final report extracted after the ECO equals the one from slice_route_r7
except for the cell names.

Stage
-----

The stage loads ``5_route.odb`` and ``5_route.sdc`` (what the finish step
reads), extracts with the platform's rules as the final report does and
reads the SPEF into each corner on its own. It then swaps, round by round,
the slowest stages of every path under 5 ps at SS: R to L and L to SL.
Flops, clock gates, latches and hold cells stay as they are. The flow's
SDC bounds the fit loop at 1,076 ps, so the loop's reserve is repaired
together with the rest. A cell whose FF hold slack is under 13 ps is left
alone. After each round, swaps on any hold path that fell under 8 ps (or
under its own slack before the ECO) are undone, and so are swaps on a net
that newly broke a slew or capacitance limit.

The 5 ps setup margin comes from the correlation. Before the ECO the
stage read -63.6 ps at the same split clock gate's enable as sign-off, and
after it -23.6 ps on 44 endpoints and 0.36 ns TNS, exactly as sign-off
read them. Hold is judged with scan_en free, which times shift and
functional paths in one pass. Sign-off's shift mode reads the registers
behind clock gates 2.7 ps worse than that (+2.2 against +4.9 ps at FF on
u_md.fetch_addr[11]), so the stage's floor is 8 ps, which keeps the 5 ps
that flat timing at the top takes.

Run
---

The committed script is the one that ran, with two comments reworded.
ORFS ``run`` target on a copy of the r7 layout (work folder build/h_vt,
four threads, 2.9 GB), then ``do-finish`` and ``do-gds`` on the same folder.
Each round took about 3 minutes::

    Vt ECO before: SS setup WNS -69.9 ps, TNS -46478.4 ps, 1614 endpoints; fit loop reserve 30.1 ps; FF hold func 4.6 ps, scan_en free 4.6 ps; 25 slew, 0 capacitance pins over; 0 cells swapped, SLVT 3.0%
    Vt ECO round 1: 1 swaps undone for slew or capacitance.
    Vt ECO round 1 (2642 chosen): SS setup WNS -38.7 ps, TNS -1976.7 ps, 213 endpoints; fit loop reserve 109.8 ps; ...; 2641 cells swapped, SLVT 7.3%
    Vt ECO round 4 (49 chosen): SS setup WNS -31.8 ps, TNS -881.7 ps, 91 endpoints; ...
    Vt ECO round 8 (27 chosen): SS setup WNS -23.6 ps, TNS -360.0 ps, 44 endpoints; fit loop reserve 109.8 ps; FF hold func 4.6 ps, scan_en free 4.6 ps; 25 slew, 0 capacitance pins over; 2971 cells swapped, SLVT 7.8%
    Vt ECO: 2971 cells swapped (L to SL 2963, R to L 8).

The stage's setup figures count the fit loop against its 1,076 ps bound
(-69.9 ps before is the loop). Its own slew count reads 25 pins where
sign-off reads 24, on the same layout before any swap. The cause was not
looked into.

Sign-off
--------

``signoff run --only timing`` on a copy of the slice's configuration that
points at the new ``6_final.odb`` and ``6_final.gds``. The fit loop is
measured with ``scripts/fit_loop.tcl`` on the final SPEF, and the SLVT share
with ``scripts/slvt_share.py``.

========================  =================================  =================================
figure                    slice_route_r7 (signoff_r7)        after the Vt ECO
========================  =================================  =================================
setup, SS (func)          -63.6 ps, 1,528 endpoints,         -23.6 ps, 44 endpoints,
                          TNS -43.66 ns                      TNS -0.36 ns
setup, TT and FF          +180.0 and +289.3 ps               +193.8 and +294.3 ps
hold, FF func / shift     +4.6 / +2.2 ps                     +4.6 / +2.2 ps (unchanged)
hold, SS and TT           +22.8 and +14.9 ps (func)          the same
slew, SS/TT/FF            24/15/15 pins, worst 359 ps        24/15/15 pins, worst 359 ps
capacitance               none over                          none over
fit loop reserve, SS      30.1 ps                            109.8 ps
SLVT share (of cells)     3.0% (1,789 of 60,568)             7.8% (4,752 of 60,568)
cells swapped                                                2,971 (2,963 L to SL, 8 R to L)
========================  =================================  =================================

The remaining worst path runs from ``u_hint_buffer.entry_set[13]`` to
``s4_old_window[55]``, a register behind a split clock gate. Most of its
stages are SL now. The four LVT cells left on it (``_074375_``,
``_074376_``, ``_074387_`` and ``place12588``) were held back by the hold
guard. The 44 endpoints need sizing or a change of structure, which the
stage doesn't do. The 24 slew pins are those of slice_route_r7, 16 of them
SE pins of copies of one clock gate on one net. The swaps changed none of
them.

Not run or not checked
----------------------

Only the timing group was run, and of it the clocks, sdc, constrained and
exceptions checks had not ended when this record was written. DRC of the new GDS (Vt implants of
different flavours now abut more often), LVS, power and the gate-level
simulation were not run. Leakage rises with the SLVT cells and has not
been measured. The stage was not run inside ``make``: the flow stanza for it
is proposed and not yet in the flow.

Layout checks on the swapped layout
-----------------------------------

``signoff run --only drc,lvs,routing,equiv,electrical`` on the swapped
6_final.odb and its GDS (build/h_vt):

===========  =====================================================
check        result
===========  =====================================================
drc          passes, 3 of 3: cells of different Vt side by side
             break no rule of the kit's deck
equiv        passes, 6 of 6
routing      fails on slice_route_r7's own markers at u_tag1 (M4
             shorts and V4 at 91.3 to 91.6, 153.372 um; M2 and M3
             spacing for old_window[34] at 91.4, 147.98 um)
lvs          6 of 7, the same 1 short from those markers
electrical   the same 24 slew pins at SS and the three scan_out
             ports without a buffer as slice_route_r7
===========  =====================================================

The swaps themselves added no drc, routing, lvs or electrical miss.
