# Mammoth-CTE

Mammoth-CTE is the compressed-memory translation engine of a CXL memory
expander. It takes host line requests from the CXL.mem transaction layer,
finds where each compressed line lives in its 4 KiB device set, and issues
sector commands on eight DDR5 subchannels, fetching and writing back its
placement metadata over two metadata ports. The top level `mammoth_cte`
places eight copies of one hardened partition, `cte_slice`, with six SRAM
macros each (48 in all), in ASAP7 at 850 MHz.

![mammoth_cte after placement](runs/mammoth_cte_place.png)

*mammoth_cte after placement (run top_place_r4): eight copies of cte_slice,
north row R0 and south row MX, with the top's own logic in the spine and the
12 um channels. The slice after its clock tree (slice_cts_r4), with every
cell in the logic band below the macros, is in runs/cte_slice_place.png.*

**Status: not signed off.** Both levels are placed within the phase's
target at 850 MHz, and the slice's clock tree closes setup at SS. The top is
routed with no router or antenna violations, on the slice's clock-tree
views; the slice is not routed, since its global route ends with 524
overflow in its logic band, so neither level has a GDS. No full `signoff`
run has been made. The table below names the run
of each figure, and runs/runs.csv gives every run with the commit of its
flow.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | slice placed WNS +1.8 ps, top placed WNS +0.4 ps, ideal clocks | slice_place_r8, top_place_r4 (runs/slice_route_r2.rst, runs/top_cts_r1.rst) |
| placement target of this phase | WNS no worse than -59 ps | met at both levels | as above |
| slice after the clock tree | WNS >= 0 at SS | +1.1 ps setup; hold -32 ps on one scan SI pin against a 10 ps margin; 1,140 hold buffers | slice_cts_r4 (runs/slice_route_r2.rst) |
| top after the clock tree | WNS >= 0 | -314 ps on scan_en into the slices, a path only the flow times (sign-off holds scan_en); hold -95 ps on scan SI pins before routing repair | top_cts_r2 |
| top routed, sign-off timing | setup and hold >= 0 in every mode and corner | setup -121 ps at SS (424 of 11,359 endpoints); hold -51 to -59 ps on scan SI pins; clock slew and port skew on command-port registers (slice's clock-tree views) | signoff layout and timing checks on top_route_r1 (runs/signoff_top_r0.rst) |
| fit-loop reserve for the change order | >= 100 ps at SS | 121.2 ps (propagated clocks, placement parasitics) | scripts/fit_loop.tcl on slice_cts_r4 |
| hit throughput | 1,000 translations per 1,000 cycles | 1,000 | bench run `workload` |
| hit READ latency | <= 9 cycles | 8 isolated, 9 behind a miss with hits four cycles apart; up to 18 with hits two cycles apart behind a replayed WRITE (a listed miss) | bench runs `latency`, `replay_latency` |
| slice cells | about 26,000 (lock 52,000, size check 1.5 times that) | about 55,500 placed | slice_place_r8 |
| top's own cells | about 16,000 | 17,336 placed | top_place_r4 |
| SLVT share | <= 35% of cells | 2.1% (slice), 2.9% (whole chip) | scripts/slvt_share.py on slice_cts_r3 and top_place_r2 |
| coverage | 90% of lines and branches | slice 99.4% / 96.4%, top 99.7% / 97.6% | signoff coverage on commit d46bf3d (runs/coverage_r1.rst) |
| mutants | 85% of 30 and 70% of 20 | 26 of 30 (86.7%) and 17 of 20 (85%) | signoff mutants run in a clean checkout of commit b601eee (CI's top_function step) |
| idle power | <= 15% of full load | 2.2% (slice netlist without parasitics) | scripts/idle_power.py on slice_place_r7 |
| IR drop | 1% slice, 2% top | not run | |
| global routing | no overflow | slice 524 (logic band, M2 and M4); top 0 | slice_route_r2, top_route_r1 |
| DRC, LVS, antennas, detailed routing | clean | top: 0 router and 0 antenna violations (flow's own checks); slice not detailed-routed; DRC and LVS not run | top_route_r1 |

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
| `make model` | the protocol models (outside CI) |

## Closed and open

Closed: the specification with its review table, interface and protocol
models; the full RTL of both levels; the testbench (eight sign-off runs, all
passing, and a ninth that fails, below); line and branch coverage at both
levels; constraints by mode; floorplans, pins, grids and scan stitching of
both levels; placement within the phase's target at both levels; the fit
loop's 100 ps reserve after the slice's clock tree; the project's own checks
(scan shift, reset X check, flat timing, SLVT share, idle power, clock
report, fit loop); scan shift and the reset X check are seen to fail on
their bad inputs, and the fit-loop check failed on an early placement.

Open:

- Routing, GDS, hand-off views and every sign-off check after placement.
  The slice's logic band (the band below the macros, which holds every cell)
  overflows global routing by 524 on four layers (runs/slice_route_r2.rst);
  the top routed clean in the router's own count (runs/top_route_r1.rst,
  picture runs/mammoth_cte_route.png), but has no GDS without the slice's. `make` and `make signoff` are written but
  have not yet run to their end.
- Hit READs behind a replayed WRITE miss take up to 18 cycles, against 9,
  when hits come two cycles apart (bench run `replay_latency`, kept out of
  the sign-off run list and listed in signoff/pending). With hits four
  cycles apart the limit holds.
- The top's flow times scan_en into the slices at the functional period and
  misses by 314 ps after the tree (top_cts_r2); sign-off holds scan_en in
  both modes, so the path is the flow's alone, and scan shift runs at
  100 MHz.
- The slice has about 55,500 cells, 2.1 times the plan's estimate. The
  in-flight table depth that the sizing rule picks (8) saves 1.8% and breaks
  the 9-cycle limit under load, so it stays 16 (runs/ift_depth_trial.rst).
- Mutants pass their bars (26 of 30, 17 of 20, on commit b601eee), with
  seven survivors: eviction of the wrong way (7), the arbiter's turn (17),
  an inverted acknowledge synchronizer (21), a root gate held open (26), the
  occupancy valid reset (101), the LRU reset value (107) and the replay stop
  (111). Port tests written for 7, 17 and 101 catch hand-made copies of
  those changes (runs/coverage_r1.rst) but not the sign-off command's own
  mutants, so those copies were not the same change. 21, 26 and 107 change
  no port; 111 waits on the latency miss above.
- Each slice drives cmd_id[4] from a constant (16 table entries), so eight
  endpoints of the top have no timed path (an early sign-off item in
  signoff/pending).
- The credit loop from a slice back to the distributor is 7 cycles, against
  the specification's "under six" (bench figure write_burst_per_kcycle 863).
- Equivalence, crossings, gate-level simulation, power, IR drop, DRC and LVS
  have not been run; the own checks have run only on placed or clock-tree
  databases.
- RTL freeze has not been declared.
