# Mammoth-CTE

Mammoth-CTE is the compressed-memory translation engine of a CXL memory
expander. It takes host line requests from the CXL.mem transaction layer,
finds where each compressed line lives in its 4 KiB device set, and issues
sector commands on eight DDR5 subchannels, fetching and writing back its
placement metadata over two metadata ports. The top level `mammoth_cte`
places eight copies of one hardened partition, `cte_slice`, with six SRAM
macros each (48 in all), in ASAP7 at 850 MHz.

![mammoth_cte routed](runs/mammoth_cte_route.png)

*mammoth_cte after routing (run top_route_r5, flow of commit 6900740): eight
copies of cte_slice, north row R0 and south row MX, with the top's own logic
in the spine. The routed slice of slice_route_r5, with the router's markers
in magenta over the centre of its logic band, is in runs/cte_slice_route.png;
both pictures are written by flow/picture.py (`make pictures`).*

**Status: not signed off.** The first full pass ran on the RTL frozen at
commit 7b8f0e0: the slice of record is slice_route_r5 (flow of commit
279b157) and the top top_route_r5 (flow of commit 6900740), both routed
with GDS and hand-off views, the slice dirty. The slice's full `signoff`
run ends SIGNOFF OPEN with 22 checks passing (signoff_r3); the top was
judged a group of checks at a time (runs/signoff_r4.rst), since its full
run and its lvs check need more memory than the machine's 47 GB.

Since then the plan has changed after its review (doc/design_review.rst,
rows R4), and the work stands between the two passes:

- The slice has a new floorplan (commit 213e430): the four 256x128 macros
  in two stacked columns along the west and east edges with their pins
  facing the logic, the tags back to back at the north edge, and the pins
  between the columns. On the frozen netlist it routes globally with no
  overflow (5,157 in slice_route_r5), and the fit loop reads 112.2 ps at SS
  after the tree once the flow SDC asks for its reserve (runs/slice_grt_r7.rst).
- Three RTL changes answer signoff_r4's boundary misses: `busy` from a
  register, the core reset registered once per region inside the slice,
  and the metadata responses registered at the slice's pins (commits
  6a009f2, 3419559 and a68b7b8). The bench passed all its runs on them,
  but the top's mutation check fell below its bars (24 of 30 against 26),
  so they were reverted (commit fd574b2) until the directed runs for the
  new survivors are ready. The RTL in the tree is still that of 7b8f0e0.
- The top's outline follows the new slice with channels drawn at 11.88 um
  (commit 790b265).

No slice or top has yet been built on these: the figures below still come
from the runs named in each row, with the sign-off configuration of commit
a30118f, and every miss stands in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | slice routed: setup -500 ps at SS (3,927 of 14,490 endpoints), -240 ps at TT, -130 ps at FF; top: -120.6 ps at SS (101 of 11,373 endpoints: slices' busy into the root gates' enables, the reset into the slices, md_rsp_valid), met at TT (+98.9 ps) and FF (+161.7 ps); flat across the hierarchy -675.5 ps at SS | slice signoff_r3; top signoff_r4, flat timing |
| hold, every mode and corner | >= 0 | slice -13 ps at SS to -44 ps at FF on scan SI pins; top +1.6 ps at SS, -1.6 ps at TT, -13.1 ps at FF (22 endpoints inside the crossbar); flat -86.8 ps at FF | slice signoff_r3; top signoff_r4, flat timing |
| placement target of this phase | WNS no worse than -59 ps | slice placed +0.2 ps, tree +0.7 ps (ideal then propagated clocks) | slice_route_r5 |
| fit-loop reserve for the change order | >= 100 ps at SS | -238.0 ps on the routed slice of record; 112.2 ps after the tree on the macro-column floorplan (frozen netlist, placement parasitics) | scripts/fit_loop.tcl, signoff_r3, slice_grt_r7 |
| hit throughput | 1,000 translations per 1,000 cycles | 1,000 | bench run `workload` (signoff_r3, signoff_r4) |
| hit READ latency | <= 9 cycles | 8 isolated, at most 9 behind a replayed WRITE | bench runs `latency`, `replay_latency` |
| slice cells | about 26,000 (lock 52,000, size check 1.5 times that) | 55,687 synthesized, 59,126 routed | signoff_r3 |
| die area | slice at most 25,600 um2, top at most 262,000 um2 (locked goals) | slice 25,516 um2, and 25,506 um2 on the new floorplan; top 260,932 um2, and 259,634 um2 from the new slice's outline (not built) | signoff_r3, signoff_r4, slice_grt_r7, flow/mammoth_cte/outline.py |
| SLVT share | <= 35% of cells | 1.7% (slice), 1.8% (whole chip) | scripts/slvt_share.py on the final databases |
| idle power | <= 15% of full load | 2.3% (slice standard cells, 0.1395 of 5.9645 mW) | scripts/idle_power.py, signoff_r3 |
| coverage | 90% of lines and branches | slice 99.7% / 97.5%; the top passes | signoff_r3 |
| mutants | 85% of 30 and 70% of 20 | slice 27 of 30 and 16 of 20 (full run); top 26 of 30 and 16 of 20 (every bench run, commit a96abff) | signoff_r3, top mutants run alone |
| power | | slice 35.4 mW (29.5 mW of it in the macros); top 289.9 mW, its power check passes | signoff_r3, signoff_r4 |
| IR drop | 1% slice, 2% top | slice 0.50%; top 15.95% on VDD (the spine's first-row rail, fed at 11 points), 2.82% on VSS; with the grid halo fixed, 2.75% on VDD (IR alone) | signoff_r3, signoff_r4, top_route_r6 |
| global routing | no overflow | slice 5,157 (over u_mem2 and in the logic band), 0 on the new floorplan; top 0 | slice_route_r5, slice_grt_r7, top_route_r5 |
| DRC, LVS, detailed routing | clean | slice: 76,195 markers of the routing check, 9 DRC rule groups, LVS 867 shorts; top: routing check passes (0 router violations), DRC 11 rule groups, most markers inside the slices near their spine edges (the slices' dirty route), LVS without a verdict (killed for memory, three times) | signoff_r3, signoff_r4 |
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
models; the full RTL of both levels, frozen at commit 7b8f0e0; the testbench
(twelve sign-off runs, all passing at both levels); line and branch coverage
and the mutation bars at both levels; constraints by mode; floorplans, pins,
grids and scan stitching of both levels; placement within the phase's target
at both levels; routed databases, GDS and hand-off views of both levels
(dirty at the slice); structure, crossings, equivalence, RTL and gate-level
simulation at both levels; the top's root gates' slew and its scan port
buffers (electrical items of signoff_r2); the project's own checks, all run
on the final files (scan shift, reset X check, flat timing, SLVT share, idle
power, clock report, fit loop, floorplan). Scan shift and the reset X check
are seen to fail on their bad inputs, the fit-loop check failed on an early
placement, and the picture generator stops on a marker report without
markers.

Open (each with its figure in signoff/pending):

- The slice of record does not route: its band of macros left 5,157
  global-route overflow and 144,560 router violations after iteration 1
  (runs/slice_route_r5.rst), and routing, DRC, LVS, slack, slew and clock
  skew fail in its run (signoff_r3). Opening the band made it worse
  (runs/slice_band_r6.rst). The macro-column floorplan that replaces it
  routes globally with no overflow on the frozen netlist
  (runs/slice_grt_r7.rst), but it has not been detailed-routed or signed
  off. A build of it on the changed RTL (slice_route_r6) placed with a
  fit-loop slack of 202 ps at SS with ideal clocks before it was stopped. The
  fit loop's reserve after routing is open (-238.0 ps on the slice of
  record; 112.2 ps at the tree on the new floorplan).
- The top (signoff_r4, on top_route_r5): setup -120.6 ps at SS, from each
  slice's busy output into its root clock gate's enable (the gate is
  clocked ahead of the slice, and busy leaves the slice about 1.08 ns after
  its clock pin), from the per-slice reset registers into core_rst_n
  (-110.5 ps: the top's registers sit about 500 ps after the slices' clock
  pins at SS, and the slice's view asks 557 ps of setup there) and into
  md_rsp_valid (-43.8 ps); hold -13.1 ps at FF on 22 endpoints inside the
  crossbar; slew at 2 pins (331.7 ps); port skew 96.0 ps against 58.8 ps;
  clock slew 74.2 ps at TT on 3 pins; IR drop 15.95% on VDD and 2.82% on
  VSS. The VDD drop sits on the spine's first-row rail, which met the
  grid's M5 straps at only 11 points because the straps stopped at the
  slices' 1.0 um grid halo; commit e09218c sets that halo to 0.2 um, and on
  that layout (top_route_r6, judged for IR alone) VDD reads 2.75% and VSS
  2.82%, both at slice centres. DRC shows the same 11 rule groups as in signoff_r3, most markers inside the slices near their spine edges. Since top_route_r4 one reset register per
  slice is copied at the floorplan (synthesis had merged the eight), hold
  repair uses the HB delay cells (2,836 hold buffers in place of 6,979),
  the M8 pitch is 10.24 um about the spine, and the flow's SDC cuts setup
  from scan_en and sets a 200 ps slew target (runs/top_grt_t1.rst,
  runs/top_route_r5.rst).
- tool: the sign-off command cannot judge the top whole on this machine.
  Two full runs of the top were killed by the kernel for memory, and the
  lvs check alone grew to 47 GB and was killed with no verdict, in
  signoff_r2, again in signoff_r3, and a third time with one core on
  signoff 1.6d (49.0 GB after 9 min). The top's lvs row in signoff/pending
  says what stands in its place (the router's clean result and the routing check). Judged in
  groups, the top's goals check errs in each run on the figure that the
  other measures; each of its two goals passes in the run that measures it.
- Flat timing across the hierarchy (scripts/flat_timing.py, both final
  netlists and SPEFs, top_route_r5): setup -675.5 ps at SS (inside a slice;
  -156.9 ps across a boundary), and hold -86.8 ps at FF from a slice's
  write-back buffer into the crossbar, 74 ps worse than the top's sign-off
  hold.
- The top's channels between slices measure 11.96 to 12.01 um against at
  most 12 um.
- The slice has about 55,700 cells, 2.1 times the plan's estimate. The
  in-flight table depth that the sizing rule picks (8) saves 1.8% and breaks
  the 9-cycle limit under load, so it stays 16 (runs/ift_depth_trial.rst).
- Mutant survivors. Slice, commit 02cd355: the ring-side acknowledge
  synchronizer inverted (15), padding bit 24 of the tag write word (20), a
  hint valid bit kept through a refill (23), a scan line bit cleared where
  it is never read (91), a dirty bit kept on an invalid way (97), the hint
  buffer's merge-ready term (98) and the valid test of the flush scan (104).
  Top, commit a96abff (the same as at ef90c53): eviction of the wrong way (7), the arbiter's turn
  (17), an inverted acknowledge synchronizer (21), a root gate held open
  (26), and in the control set 94, 102, 108 and 111. 21 and 26 change no
  port; that 15, 20, 91, 97 and 104 change no port or readable register
  rests on reasoning over the RTL, not on a proof.
- Each slice drives cmd_id[4] from a constant (16 table entries), so eight
  endpoints of the top have no timed path in either mode.
- The credit loop from a slice back to the distributor is 7 cycles, against
  the specification's "under six" (bench figure write_burst_per_kcycle 863).
- RTL freeze is declared at commit 7b8f0e0 (doc/spec.rst, RTL freeze). The
  bench gained the runs `displace_small`, `cache_policy` and
  `status_counters` after it, with no RTL change.
