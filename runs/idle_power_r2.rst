idle_power_r2: idle against full-load power on the current layouts
==================================================================

``make -f scripts/checks.mk idle-power CHECK_THREADS=4`` (scripts/idle_power.py
as committed, the method of idle_power_r1) on slice_route_r14's final
netlist and SPEF and top_route_r14's after its Vt stage, with the bench of
the current checkout. It took 20 minutes.

::

    workload windows: load 3225 to 8042 ns, idle 8872 to 11460 ns, bench on the top netlist
    slice 0: REPLAY 9744 core and 1145 ring lines, 7825 outputs compared, 0 mismatches
    top idle: standard cells 4.2212 mW (sequential 0.2454, combinational and clock tree 3.9758), ...
    PASS idle_power: slice 0: idle 0.1755 mW is 2.7% of full load 6.3823 mW (standard cells of one slice, limit 15%)
    PASS idle_power: whole chip: idle 5.6660 mW is 9.9% of full load 57.3827 mW (the top's own standard cells and all eight slices', limit 15%)

All eight replays compare 7,825 outputs with no mismatch.

===============  ==================  ==================
level            idle_power_r1       idle_power_r2
                 (earlier layouts)   (current layouts)
===============  ==================  ==================
slice 0          2.5%                2.7%
                 (0.1600 of 6.3771)  (0.1755 of 6.3823)
top's own cells  3.9722 of 6.0120    4.2212 of 6.3640
whole chip       9.3%                9.9%
                 (5.2941 of 56.9774  (5.6660 of 57.3827
                 mW)                 mW)
===============  ==================  ==================

Both ratios pass against 15%. As before, the top's own cells keep most of
their power when idle, because the trunk to the eight root gates toggles
on every edge. Slice 7 idles at 0.2156 mW against 0.1756 mW for the
others; which of its registers keep toggling was not looked into. The
figures are estimates for the macros, whose views model the typical
condition only; the ratios count standard cells alone.

ECO revision
------------

The same check on the ECO slice's routed netlist and SPEF (slice_eco_r4)
and the ECO top, whose netlist and SPEF are the base top's, with the change
order's patched RTL and bench (``POWER_SRC=build/eco/src``, output in
build/checks/idle_power_eco, 21 minutes)::

    PASS idle_power: slice 0: idle 0.1846 mW is 2.9% of full load 6.3865 mW (standard cells of one slice, limit 15%)
    PASS idle_power: whole chip: idle 5.7274 mW is 10.0% of full load 57.4165 mW (the top's own standard cells and all eight slices', limit 15%)

All eight replays pass with no mismatch. The change order adds 0.009 mW to
slice 0 at idle and 0.004 mW under load.
