# Mammoth-CTE

Mammoth-CTE is the compressed-memory translation engine of a CXL memory
expander. It takes host line requests from the CXL.mem transaction layer,
finds where each compressed line lives in its 4 KiB device set, and issues
sector commands on eight DDR5 subchannels, fetching and writing back its
placement metadata over two metadata ports. The top level `mammoth_cte`
places eight copies of one hardened partition, `cte_slice`, with six SRAM
macros each (48 in all), in ASAP7 at 850 MHz.

![cte_slice routed](runs/cte_slice_route.png)

*cte_slice after detailed routing (run slice_route_r7, flow of commit
da1dc65): the four 256x128 macros in two columns along the west and east
edges, the tags back to back at the north edge, the logic between them.
The router left five markers at u_tag1's east pin edge. The routed top on
this slice's outline (top_route_r7) is in runs/mammoth_cte_route.png; the
pictures are written by flow/picture.py and flow/usage_picture.py
(`make pictures`).*

**Status: not signed off.** Neither level has a signed-off layout. The
figures below come from the runs that each row names.

The second pass stands as follows:

- RTL (commit 2b6b497 on): `busy` from a register at the pin, one core
  reset register per region, the metadata responses registered at the pins,
  and the command ports' constant cmd_id bit 4. The benches pass at both
  levels. The top's mutation check passes with 28 of 30 and 20 of 20
  caught (mutants_r5), after the bench run `cache_sweep` caught survivors
  7, 102 and 108; survivors 21 and 26 change nothing at a port or readable
  register (runs/mutants_r1.rst gives the reasons, which rest on reading
  the RTL). `busy_gating` no longer raises scan_en between bursts, since the
  specification holds scan_en at 0 in functional operation and on the
  layout's netlist a high scan_en shifts every chain; the gate-level run
  then passes on slice_route_r6 and slice_route_r7 (24 of 24), and the scan_en-opened root
  gates are no longer exercised under traffic.
- Slice (runs/slice_route_r7.rst): the grid on the macro-column floorplan
  was in three pieces inside the slice, each macro column's straps reaching
  only its macros; M4 bars in the die margins now join them to the core
  grid (flow/cte_slice/pdn_bridge.tcl). With repair after global routing,
  slice_route_r7 judged in groups (signoff_r7): grid, clocks (port skew
  27.9 ps, clock slew 38.9 ps), ir (0.49% on VDD, 0.48% on VSS), power
  (35.9 mW), equivalence, drc and hold pass. Open: setup -63.6 ps at SS on
  1,528 endpoints (met at TT and FF), 24 slew pins at SS (16 of them SE pins
  on one scan enable net), three scan_out ports without a buffer, 5 router
  markers at u_tag1 (lvs fails on their 1 short), fit loop 30.1 ps against
  100 ps. The route fix stage stalled at 74 violations on these markers and
  was stopped; the layout is the detailed route's own, finished by hand.
  Commit daf6776 adds the missing port buffers and keeps 70 ps of setup and
  40% of slew margin in the repair after global routing, where routing took
  about 65 ps; that run was started and has not reached routing.
- Top: top_route_r7 (runs/top_route_r7.rst, signoff_r6), built on the
  slice's clock-tree views, routed with no marker: setup -39.6 ps at SS in
  the crossbar, hold met, grid connected, port skew 64.2 ps against 58.8 ps,
  clock slew 228.7 ps at TT. The long clock leaves came from the tree
  builder's cluster limit, which it scales by the short side of the
  registers' box and which never binds along the spine; register leaves
  wider than 40 um are now split after the tree (flow/leaf_split.tcl) and
  port registers balanced to 10 ps (commit b307cb0). At global route that
  gave clock slew 35.6 ps at TT and port skew -28.2/+45.1 ps
  (runs/top_cts_t2.rst); on the new slice's clock-tree views the top's
  global-route repair ends at -38.7 ps (top_grt_t3). Not routed yet.
- Change order (doc/eco.rst): rebased on this RTL, its function checks pass
  at both levels. Its trial at global route (slice_eco_t1) adds 48 cells and
  moves none, and equivalence passes, but the fit loop reads -247.3 ps
  after the ECO: the border-flag trees that the new rule puts into the loop
  were built slow on the base, where they feed only the status counter. A
  flow constraint for that room was derived and measured (the base misses
  it by 159 to 380 ps) but is not in the flow.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | slice_route_r7: setup -63.6 ps at SS (1,528 of 15,048 endpoints, u_displace.step into a split clock gate enable), +180.0 ps at TT, +289.3 ps at FF; slice_route_r6 -114.4 ps at SS; top_route_r7: -39.6 ps at SS (95 of 11,349 endpoints inside the crossbar), met at TT and FF; flat across the hierarchy -675.5 ps at SS (top_route_r5 on the dirty slice_route_r5) | slice signoff_r7 and signoff_r5; top signoff_r6, flat timing |
| hold, every mode and corner | >= 0 | slice_route_r7 met at every corner in both modes (worst +2.2 ps, FF shift); slice_route_r6 -4.9 ps at FF; top_route_r7 met at every corner; flat -86.8 ps at FF (top_route_r5) | slice signoff_r7, signoff_r5; top signoff_r6, flat timing |
| port skew at port registers, clock slew at TT | at most 58.8 ps, at most 60 ps | slice_route_r7 27.9 ps and 38.9 ps (clocks passes); top_route_r7 64.2 ps and 228.7 ps; the top with the leaf split, at global route only: 35.6 ps of clock slew, port registers -28.2/+45.1 ps of the mean | signoff_r7, signoff_r6, runs/top_cts_t2.rst |
| placement target of this phase | WNS no worse than -59 ps | slice placed +0.2 ps, tree +0.7 ps (ideal then propagated clocks) | slice_route_r5 |
| fit-loop reserve for the change order | >= 100 ps at SS | 30.1 ps on the routed slice_route_r7 (the flow held it to 100 ps at global route); 13.1 ps on slice_route_r6 | scripts/fit_loop.tcl, slice_route_r7, slice_route_r6 |
| hit throughput | 1,000 translations per 1,000 cycles | 1,000 | bench run `workload` (signoff_r3, signoff_r4) |
| hit READ latency | <= 9 cycles | 8 isolated, at most 9 behind a replayed WRITE; 10 behind three or four queued misses (listed miss) | bench runs `latency`, `replay_latency`, `replay_depth` |
| slice cells | about 26,000 (lock 52,000, size check 1.5 times that) | 55,770 synthesized and 60,568 placed after routing on the changed RTL | slice_route_r7, signoff_r7 |
| die area | slice at most 25,600 um2, top at most 262,000 um2 (locked goals) | slice 25,516 um2, and 25,506 um2 on the new floorplan; top 259,634 um2 (top_route_r7), 260,932 um2 before | signoff_r3, signoff_r4, slice_grt_r7, flow/mammoth_cte/outline.py |
| SLVT share | <= 35% of cells | 1.7% (slice), 1.8% (whole chip) | scripts/slvt_share.py on the final databases |
| idle power | <= 15% of full load | 2.3% (slice standard cells, 0.1395 of 5.9645 mW) | scripts/idle_power.py, signoff_r3 |
| coverage | 90% of lines and branches | slice 99.7% / 97.5%; the top passes | signoff_r3 |
| mutants | 85% of 30 and 70% of 20 | top 28 of 30 and 20 of 20 with survivors 21 and 26 (the bench with cache_sweep); slice 27 of 30 and 16 of 20 (full run on the frozen RTL, not rerun since) | mutants_r5, signoff_r3 |
| power | | slice 35.9 mW (29.5 mW of it in the macros); top 289.9 mW, its power check passes | signoff_r7, signoff_r4 |
| IR drop | 1% slice, 2% top | slice 0.49% on VDD and 0.48% on VSS (the grid joined by the margin bridges); top: signoff_r6 read 0.31% with 0 mW for each slice, so not a measure of the top with its slices, and 1.20% / 1.22% for the top grid in our own static analysis of its floorplan (not sign-off) | signoff_r7, signoff_r6, top_grid_t1 |
| global routing | no overflow | slice 0 (797,244 um); top 0 on the new outline | slice_route_r7, top_route_r7, top_grt_t3 |
| DRC, LVS, detailed routing | clean | slice_route_r7: 5 router markers at u_tag1 (the route fix stalled at 74 and was stopped), lvs 6 of 7 items (1 short from those markers), drc passes (54 of the die's 270 windows); top_route_r7: 0 router markers, drc and lvs not run on it; the top's lvs has never reached a verdict (killed for memory three times) | signoff_r7, signoff_r6, signoff_r4 |
| scan | every chain flushes | slice and top final netlists pass (chains of 1,666 and 14,487 flops) | scripts/scan_shift.py, signoff_r3, signoff_r4 |
| floorplan | near-square slice, channels at most 12 um, ports on the spine edge | slice 23 of 23; top 23 of 24, channels 11.96 to 12.01 um | scripts/check_floorplan.py on the final databases |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds plain models of the two fakeram macros (simulation only) |
| tb/ | the self-checking top-level testbench with its reference model, subchannel, metadata memory and ring models |
| model/ | Murphi models of the ordering, replay and reset protocol (`make model`) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration and the project's own floorplan, pin, grid, scan and clock hooks |
| designs/, signoff/ | what the sign-off command reads: design descriptions, configurations and the locked limits |
| doc/ | specification, interface, design review, protocol models, physical flow |
| runs/ | the run table, run records and layout pictures |
| scripts/ | CI and sign-off scripts, and the project's own checks (floorplan, scan shift, reset X check, flat timing, SLVT share, idle power, clock report, fit-loop reserve) |
| tests/ | failing cases of the project's own checks, and the benches of the X check and the power replay |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off: only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.
`make model` needs Rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs through `.ci/run` (function checks at both levels, the slice through global placement with the floorplan check, early constraint checks) |
| `make bench` | the top-level bench through signoff |
| `tb/run_bench.sh [RUN]` | the bench under Verilator alone, for debugging |
| `make` | both levels to GDS with their hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) in build/handoff |
| `make signoff` | the same, then `signoff run` on the slice and the top, then `make checks` (scripts/signoff.sh) |
| `make checks` | the project's own checks on the final files (scripts/checks.mk) |
| `make slice-place`, `make top-place`, `make slice-final`, `make top-final` | the flow of each level to a stage |
| `make top-eco` | hold ECO on the routed top (flow/hold_eco.tcl), written as 6_eco.odb; by hand, not a stage of `make` |
| `make model` | the protocol models (outside CI) |

## Closed and open

Closed: the specification with its review table, interface and protocol
models; the RTL of both levels with the second-pass changes; the testbench
(twelve sign-off runs, passing at both levels) and its directed runs for
mutant survivors; line and branch coverage and the top's mutation bars
(mutants_r5); constraints by mode; floorplans, pins, grids and scan
stitching of both levels; on the routed slice_route_r7, the slice's grid,
clock, ir, power, equivalence, drc, gate-level, rtl, size, structure,
crossing and constraint checks and hold at every corner; the top's early constrained check; the project's
own checks, each seen to fail once on a bad input. The integration note
(doc/integration.rst) and the change order's patch, stage, configurations
and tests (doc/eco.rst) are written.

Open (each with its figure in signoff/pending where sign-off judges it):

- Slice setup on slice_route_r7: -63.6 ps at SS on 1,528 endpoints; the
  repair after global routing read +0.1 ps, so routing took about 65 ps.
  Commit daf6776 keeps a 70 ps margin in that repair; not yet run.
- Slice slew: 24 pins over 320 ps at SS (16 SE pins of copies of one clock
  gate on one scan enable net, worst 359 ps); commit daf6776 keeps a 40%
  slew margin after global routing.
- Slice port buffers: scan_out[0], [1] and [4] have none (tied off in the
  RTL, joined to the chain ends directly); the scan stitch adds them from
  commit daf6776 on.
- Slice routing: 5 markers at u_tag1's east pin edge after 25 router
  iterations (lvs fails on their 1 short); the route fix stage stalled at
  74 violations on them. The cause at that macro's pins is not found.
- Fit-loop reserve: 30.1 ps once routed against 100 ps (the flow held
  100 ps at global route).
- Change order: with the new rule the fit loop reads -247.3 ps at global
  route (slice_eco_t1), because the border-flag trees were built slow on
  the base. The routed ECO, its sign-off, idle power of both revisions and
  release 1.0 are not done.
- Top (top_route_r7, signoff_r6): setup -39.6 ps at SS in the crossbar,
  port skew 64.2 ps, clock slew 228.7 ps at TT; the leaf split and 10 ps
  port window are judged at global route only. The top has not been built
  on a routed slice's views; drc, flat timing and ir with the slices are not
  run on it; the top's lvs stays a 'tool:' row (killed for memory three
  times).
- The hit READ latency behind three or four queued misses is 10 cycles
  against 9 (bench run `replay_depth`, a listed miss at both RTL
  revisions), and `reset_minimum` is the bench's other listed miss.
- The credit loop from a slice back to the distributor is 7 cycles against
  the specification's "under six" (bench figure write_burst_per_kcycle
  863).
- The slice has about 55,800 cells, 2.1 times the plan's estimate; the
  in-flight table stays at 16 entries (runs/ift_depth_trial.rst).
- `busy_gating` keeps scan_en at 0 (see above), so the root gates opened by
  scan_en are not exercised under traffic by any run.
- Mutant survivors that change no port or readable register are listed in
  runs/mutants_r1.rst with their reasons, which rest on reasoning over the
  RTL, not on a proof.

The figures of this README come from the runs named in each row: the
slice's from slice_route_r7 (RTL of commit 5ad9f2f, flow of commit da1dc65,
judged in signoff_r7 with the bench of commit 9c94f16), the top's from
top_route_r7 (commit 5ad9f2f).