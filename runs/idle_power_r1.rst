idle_power_r1: idle against full-load power of the slice and the whole chip, both revisions
===========================================================================================

With no requests every root gate closes, so idle power is mostly the top's
clock trunk, its free-running registers and leakage. The specification
limits it to 15% of the standard-cell power under full load. Until now the
check measured slice 0's netlist alone, which leaves out the part that
keeps running. It now measures the whole chip as well: the top's own
standard cells plus all eight slices, each with its own activity.

How the check measures
----------------------

The bench's ``workload`` run is made on the top's final netlist with the
slices' RTL in place of the hardened blocks, and it must end in
``BENCH PASS``. From that one run we take:

* the top's own nets, dumped for the whole run;
* every slice's ports at each falling edge of ``core_clk`` and
  ``ring_clk``, with whether the slice's clock pin rose at the next edge.

Each slice's record is replayed into the slice netlist (eight replays), and
the replay fails on any difference from the recorded outputs. The dumps are
cut into the load window (4,096 cycles of hint-hit reads at 1,000
translations per 1,000 cycles) and the idle window (2,200 cycles once the
bench is quiet). OpenSTA reports the typical corner's power of each level and
window with the routed parasitics, and any pin left without activity from
the dump fails the check. The SRAM macros are left out, since the limit is
on standard cells. The slice's Liberty view stands for the slices in the
top's session, where only its pin capacitances count.

Without ``--top-netlist`` the script measures slice 0 alone, as before, with
the bench on the RTL.

What ran
--------

``make idle-power`` with three threads, on copies of these files:

========  ===============================================  ==========================================
revision  slice                                            top and bench
========  ===============================================  ==========================================
base      slice_route_r7's final netlist and SPEF          top_route_r7's final netlist and SPEF
          (build/s10_manual)                               (build/flow); bench tb/ of commit 9c94f16
ECO       the ECO stage's placed database                  the same top netlist and SPEF, whose cells
          (build/h_eco2, 6_eco_place.odb, before detailed  the ECO leaves unchanged; the change
          routing) with the base slice's SPEF              order's patched RTL and bench
                                                           (``make eco-src``)
========  ===============================================  ==========================================

The routed ECO slice (``6_final.v`` of the ECO flow) was still in detailed
routing during this run, so the ECO slice is measured on its placed netlist.
That netlist has the change order's cells (63,206 instances with the tap
cells, which carry no power), and the replay passes on it. The base SPEF
leaves the ECO's new nets without parasitics and does not match 30 pins on 8
rewired nets, which OpenSTA reports and skips.

Results
-------

Replay and report lines of the base run::

    workload windows: load 3225 to 8042 ns, idle 8872 to 11460 ns, bench on the top netlist
    slice 0: REPLAY 9744 core and 1145 ring lines, 7825 outputs compared, 0 mismatches
    top idle: standard cells 3.9722 mW (sequential 0.2715, combinational and clock tree 3.7007), ...
    PASS idle_power: slice 0: idle 0.1600 mW is 2.5% of full load 6.3771 mW (...)
    PASS idle_power: whole chip: idle 5.2941 mW is 9.3% of full load 56.9774 mW (...)

All eight replays compare 7,825 outputs with no mismatch in both revisions.

========  ==================  ========  =============  =======
revision  level               idle mW   full load mW   ratio
========  ==================  ========  =============  =======
base      slice 0             0.1600    6.3771         2.5%
base      top's own cells     3.9722    6.0120         66.1%
base      eight slices        1.3218    50.9653        2.6%
base      whole chip          5.2941    56.9774        9.3%
ECO       slice 0             0.1604    6.3788         2.5%
ECO       top's own cells     3.9722    6.0120         66.1%
ECO       eight slices        1.3251    50.9792        2.6%
ECO       whole chip          5.2973    56.9912        9.3%
========  ==================  ========  =============  =======

Both ratios pass at both revisions. The whole chip sits at 9.3% against
15% because the top's cells keep two thirds of their power when idle. Of
their 3.97 mW idle, 3.70 mW is in the combinational cells, which here
include the clock tree, since the session's clock is virtual so that every
pin takes its activity from the dump. The trunk to the eight root gates
toggles on every edge either way. The change order adds 0.0004 mW to each
slice at idle and 0.002 mW under load.

Slice 7 idles at 0.2002 mW against 0.160 mW for the others. The idle window
opens while slice 7 is still ``busy`` from the last writes, and its clock pin
rises on the window's first 17 edges (to 8,890 ns) before its root gate
closes.

Compared with the last measurement (signoff_r3, slice only, bench on the
RTL):

===============  =============================  =============================
measure          signoff_r3                     idle_power_r1, base
===============  =============================  =============================
slice            2.3% (0.1395 of 5.9645 mW)     2.5% (0.1600 of 6.3771 mW)
whole chip       not measured                   9.3% (5.2941 of 56.9774 mW)
===============  =============================  =============================

Failing case
------------

``make idle-power-bad`` runs the same check against
``tests/power/spec_low_limit.rst``, which sets the limit to 1%, and requires
the whole chip's line to fail. On the base inputs::

    FAIL idle_power: slice 0: idle 0.1600 mW is 2.5% of full load 6.3771 mW (standard cells of one slice, limit 1%)
    FAIL idle_power: whole chip: idle 5.2941 mW is 9.3% of full load 56.9774 mW (..., limit 1%)

The script exits 1 and the target passes. A first try of the target, with
its input folder left empty, failed at its last grep, since the script
stopped at ``cannot read`` and printed no line for the whole chip.

What was not checked
--------------------

* The routed ECO slice. Its figures should be taken again on its
  ``6_final.v`` and SPEF once the ECO flow finishes.
* The nets from a slice's outputs into the top. Their switching power
  belongs to the slice's output drivers, which drive no load in the slice's
  session, and to the slice macro in the top's session, so neither counts
  it.
* Glitches, since both the bench and the replays run without delays, and
  every corner but typical.

The script's slice-only form (no ``--top-netlist``, bench on the RTL) was run
on the base slice as well and gives the same slice 0 figure, 0.1600 of
6.3771 mW (2.5%), since the slice's ports are the same in both runs.
