function_r1: bench, coverage and mutants on the RTL with cmd_held and md_held
============================================================================

``.ci/run`` in a clean clone of commit 0bc3d2a with an empty HOME
(``make ci``: ``signoff run --only lock,design,bench,coverage`` at the
slice, ``--only lock,design,bench,mutants,coverage`` at the top, the
slice's flow through placement with the floorplan check, and both early
runs). It shared the machine with the slice's global-route repair, which
took 8 of the 15 cores.

Result (2,417 s)::

    === slice_flow passed in 1378 s
    === slice_early passed in 81 s
    === top_early passed in 30 s
    === slice_function passed in 570 s
    === top_function passed in 2416 s
    5 passed, 0 failed

=============  ===========  ==========  =========================
level          lines        branches    mutants (all, control)
=============  ===========  ==========  =========================
slice          99.779 %     97.737 %    not run in CI
top            99.822 %     98.157 %    28 of 30, 19 of 20
=============  ===========  ==========  =========================

Every one of the eleven sign-off runs passed at both levels, reset_minimum
(both resets at the pair's minimum from a random start) and the new
status_held and flush_held among them. The bench took 121 s of simulation
at the top, against 112 s before the new runs.

Survivors at the top were 21 and 26, the two listed in mutants_r1 with
their reasons, and a new one in the control draw::

    96,control,survived,,rtl/cte_slice.sv:1126: u_slice7.md_held_q stuck at 0

flush_held held both metadata ports for 2,400 cycles and then released them
at once. Slices 3 and 7 (column 3, next to the ports) hand their last words
to the crossbar only a few cycles before the port takes them, so a STATUS
read every 100 cycles never saw the short window in which a slice without
md_held reports the FLUSH done. The test now releases the ports a few words
at a time after the hold and reads STATUS between releases, so the last
words wait at a port with nothing left in the slice. The mutation was
applied by hand to a copy of the RTL (md_held_q held at 0 in every slice)
to see the new test fail.

With the mutation in every slice, ``tb/run_bench.sh gaps`` on the copy
ends ``BENCH FAIL: 54 errors in test gaps,flush_held``, with misses on
every slice. On slices 3 and 7 after two WRITEs only the new release phase
sees them::

    slice 7 FLUSH after 2 WRITEs: 3 of 16 STATUS reads while held showed bit 1 or 2 low, 6 words written back in 4 releases

On the RTL as committed the same run passes, with 0 low reads on every
slice. The mutants check was not rerun after the change, so survivor 96's
verdict under the sign-off command is not yet known.
