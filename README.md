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
The router left five markers at u_tag1's east pin edge. The top routed on
this slice's views (top_route_t11) is in runs/mammoth_cte_route.png; the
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
  100 ps.
- A Vt-swap ECO stage on the routed slice (flow/vt_eco.tcl, between the
  route fix and the final stage) took slice_route_r7 from -63.6 ps on 1,528
  endpoints to -23.6 ps on 44 and the fit loop from 30.1 to 109.8 ps, with
  hold unchanged and SLVT at 7.8% of cells; sign-off's timing group read the
  same slack, and drc and equivalence pass on the swapped layout
  (runs/slice_vt_eco_t1.rst). The last 44 endpoints need sizing, which the
  stage does not do.
- u_tag1's markers sat where both an M3 and an M5 track cross the macro's
  24 nm pin column on the M4 line of its VSS rail; every macro with at most
  one such track routes clean. The tag pair now stands two sites west of
  the middle, clear of the M5 tracks (commit e98b564). slice_route_r9 on
  that floorplan, with the port buffers and the margins after global
  routing of commit daf6776, routed to 3 markers in 25 iterations (against
  5), but was killed for memory while writing its result, so no database
  came of it and the markers' places are not known (runs/slice_route_r9.rst).
  The route stage is now split so that a failed detailed route restarts
  from the global route's database.
- Top: top_route_t11 (runs/top_route_t11.rst), the first top built on a
  routed slice's views (slice_route_r7), with the leaf split, the 10 ps port
  window and a 40 ps setup margin after global routing: routed with no
  marker; clocks pass (port skew 52.7 ps at SS against 58.8 ps, clock slew
  41.6 ps at TT), as do electrical, grid, routing, placement, macros,
  equivalence and structure. Open: setup -12.4 ps at SS on 3 endpoints
  (cmd3_ready into a split clock gate), and hold -20.3 ps at SS (-7.7 to
  -9.7 ps at TT and FF) on 7 to 14 ring node paths, whose output registers
  the port window moved 154 ps behind their clock-gated launch registers.
  The hold ECO repaired them on the extracted SPEF, but its detailed route
  began from 1,446 violations and stopped on a pin without access.
- Change order (doc/eco.rst, runs/slice_eco_r1.rst): rebased on this RTL,
  its function checks pass at both levels. On the routed slice_route_r7 the
  stage added 48 cells (2 flops) and moved none, and equivalence against
  the patched RTL, frozen, goals, structure, crossings and placement pass,
  but its detailed route did not converge (1,039 violations after 12
  iterations) and was ended. The incremental global route had ripped up
  294 untouched nets near the new cells, because it did not allow the few
  tracks of overflow that the new nets made; with -allow_congestion only the
  95 changed nets (97 with two pin-access nets) are without wires before
  detailed routing, and the stage now fails if any other net is (commit
  8f5020e). The route then began from 1,123 violations and ended at 4, all
  at u_tag1's pins where the base has its own markers (slice_eco_r2); its
  final report, GDS and sign-off did not run. The fit loop reads -287.1 ps after
  the change at the placement estimate: the border-flag trees that the new
  rule puts into the loop were built slow on the base.
- Idle power (runs/idle_power_r1.rst): 2.5% of full load for slice 0 and
  9.3% for the whole chip (the top's cells and all eight slices, each with
  its own activity), for both revisions, against 15%.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | slice_route_r7: setup -63.6 ps at SS (1,528 of 15,048 endpoints, u_displace.step into a split clock gate enable), +180.0 ps at TT, +289.3 ps at FF; after the Vt-swap ECO on that layout -23.6 ps at SS on 44 endpoints; top_route_t11: -12.4 ps at SS on 3 of 11,349 endpoints (cmd3_ready into a split clock gate), +121.2 ps at TT, +174.6 ps at FF; flat across the hierarchy -675.5 ps at SS (top_route_r5 on the dirty slice_route_r5, not rerun) | slice signoff_r7, slice_vt_eco_t1; top_route_t11 (timing group), flat timing |
| hold, every mode and corner | >= 0 | slice_route_r7 met at every corner in both modes (worst +2.2 ps, FF shift), unchanged by the Vt-swap ECO; top_route_t11 -20.3 ps at SS shift, -17.4 ps SS func, -7.7 to -9.7 ps at TT and FF (ring node, 7 to 14 endpoints); flat -86.8 ps at FF (top_route_r5, not rerun) | slice signoff_r7, slice_vt_eco_t1; top_route_t11, flat timing |
| port skew at port registers, clock slew at TT | at most 58.8 ps, at most 60 ps | slice_route_r7 27.9 ps and 38.9 ps; top_route_t11 52.7 ps (core_clk, SS) and 41.6 ps (clocks passes at both levels) | signoff_r7, top_route_t11 |
| placement target of this phase | WNS no worse than -59 ps | slice placed +0.2 ps, tree +0.7 ps (ideal then propagated clocks) | slice_route_r5 |
| fit-loop reserve for the change order | >= 100 ps at SS | 109.8 ps after the Vt-swap ECO on slice_route_r7 (30.1 ps before it); -287.1 ps after the change order at the placement estimate | scripts/fit_loop.tcl, slice_vt_eco_t1, slice_eco_r1 |
| hit throughput | 1,000 translations per 1,000 cycles | 1,000 | bench run `workload` (signoff_r3, signoff_r4) |
| hit READ latency | <= 9 cycles | 8 isolated, at most 9 behind a replayed WRITE; 10 behind three or four queued misses (listed miss) | bench runs `latency`, `replay_latency`, `replay_depth` |
| slice cells | about 26,000 (lock 52,000, size check 1.5 times that) | 55,770 synthesized and 60,568 placed after routing on the changed RTL | slice_route_r7, signoff_r7 |
| die area | slice at most 25,600 um2, top at most 262,000 um2 (locked goals) | slice 25,516 um2, and 25,506 um2 on the new floorplan; top 259,634 um2 (top_route_r7), 260,932 um2 before | signoff_r3, signoff_r4, slice_grt_r7, flow/mammoth_cte/outline.py |
| SLVT share | <= 35% of cells | 7.8% of the slice after the Vt-swap ECO (3.0% before it on the same layout); the whole chip not measured on these layouts | scripts/slvt_share.py, slice_vt_eco_t1 |
| idle power | <= 15% of full load | slice 0 2.5% (0.1600 of 6.3771 mW), whole chip 9.3% (5.2941 of 56.9774 mW); change order 2.5% and 9.3% on its placed slice | scripts/idle_power.py, idle_power_r1 |
| coverage | 90% of lines and branches | slice 99.7% / 97.5%; the top passes | signoff_r3 |
| mutants | 85% of 30 and 70% of 20 | top 28 of 30 and 20 of 20 with survivors 21 and 26 (the bench with cache_sweep); slice 27 of 30 and 16 of 20 (full run on the frozen RTL, not rerun since) | mutants_r5, signoff_r3 |
| power | | slice 35.9 mW (29.5 mW of it in the macros); top 289.9 mW, its power check passes | signoff_r7, signoff_r4 |
| IR drop | 1% slice, 2% top | slice 0.49% on VDD and 0.48% on VSS (the grid joined by the margin bridges); top: signoff_r6 read 0.31% with 0 mW for each slice, so not a measure of the top with its slices, and 1.20% / 1.22% for the top grid in our own static analysis of its floorplan (not sign-off) | signoff_r7, signoff_r6, top_grid_t1 |
| global routing | no overflow | slice 0 (slice_route_r7, slice_route_r9); top 0 (top_route_t11) | slice_route_r9, top_route_t11 |
| DRC, LVS, detailed routing | clean | slice_route_r7: 5 router markers at u_tag1, lvs 6 of 7 items (1 short from those markers), drc passes (54 of the die's 270 windows); slice_route_r9 (tag pair moved): 3 markers after 25 iterations, killed before writing; top_route_t11: 0 router markers, routing passes, drc and lvs not run; the top's lvs has never reached a verdict (killed for memory three times) | signoff_r7, slice_route_r9, top_route_t11, signoff_r4 |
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
crossing and constraint checks and hold at every corner; on top_route_t11,
the top's clocks (port skew and clock slew), electrical, grid, routing,
placement, macro, equivalence and structure checks; the idle-power ratio of
both revisions at both levels; the top's early constrained check; the project's
own checks, each seen to fail once on a bad input. The integration note
(doc/integration.rst) and the change order's patch, stage, configurations
and tests (doc/eco.rst) are written.

Open (each with its figure in signoff/pending where sign-off judges it):

- No slice of the current flow has a database. slice_route_r9 (tag pair
  moved, port buffers, margins after global routing) routed to 3 markers
  and was killed for memory while writing; the route fix, the Vt-swap ECO,
  the final stage and sign-off have not run on this floorplan.
- Slice setup: -63.6 ps at SS on slice_route_r7, -23.6 ps on 44 endpoints
  after the Vt-swap ECO on that layout; the rest needs sizing after
  routing, which no stage does yet.
- Slice slew: 24 pins over 320 ps at SS on slice_route_r7 (16 SE pins of
  copies of one clock gate on one scan enable net, worst 359 ps); the 40%
  slew margin after global routing has not reached a routed database.
- Slice port buffers: scan_out[0], [1] and [4] have none on
  slice_route_r7; the scan stitch adds them from commit daf6776 on, not yet
  judged on a routed slice.
- Slice routing: 5 markers at u_tag1 on slice_route_r7 (lvs 1 short);
  slice_route_r9 ended at 3, places unknown.
- Fit-loop reserve: 30.1 ps on slice_route_r7, 109.8 ps after its Vt-swap
  ECO (the stage is in the flow, the routed slice of record is not).
- Change order: routed on slice_route_r7 to 4 markers, all the base's own
  (slice_eco_r2); its GDS, its sign-off and the top with eight ECO slices
  are not done; the fit loop reads -287.1 ps after the change at the placement
  estimate. Release 1.0 is not done.
- Top (top_route_t11, on slice_route_r7's views): setup -12.4 ps at SS on 3
  endpoints; hold -20.3 ps at SS in the ring node. The hold ECO was run
  again with -allow_congestion in its incremental global route and its
  detailed route began exactly as before (690 violations at 40% of the first
  iteration), so the rip-up found on the slice is not the cause at the top;
  it was stopped and the script left as it was. Flat timing on it (with
  slice_route_r7) was killed for memory beside the ECO route; drc, power,
  ir with the slices and gate-level simulation are not run on it; the top's lvs stays a 'tool:' row (killed
  for memory three times).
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
judged in signoff_r7 with the bench of commit 9c94f16) and its Vt-swap
trial slice_vt_eco_t1 (flow/vt_eco.tcl of commit 336e6d6), the top's from
top_route_t11 (flow of commit 14a30e0 on slice_route_r7's views), idle
power from idle_power_r1 (scripts/idle_power.py of commit d3c5cdd).
