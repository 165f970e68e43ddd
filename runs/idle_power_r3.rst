idle_power_r3: idle against full-load power after the hold stages
=================================================================

``make -f scripts/checks.mk idle-power CHECK_THREADS=4`` (scripts/idle_power.py
as committed) on slice_route_r14's final netlist and SPEF after its hold
stage and top_route_r14's after its second Vt stage (runs/hold_margin_r1.rst),
from 11:57 to about 12:17, beside the SS session of flat_timing_r16::

    workload windows: load 3225 to 8042 ns, idle 8872 to 11460 ns, bench on the top netlist
    slice 0: REPLAY 9744 core and 1145 ring lines, 7825 outputs compared, 0 mismatches
    top idle: standard cells 4.2212 mW (sequential 0.2454, combinational and clock tree 3.9758), macros 0.0000 mW, 90880 pins annotated from the dump
    PASS idle_power: slice 0: idle 0.1752 mW is 2.7% of full load 6.3820 mW (standard cells of one slice, limit 15%)
    PASS idle_power: whole chip: idle 5.6639 mW is 9.9% of full load 57.3804 mW (the top's own standard cells and all eight slices', limit 15%)

All eight replays compare 7,825 outputs with no mismatch. Against
idle_power_r2 on the same layouts before the hold stages (2.7% and 9.9%,
0.1755 of 6.3823 and 5.6660 of 57.3827 mW) the 48 slice cells moved to RVT take
0.3 uW from slice 0 at idle. The ECO revision was not measured again: its
layout (slice_eco_r4) is unchanged, and its figures stay those of
idle_power_r2. The figures are estimates for the macros, whose views
model the typical condition only; the ratios count standard cells alone.
