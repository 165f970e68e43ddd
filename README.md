# Mammoth-CTE

Mammoth-CTE is the compressed-memory translation engine of a CXL memory
expander. It takes host line requests from the CXL.mem transaction layer,
finds where each compressed line lives in its 4 KiB device set, and issues
sector commands on eight DDR5 subchannels, fetching and writing back its
placement metadata over two metadata ports. The top level `mammoth_cte`
places eight copies of one hardened partition, `cte_slice`, with six SRAM
macros each (48 in all), in ASAP7 at 850 MHz.

![mammoth_cte routed](runs/mammoth_cte_route.png)

*mammoth_cte after routing (run top_route_r2, commit 2d16534): eight copies
of cte_slice, north row R0 and south row MX, with the top's own logic in the
spine. The routed slice, with the router's violation markers over its logic
band, is in runs/cte_slice_route.png.*

**Status: not signed off.** The first full pass has run on the RTL frozen at
commit 7b8f0e0: both levels have a routed database and a GDS (slice_route_r4,
top_route_r2). The slice is routed dirty, since its logic band overflows
global routing by 12,365 and detailed routing was stopped after iteration 1
with 241,842 violations. The slice's full `signoff` run ended SIGNOFF FAIL
with 19 checks passing; the top's full run was killed by the kernel for
memory before its verdict (runs/signoff_r1.rst). The figures below come from
the runs named in each row, on the flow of commit 2d16534 unless the row
says otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | slice routed: setup -712 ps at SS (2,795 of 14,490 endpoints), -68 ps at FF; top routed: -307 ps at SS | signoff_r1 |
| hold, every mode and corner | >= 0 | slice -40 to -48 ps on scan SI pins; top -108 ps at SS, -78 ps at FF (565 endpoints, metadata into the crossbar) | signoff_r1 |
| placement target of this phase | WNS no worse than -59 ps | slice placed -0.4 ps, tree -1.4 ps (ideal then propagated clocks) | slice_route_r4 |
| fit-loop reserve for the change order | >= 100 ps at SS | 121.2 ps after the tree of slice_cts_r4 (earlier RTL); not measured on the frozen RTL | scripts/fit_loop.tcl |
| hit throughput | 1,000 translations per 1,000 cycles | 1,000 | bench run `workload` (signoff_r1) |
| hit READ latency | <= 9 cycles | 8 isolated, at most 9 behind a replayed WRITE | bench runs `latency`, `replay_latency` |
| slice cells | about 26,000 (lock 52,000, size check 1.5 times that) | 55,687 synthesized, 58,670 routed | signoff_r1, slice_route_r4 |
| die area | goals set at RTL freeze | slice 25,516 um2 (goal 25,600); top 260,931 um2 (goal 261,000) | signoff_r1 (slice), check_floorplan (top) |
| SLVT share | <= 35% of cells | 2.5% (slice), 2.5% (whole chip) | scripts/slvt_share.py on the final databases |
| coverage | 90% of lines and branches | slice passes (signoff_r1); earlier slice 99.4% / 96.4%, top 99.7% / 97.6% | signoff_r1, runs/coverage_r1.rst |
| mutants | 85% of 30 and 70% of 20 | top 26 of 30 and 16 of 20 (commit ef90c53); the slice's check in signoff_r1 lost two processes to memory | signoff mutants, signoff_r1 |
| power | | slice 35.5 mW (sign-off power check passes) | signoff_r1 |
| IR drop | 1% slice, 2% top | slice passes; top not reached | signoff_r1 |
| global routing | no overflow | slice 12,365 (logic band, M2 and M4); top 0 | slice_route_r4, top_route_r2 |
| DRC, LVS, detailed routing | clean | slice: 756 shorts, 9 DRC rule groups, LVS fails; top: 0 router violations, DRC and LVS not reached | signoff_r1 |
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
| `make model` | the protocol models (outside CI) |

## Closed and open

Closed: the specification with its review table, interface and protocol
models; the full RTL of both levels, frozen at commit 7b8f0e0; the testbench (ten
sign-off runs, all passing); line and branch coverage at both
levels; constraints by mode; floorplans, pins, grids and scan stitching of
both levels; placement within the phase's target at both levels; routed databases and GDS of both levels (dirty at the slice); the fit
loop's 100 ps reserve after the slice's clock tree; the project's own checks
(scan shift, reset X check, flat timing, SLVT share, idle power, clock
report, fit loop); scan shift and the reset X check are seen to fail on
their bad inputs, and the fit-loop check failed on an early placement.

Open:

- The slice does not route: its logic band holds 66% of its area in cells
  on four layers, global routing overflows by 12,365 and detailed routing,
  stopped after iteration 1, leaves 241,842 violations, so routing, DRC,
  LVS, slack and slew fail in the slice's sign-off run (signoff/pending,
  runs/slice_route_r4.rst, runs/signoff_r1.rst). The closure directions in
  runs/slice_route_r3.rst (less cell area from synthesis, a partial opening
  of the macro band) have not been tried.
- The top's full sign-off run was killed by the kernel for memory when it
  ran beside the slice's, and must be made again alone. The checks it
  printed before it stopped fail on slack (-307 ps setup at SS, -108 ps
  hold), slew, clocks (port skew), crossings, equivalence and the slice's
  LEF, since the top was routed on the slice's clock-tree views and
  finished on its final ones. Its misses are not yet in signoff/pending.
- The slice's mutation check in the same run lost two Yosys processes to
  memory (16 of 30), so its figure does not stand; the top's check on the
  same RTL and bench catches 26 of 30 and 16 of 20.
- The project's own checks ran on the final databases for the floorplan
  (slice 23 of 23; top channels 11.96 to 12.01 um against 12, listed in
  signoff/pending), the SLVT share, the clock reports of both levels and the
  reset X checks. Flat timing at SS and FF, scan shift of the final
  netlists and the idle-power ratio have not run on the final netlists.
- Hand-off views: `make` writes them, but the top's views and
  build/handoff have not been written in this pass.
- The top's flow times scan_en into the slices at the functional period
  (-323 ps after global route); sign-off holds scan_en in both modes.
- The slice has about 55,700 cells, 2.1 times the plan's estimate. The
  in-flight table depth that the sizing rule picks (8) saves 1.8% and breaks
  the 9-cycle limit under load, so it stays 16 (runs/ift_depth_trial.rst).
- Mutant survivors of the top's check on commit ef90c53: eviction of the
  wrong way (7), the arbiter's turn (17), an inverted acknowledge
  synchronizer (21), a root gate held open (26), and in the control set 94,
  102, 108 and 111. 21 and 26 change no port.
- Each slice drives cmd_id[4] from a constant (16 table entries), so eight
  endpoints of the top have no timed path (an early sign-off item in
  signoff/pending), and the slice's structure check lists it as a constant
  output.
- The credit loop from a slice back to the distributor is 7 cycles, against
  the specification's "under six" (bench figure write_burst_per_kcycle 863).
- RTL freeze is declared at commit 7b8f0e0 (doc/spec.rst, RTL freeze). The
  bench gained the run `displace_small` after it, with no RTL change.
