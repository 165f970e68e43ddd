slice_cts_r2: clock gates of large banks and the old-window path
================================================================

Run on commit 4b8d57e's RTL with the routing and view stages added to the
flow (slice_place_r6, then the clock tree). Placement closed within the
phase's target, with ideal clocks at SS::

    [INFO FLW-0140] Placed: worst slack -26.7 ps, total negative slack -940 ps.

With the tree built, repair started from -264 ps and stalled near -55 ps
after 1,300 rounds, on two endpoints::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
       0 | ... | -263.705 |   -36650.2 |   -54977.2 | 1532 | _102414_/ENA
    1300 | ... |  -54.471 |    -3834.6 |    -7497.6 | 1532 | _102414_/ENA
    1290 | ... |  -58.037 |    -3901.6 |    -7831.1 | 1532 | s4_old_window\[10\]$_DFFE_PP_/D

The run was stopped there.

Diagnosis
---------

``_102414_`` is the one clock gate that synthesis gave to the 257 registers
of ``u_displace.vector_load_data``. The tree builder clocks such a gate near
the root and builds the gated subtree below it, so the enable must arrive
earlier by that subtree's insertion delay. Of the 55 gates, 46 had more than
32 registers.

The old-window path runs from the tag macro through the 24-bit tag compare,
the 128-bit hint-word select, the 32-to-1 nibble select, the candidate select
and the window expansion. Only the last two steps depend on the nibble.

Fixes for slice_place_r7
------------------------

* ``flow/icg_split.tcl``, sourced before the tree: a gate with more than 32
  registers is cloned, its registers cut by location into groups of at most
  32 with a gate each, at the group's centre (on 3_place.odb: 179 gates
  added to 55).
* RTL: the nibble is selected from both ways while the tags are compared,
  and the compare then picks one of the two nibbles. The logic is the same
  function; the bench passed all eight runs with it (34.3 s).

==========================  ==============  ================
Figure                      slice_place_r6  slice_cts_r2
==========================  ==============  ================
WNS (ps), SS                -26.7 (ideal)   -54.5 (stopped)
TNS (ps)                    -940            -3,835
failing endpoints           136             1,532 at start
==========================  ==============  ================

Not run: hold repair, routing.
