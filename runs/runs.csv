run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,utilization,note
slice_place_r1,2026-12-22,cte_slice,placed,-4198,-27654500,-6.1,1.51,,7582,62409,55.2%,scan_en launched on ring_clk into core flops; worst reg-to-reg -180 ps; no setup repair at placement
slice_place_r2,2026-12-22,cte_slice,placed,-3869,-3870,-5.5,1.54,,7411,59968,54.5%,ring_rst_n budget of 5 ns counted into the core synchronizer's 1176 ps bound; worst reg-to-reg -0.7 ps after setup repair at placement
slice_place_r3,2026-12-22,cte_slice,placed,-0.3,-0.3,-0.9,1.50,,7474,58036,54.8%,ideal clocks at SS; worst path u_displace.state to u_displace.blocker_count; SLVT 0.7% of cells; early sign-off PARTIAL with lock sdc constrained exceptions and taps passing
slice_place_r4,2026-12-22,cte_slice,placed,-1.4,-2.4,0.8,1.41,,7125,54643,,newer RTL (fewer cells); ideal clocks at SS; worst path into s4_old_window[214]; SLVT 1.0% of cells
slice_place_r5,2026-12-22,cte_slice,placed,-45.6,-7112,-8.8,1.47,,7258,55483,,RTL as of 21:36; ideal clocks at SS; within the placement target of -59 ps; worst path u_tag1.u_ram/rd_out through the tag compare and way select into s4_old_window[138]; SLVT 3.0% of cells
top_place_r1,2026-12-22,mammoth_cte,placed,-1481,-913697,-921.7,,,,,,slice views from the placed slice carry a 1024 ps clock latency; top outline 693.6 x 374.8 um; floorplan check 23 of 24 (channel compared without tolerance)
slice_cts_r1,2026-12-22,cte_slice,clock tree (repair stopped),-57,-5896,,,,,,,propagated clocks at SS after 590 repair iterations of 1464 failing endpoints; first worst endpoint the clock gate enable _99534_/ENA at -222 ps; stopped for time
top_place_r2,2026-12-22,mammoth_cte,placed,-942,-563118,-59.8,0.96,,3306,32625,79.8%,slice views from the clock tree (latency 349 to 480 ps); all failing paths are scan paths timed at the functional period; -511 ps once scan_out is cut for setup in func
ift_depth_trial,2026-12-22,cte_slice,bench,,,,,,,,,IFT_DEPTH 8 saves 1.1k of 61k generic cells but the latency run misses 9 cycles; depth stays 16
slice_place_r6,2026-12-23,cte_slice,placed,-26.7,-940,,,,,,54%,RTL of commit 4b8d57e; ideal clocks at SS; worst path into s4_old_window[10]
slice_cts_r2,2026-12-23,cte_slice,clock tree (repair stopped),-54.5,-3835,,,,,,,repair stalled after 1300 rounds on the enable of a 257-register clock gate and on s4_old_window; stopped
slice_place_r7,2026-12-23,cte_slice,placed,-1.2,-1,,,,,,54%,commit 2aa4406: nibble from both ways; ideal clocks at SS
slice_cts_r3,2026-12-23,cte_slice,clock tree,-29.2,-428,-55.3,,,,,,clock gates split to 32 registers; 5842 hold buffers (4947 on scan SI pins); hold WNS with 20 ps margin
slice_route_r1,2026-12-23,cte_slice,global route (stopped),,,,43883,,,,,18830 overflowing gcells after 10 of 30 extra iterations; overflow over the macros; stopped
top_place_r3,2026-12-23,mammoth_cte,placed,0.3,0,,,,,,,commit 2937480 flow; slice views from slice_cts_r3; scan chains snake through the slices
top_cts_r1,2026-12-23,mammoth_cte,global route,-895,-3804,-133.6,0,,,23714,,after global-route repair; top registers balanced about 640 ps after the slice pins (27 delay buffers); worst setup scan_en to a slice's ring_clk flops
slice_place_r8,2026-12-23,cte_slice,placed,1.8,0,,,,,,52.0%,commit b21c6de flow: macro band kept out; chains grouped by clock net; ideal clocks at SS
slice_cts_r4,2026-12-23,cte_slice,clock tree,1.1,0,-32.0,,,,,,commit 8ce093e: SRAM leaves from the free tree; 1140 hold buffers; hold WNS against a 10 ps margin; fit loop 121.2 ps
top_place_r4,2026-12-23,mammoth_cte,placed,0.4,0,,,,,17336,,commit ae7dd3f flow; slice views from slice_cts_r4
top_cts_r2,2026-12-23,mammoth_cte,clock tree,-313.5,-1767,-94.6,,,,,,delay buffer derate 0.6; worst setup scan_en into the slices (flow-only path); hold on scan SI pins
slice_route_r2,2026-12-23,cte_slice,global route (failed),,,,524,,,,,flow of commits e27865a and b601eee; layer adjustments 0.15/0.05; clock NDRs off; incremental route stopped (GRT-0116 then EST-0005); not detailed-routed
top_route_r1,2026-12-23,mammoth_cte,routed (no GDS),-373.7,-2791,-79.4,0,0,256028,223361,,flow of commit ae7dd3f; WNS/TNS/hold from global-route repair; 3691 hold buffers; detailed route 9347 to 0 violations; 0 antenna violations; area and instances include slices and fill
slice_route_r4,2026-12-23,cte_slice,routed with GDS (detailed route stopped after iteration 1),-712,,-44,12365,241842,7682,58670,,RTL freeze 7b8f0e0 from an empty build; placed WNS -0.4 ps; tree WNS -1.4 ps and 1240 hold buffers; WNS/hold from signoff_r1 at SS; DRC count is the router's
top_route_r2,2026-12-23,mammoth_cte,routed with GDS,-307,,-108,0,0,65279,496636,,routed on the slice's clock-tree views and finished with GDS after the slice's; detailed route 7712 to 0 violations; 4136 hold buffers at the tree and 424 after global route; WNS/hold from signoff_r1 at SS; area and cells include eight slices
signoff_r1,2026-12-23,both,full sign-off run,,,,,,,,,slice SIGNOFF FAIL with 19 checks passed; the top's run was killed by the kernel for memory before its verdict (runs/signoff_r1.rst)
top_route_r3,2026-12-23,mammoth_cte,routed with GDS,-303,,-61,0,0,,,,rebuilt from synthesis on the slice's final views (commit ab00dcf flow); 4831 hold buffers at the tree and 4473 after global route; detailed route 10011 to 0 violations in 60 min; WNS/hold from signoff_r2 (setup SS; hold FF)
signoff_r2,2026-12-23,both,full sign-off run,,,,,,,,,slice SIGNOFF OPEN with 21 checks passed (mutants then pass alone at 27 of 30 and 16 of 20 with every bench run); top judged a check at a time after two full runs died for memory; lvs of the top has no verdict (runs/signoff_r2.rst)
slice_route_r5,2026-12-24,cte_slice,routed with GDS (detailed route stopped after iteration 1),-500,-787500,-44,5157,144560,7676,59126,56.7%,flow of commit ad7f1da on the frozen RTL from an empty build: ABC buffers removed (6250); band window of 1080 um2 below the tags; density 0.62; placed WNS +0.2 ps; tree WNS +0.7 ps and 1077 hold buffers; WNS/TNS/hold from signoff_r3 (setup SS; hold FF); DRC count is the router's (signoff's checker counts 76195)
top_route_r4,2026-12-24,mammoth_cte,routed with GDS,-337,-22090,-93,0,0,3729,26026,,flow of commit 279b157 on the views of slice_route_r5: M5-to-M8 stacks at 7 cut rows; scan_out port buffers; root gates ICGx4; 3667 hold buffers at the tree and 3312 after global route; detailed route 9620 to 0 violations in 62 min; WNS/TNS/hold from signoff_r3 at SS; cell area is the top's own
signoff_r3,2026-12-24,both,sign-off of the rebuilt levels,,,,,,,,,slice SIGNOFF OPEN with 22 checks passing (mutants pass in the full run); the top judged in groups for memory; top IR 13.5% on VDD (runs/signoff_r3.rst)
top_grt_t1,2026-12-24,mammoth_cte,global route,-152.9,,3.4,0,,,,,commits 862fdfe 241b12b 9753792 on the views of slice_route_r5: reset register per slice (register to pin 101 ps; reset path -136.6 ps); HB delay cells freed (512 + 565 hold buffers); M8 pitch 10.24 um; worst setup a 608 ps slew wire into u_slice5/md_rsp_valid; OpenSTA on the global route
top_grt_t2,2026-12-24,mammoth_cte,global route,-149.3,,-10.7,0,,,,,as top_grt_t1 with setup from scan_en cut in the flow SDC and delay-buffer derate 0.45: worst slice-to-top path 173.8 to 88.2 ps while the top-to-slice paths stayed; derate back to 0.6
slice_band_r6,2026-12-24,cte_slice,global route,-23.1,-146.8,4.0,28466,,,,,"experiment: macro band open to cells outside the halos at density 0.50 (flow of commit f96e196 with SLICE_BAND_KEEPOUT=open; WNS, TNS and hold after the tree); global-route wirelength 1,012,124 um against 884,855 in slice_route_r5; 25137 of the 28119 overflow that its congestion report lists lie on gcells of no capacity over the macros (scripts/congestion_bins.py); not kept"
top_route_r5,2026-12-24,mammoth_cte,routed with GDS,-120.6,,-13.1,0,0,3824,25602,80.3%,flow of commit 6900740 on the views of slice_route_r5: reset register per slice; HB delay cells for hold (2519 + 317 hold buffers); M8 pitch 10.24 um; flow SDC cuts setup from scan_en and sets 200 ps slew; detailed route 9411 to 0 in 75 min at 8 threads; WNS and hold from signoff_r4
signoff_r4,2026-12-24,mammoth_cte,sign-off in groups,-120.6,,-13.1,,,,,,"top of top_route_r5 judged a group at a time: routing passes; slack clocks electrical ir levels open; IR 15.95% VDD (first-row rail fed at 11 points) and 2.82% VSS; DRC 11 rule groups as in signoff_r3, inside the slices (runs/signoff_r4.rst)"
top_route_r6,2026-12-24,mammoth_cte,routed with GDS,,,,0,0,,,,"flow of commit e09218c (slices' grid halo 0.2 um) on the views of slice_route_r5; judged for IR only: VDD 2.75% (15.95% in signoff_r4) and VSS 2.82%, both at slice centres; other checks not run"
slice_grt_r7,2026-12-24,cte_slice,global route,,,,0,,,,,macro-column floorplan on the frozen netlist (flow of commit 213e430): runs F (density 0.50; fit loop 47.4 ps) G (pin-edge strips; not kept) H (flow SDC asks the loop for 100 ps; fit loop 112.2 ps at SS); wirelength 789309 um against 884855 in slice_route_r5 (runs/slice_grt_r7.rst)
slice_route_r6,2026-12-24,cte_slice,placed (stopped in the clock tree),0.1,0,,,,,55770,,first build on the changed RTL (commits 6a009f2 3419559 a68b7b8; reverted afterwards in fd574b2) with the macro-column floorplan: synthesis 55770 cells (6675 ABC buffers removed at the floorplan); killed once by the kernel for memory in placement beside mutant runs and restarted; placed WNS +0.1 ps and fit loop 202.0 ps at SS with ideal clocks; stopped in the clock tree by the end of the session
slice_eco_t1,2026-12-24,cte_slice,ECO at global route,-371.8,-517218,13.9,,,8058,62860,,"change order by eco/slice_eco.tcl on a copy of the current base at global route (base -9.9 ps WNS and 194.0 ps fit loop; same STA setup with placement parasitics); 48 cells added (2 flops) and 0 of 62812 moved; equiv proves 7057 registers against the patched RTL synthesis; scan shift passes; fit loop -247.3 ps at SS since the base border trees end 226 ps after the free flags (ECO document, Trial at global route)"
slice_route_r6,2026-12-25,cte_slice,routed (5 markers left; route fix tried on a copy),-114.4,,-4.9,0,5,,55770,58%,changed RTL of commit 2b6b497 on the macro-column floorplan (flow of commit 6dfa43d): global route overflow 0 and 797388 um; detailed route ended at iteration 25 with 5 shorts at u_tag1's M4 pins (43589 to 5); fit loop 13.1 ps routed against 194.0 ps at global route; grid check fails (rails between the columns cut off); slack and slew judged by signoff groups (signoff_r5) (runs/slice_route_r6.rst)
signoff_r5,2026-12-25,cte_slice,sign-off in groups (slack electrical clocks grid equiv rtl routing),-114.4,,-4.9,,,,,,slice_route_r6 before its route fix: equiv passes; grid fails (connected VDD and VSS); slack open (-114.4 ps setup at SS on 1552 endpoints; -4.9 ps hold at FF on 13); electrical open (146 pins over slew at SS; 3 scan_out ports without buffer) (runs/slice_route_r6.rst)
top_grid_t1,2026-12-25,mammoth_cte,floorplan with static IR analysis,,,,,,,,,own analysis of the top floorplan on the new slice outline with each slice as a 35.4 mW sink (reads 2.75% on top_route_r6 as sign-off did): 1.6 um M8 pairs at 10.24 um 3.09%; M9 at 10 um 2.96%; M9 3.2 um 3.06%; M8 pairs at 5 um 1.96%; 0.8 um pairs at 5 um 2.08%; 0.8 um pairs at 2.48 um 1.20% VDD and 1.22% VSS (kept; doc/flow.rst)
top_route_r7,2026-12-25,mammoth_cte,routed with GDS,-39.6,,0,0,0,,,,flow of commit 5ad9f2f on the clock-tree views of slice_route_r6 (SLICE_VIEW_STAGE=cts): port skew balancing after the tree took the port registers from -81.4/+54.0 to -25.7/+51.4 ps of the mean with 57 buffers; global route overflow 0 and 789948 um; detailed route 12577 to 0 markers in 6 iterations (2 h 4 min at six threads beside the slice); die 653.528 x 397.28 um (runs/top_route_r7.rst)
mutants_r2,2026-12-24,mammoth_cte,lock design bench mutants,,,,,,,,,top function checks on the RTL of commit 2b6b497 with the bench of commit 04b1010 (-j 4 beside the slice's route): pass; all set 27 caught with survivors 7 21 26 (one equivalent and one set aside); control set 16 caught and 2 hung with survivors 102 108; 3075 s
mutants_r3,2026-12-25,mammoth_cte,lock design bench mutants,,,,,,,,,"the same on commit 5ad9f2f (cmd_id bit 4 constant at the command ports), -j 3 beside two detailed routes: mutants fail at 25 of 30 because the kernel killed the survivors' equivalence proofs for memory (yosys exit -9); survivors 6 11 93 99 are the mutants that mutants_r2 set aside or proved equivalent; to be run again alone"
signoff_r6,2026-12-25,mammoth_cte,sign-off in groups (slack electrical clocks routing grid; design bench power ir),-39.6,,0,,,,,,top_route_r7: electrical and grid pass; slack open (-39.6 ps at SS on 95 crossbar endpoints; hold met); clocks open (port skew 64.2 ps; clock slew 228.7 ps at TT on 162 pins); the first ir run had 0 mW for each slice since the slice's own run had no power figure (runs/top_route_r7.rst)
mutants_r4,2026-12-25,mammoth_cte,lock design bench mutants,,,,,,,,,"top function checks on commit e5c45ad (RTL of 5ad9f2f, cmd_id bit 4 constant at the command ports) run alone at -j 4 beside a slice clock-tree repair: pass; all set 27 of 30 caught (1 proved equivalent, 1 set aside) with survivors 7 21 26; control set 18 of 20 caught (2 proved equivalent) with survivors 102 108; 3686 s"
slice_route_r7,2026-12-25,cte_slice,routed (5 markers left; route fix stopped at 74),-63.6,-43660,2.2,0,5,8017,55770,58%,"flow of commit da1dc65 (grid bridges, repair after global route, buffer removal off, slew and cap margins) on the RTL and floorplan of slice_route_r6 at 10 threads: tree repair -1.1 ps, global-route repair +0.1 ps, overflow 0 and 797244 um; detailed route 25 iterations to 5 markers at u_tag1 (43733 to 5) in 71 min; route fix stopped after 30 min at 74 violations; final stage by hand on the detailed route (build/s10_manual); fit loop 30.1 ps; flow final report connected (runs/slice_route_r7.rst)"
signoff_r7,2026-12-25,cte_slice,sign-off in groups on slice_route_r7,-63.6,-43660,2.2,,5,8017,60568,58%,"grid clocks ir equiv macros placement parasitics corners power drc gatesim rtl size structure crossings sdc constrained exceptions pass (ir 0.49% VDD 0.48% VSS; gatesim 24 of 24 with the bench of commit 9c94f16); slack fails (setup -63.6 ps at SS on 1528 of 15048 endpoints, +180.0 TT, +289.3 FF; hold met); electrical fails (24 slew pins at SS, worst 359 ps on SE pins of one gate, and scan_out 0 1 4 without buffer); routing fails on the 5 markers; lvs 6 of 7 (1 short); port skew 27.9 ps, clock slew 38.9 ps (runs/slice_route_r7.rst)"
mutants_r5,2026-12-25,mammoth_cte,lock design bench mutants,,,,,,,,,"top function checks with the bench run cache_sweep (commit 9c94f16) and busy_gating without scan_en pulses (6577c70), -j 4: pass; all set 28 of 30 caught (1 proved equivalent, 1 set aside) with survivors 21 26; control set 20 of 20 caught (2 proved equivalent); survivors not tried for equivalence (proof killed for memory, yosys -9); 1803 s"
top_grt_t3,2026-12-25,mammoth_cte,global route (trial folder build/s10_topgrt),-38.7,-99.8,5.9,0,,,,,"top on the clock-tree views of slice_route_r7 with the leaf split and 10 ps port window of commit b307cb0: overflow 0; repair at global route ended at -38.7 ps (16 endpoints, a split clock gate enable) with 603 hold buffers; not routed"
slice_route_r8,2026-12-25,cte_slice,global route (detailed route ended by the kernel's out-of-memory killer),-26.1,-55.2,,0,,,,,"flow of commit daf6776 (port buffers at scan_out, 70 ps setup and 40% slew margins after global routing) on the floorplan of slice_route_r7 at 8 threads: tree repair -4.6 ps; global-route repair ended at -24.4 ps in its own table (true -26.1 ps by sta on the routes' parasitics, 3 endpoints under 0, all root clock gate enables, 489 under the 70 ps margin); 420 slew buffers; detailed route killed in its second iteration when another run took the memory (23 GB peak); superseded by slice_route_r9"
slice_vt_eco_t1,2026-12-25,cte_slice,Vt-swap ECO on the routed slice_route_r7 (trial folder build/h_vt),-23.6,-360,2.2,,,,60568,,"flow/vt_eco.tcl on the routed database of slice_route_r7: 2971 cells swapped (2963 L to SL, 8 R to L) in 8 rounds, SS setup -63.6 to -23.6 ps (1528 to 44 endpoints), fit loop 30.1 to 109.8 ps, hold unchanged (FF +4.6 func, +2.2 shift), slew pins unchanged (24), SLVT share 3.0 to 7.8%; sign-off timing group read the same slack (runs/slice_vt_eco_t1.rst)"
idle_power_r1,2026-12-25,mammoth_cte,idle power on final netlists,,,,,,,,,"base (slice_route_r7, top_route_r7): slice 0 2.5% (0.1600 of 6.3771 mW), whole chip 9.3% (5.2941 of 56.9774 mW, top's own cells 3.9722 of 6.0120); change order on its placed slice: 2.5% and 9.3% (5.2973 of 56.9912 mW); limit 15%; routed ECO slice not measured (runs/idle_power_r1.rst)"
slice_eco_r1,2026-12-25,cte_slice,ECO detailed route ended in iteration 13 (1039 violations),,,,,,8022,60616,58.2%,"change order on slice_route_r7 (build/h_eco2, 3 threads): 48 cells added (2 flops), 0 of 60616 moved; DRT-1231 on two SE nets, third attempt routed; incremental global route took the wires of 294 untouched nets, router 8614 to 1039 violations in 12 iterations at 22 GB, ended to free memory for the base slice's route; before detailed route equiv (7057 registers against the patched RTL), frozen, goals, structure, crossings, placement pass; bench 16/16, coverage 3/3; fit loop -287.1 ps at placement estimate (base 134.6, routed base 30.1) (runs/slice_eco_r1.rst)"
slice_route_r9,2026-12-25,cte_slice,"detailed route finished at 3 markers, killed for memory while writing",-8.3,-16.8,10.0,0,3,,,,"flow of commit e98b564 (tag pair two sites west of the middle, clear of the M5 tracks; fixes of daf6776) at 6 threads in build/r9flow: tree repair -55.5 ps at a split clock gate enable; global route overflow 0; repair after global routing -8.3 ps (714 endpoints under its 70 ps margin, 4222 s), hold +10.0 ps; detailed route 25 iterations 44584 to 3 (one M3 spacing, two M4 shorts, places unknown) then killed by the kernel's out-of-memory killer while writing (23.4 GB peak, a CI trial beside it); no database; the queued final stage cleaned the route stage and was stopped (runs/slice_route_r9.rst)"
top_route_t11,2026-12-25,mammoth_cte,routed and signed off in groups (trial folder build/t11flow),-12.4,-30.5,-20.3,0,0,,,,"top with the flow of commit 14a30e0 (leaf split, 10 ps port window, 40 ps setup margin after global routing) on the routed views of slice_route_r7 at 7 threads: port registers -12.5 to +50.3 ps after the tree with 144 buffers; global-route repair -7.7 ps, 420 hold buffers; detailed route 7 iterations to 0 markers in 1 h 40 min (11.9 GB). signoff groups: clocks pass (port skew 52.7 ps at SS, clock slew 41.6 ps at TT), electrical corners parasitics sdc constrained exceptions placement macros grid routing equiv pass, structure passes with the cmd*_id[4] entry; slack fails (setup -12.4 ps at SS on 3 endpoints from cmd3_ready into a split gate; hold -20.3 ps at SS shift, -7.7 to -9.7 at TT and FF, 7 to 14 endpoints in the ring node); hold ECO repaired to +5.5 ps but its route stopped on DRT-1231 at 1432 violations; drc lvs power ir not run (runs/top_route_t11.rst)"
slice_eco_r2,2026-12-25,cte_slice,ECO detailed route to 4 markers (all at the base's u_tag1 markers),,,,,4,,,,"change order on slice_route_r7 with -allow_congestion in the incremental global route (commit 8f5020e), build/h_eco4 at 8 threads: 48 cells added (2 flops), 0 of 63164 moved, 97 nets without wires before detailed routing and none outside the changed and pin-access nets; detailed route 25 iterations 1123 to 4 in about 35 min, the 4 markers at u_tag1's pins where the base has its own 5; final report and GDS not finished, sign-off not run (runs/slice_eco_r1.rst)"
slice_vt_eco_t2,2026-12-25,cte_slice,Vt-swap ECO with clock gates on the routed slice_route_r7 (trial folder build/h_vt2),-23.5,-314,4.6,,,,60568,,"flow/vt_eco.tcl of commit a414b5e on the unswapped routed database of slice_route_r7 at 3 threads: 2884 cells swapped (2841 L to SL, 35 R to L, 8 R to SL) in 8 rounds, 37 of them clock gates (29 R to L, 8 R to SL), one gate swap undone for hold; stage's SS setup -69.9 to -23.5 ps (1614 to 36 endpoints, 33 to 0 at clock gate enables, t1 left 44 with 6), fit loop 30.1 to 111.9 ps, FF hold 4.6 ps unchanged (stage's, sign-off not run), slew 25 pins unchanged, SLVT 3.0 to 7.7%; 14 rounds reach -13.9 ps on 13 endpoints; finish, GDS and sign-off not run (runs/slice_vt_eco_t2.rst)"
flat_timing_t11,2026-12-25,mammoth_cte,flat timing of top_route_t11 with slice_route_r7,-694.2,-733836.3,-60.6,,,,,,"scripts/flat_timing.py on both final netlists and SPEFs (build/lead, two sta sessions side by side, 20.6 and 16.4 GB): SS setup WNS -694.2 ps inside a slice (path not read), worst across a slice boundary +14.2 ps (u_distributor.broadcast_request into slice 3's input queue); FF hold -60.6 ps across the boundary (slice 3's u_md.wb_buffer through md_req_data into the crossbar's column words), TNS -7814.1 ps; top_route_r5 gave -675.5 and -86.8 ps; cause of the hold miss: the fast view's single arc per output is its slowest path (md_req_data[110] 430 ps against 272 ps on its fastest), answered by the hold budget of commit 1ceb619"
top_route_t12,2026-12-25,mammoth_cte,routed and signed off in groups (trial folder build/t12flow),16.0,,-6.3,0,0,,,,"top with commits 75ad6df and 2f38a16 (early clock gates moved onto the register tree, register clock gates in SLVT) on the routed views of slice_route_r7 at 6 threads: gate _21163_ moved from 392.4 to 466.4 ps; port registers -10.8 to +49.2 ps with 141 buffers; global-route repair +26.7 ps setup, 540 hold buffers, hold +10.8 ps; detailed route 8 iterations to 0 violations in 1 h 37 min (12.9 GB). signoff groups: setup +16.0 / +153.6 / +207.6 ps at SS / TT / FF; hold +2.6 SS, +5.8 TT, -6.3 ps FF on 3 endpoints (u_cmd2 cmd_command scan shift, split gates 92 ps apart); clocks pass (port skew 52.5 ps, clock slew 39.5 ps); electrical corners parasitics sdc constrained exceptions size structure placement crossings grid equiv macros routing power ir pass; ir with slices at 35.9 mW each 1.24% (293.5 mW); drc lvs gatesim not run (runs/top_route_t12.rst)"
slice_route_r10,2026-12-25,cte_slice,"routed to 4 markers, Vt-swap ECO, final and GDS; signed off in groups",-23.2,-151.6,3.1,0,4,8065,60756,58.3%,"flow of r9 (commit e98b564 floorplan) from r9's tree in build/r9flow at 6 threads, alone for its detailed route: global-route repair -8.3 ps and hold +10.0 ps as in r9; detailed route 25 iterations 44584 to 4 markers (1 h 43 min, 23.4 GB); route fix stopped (306, 13, 4, 3 violations, with and without -allow_congestion); Vt-swap ECO of 24 rounds on the detailed route's database -56.2 to -23.2 ps (385 to 13 endpoints, 797 cells, 15 clock gates, SLVT 6.3%); signoff groups: electrical, clocks (port skew 36.0 ps, clock slew 41.8 ps), drc, ir (0.50%), power (35.9 mW), grid, placement, macros, size, structure, crossings, equiv, corners, parasitics, sdc, constrained, exceptions pass; slack fails on setup -23.2 ps at SS (13 endpoints into s4_old_window), +175.9 TT, +267.2 FF, hold met (+3.1 ps); routing 4 markers (3 M4 shorts at u_tag1's tag_rdata[31], 1 M3 spacing), lvs 6 of 7 (1 short); fit loop 112.9 ps (runs/slice_route_r10.rst)"
slice_eco_r3,2026-12-25,cte_slice,"ECO routed to 0 violations, final and GDS; signed off in groups",-867.3,,-0.1,,0,,,,"change order on slice_route_r10 (make eco-slice ECO_BUILD=build/eco_r10, 6 threads): 48 cells added (2 flops), 0 of 63352 moved, 95 nets rerouted and none outside them without wires; detailed route 22 iterations 1398 to 0, the base's 4 markers cleared too; signoff groups: placement, structure, frozen, routing, lvs (7 of 7), equiv, goals pass; setup -867.3 ps at SS on 1920 endpoints (u_fit.vector into u_status.border_count), -342.5 TT, -91.3 FF; hold -0.1 ps FF shift on 1 endpoint; electrical fails on 8 slew pins of the cut's eco_fit_cut4/5 and 2 unbuffered ring inputs; fit loop -832.6 ps; equiv against the patched RTL and goals pass (runs/slice_eco_r3.rst)"
top_route_t13,2026-12-25,mammoth_cte,routed and signed off in groups,14.0,,8.6,0,0,,,,"top with the flow of commit 3b51c5f (hold budget through the slice pins) on slice_route_r10's views, in build/flow at 8 threads: gate _21163_ moved from 393.9 to 489.6 ps; port registers -12.9 to +60.8 ps; global-route repair +31.5 ps setup at its 40 ps margin, 552 hold buffers, hold +9.6 ps; detailed route 8 iterations 12121 to 0 (1 h 17 min, 12.8 GB); GDS merged again with slice_route_r11. signoff groups with slice_route_r11's views: setup +14.0 / +127.2 / +185.0 ps at SS / TT / FF, hold +16.2 / +13.1 / +8.6 ps in both modes; clocks (port skew 48.6 ps, clock slew 42.7 ps), electrical, corners, parasitics, sdc, constrained, exceptions pass; with slice_route_r10's views (same figures) placement, macros, grid, routing, power (6.3 mW own cells), size, structure, crossings, equiv, rtl pass; channels 11.81 to 11.95 um; with slice_route_r12: timing 8 of 8, gatesim 24 of 24, ir 1.24% with the slice's own power, drc passes (528 of 2640 windows) (runs/top_route_t13.rst)"
slice_route_r11,2026-12-25,cte_slice,"sizing stage after routing on slice_route_r10, final and GDS; full sign-off run",-23.1,,,0,5,,,,"flow/timing_eco.tcl of commit 6484f89 (ECO_REPAIR=setup hold) on slice_route_r10's final database and SPEF at 6 threads (trial folder build/s13slice, copied into build/flow): 83 resizes (45 up, 38 Vt), 24 pin swaps, 16 of 63352 cells moved, 208 nets rerouted; repair's own +10.3 ps before rerouting; detailed route 23 iterations 3274 to 5 markers; signoff run --record: setup -23.1 ps at SS on 7 endpoints (s3_req[10] into s4_old_window[98], wire delays of 141.6 and 100.1 ps behind buffers with 30 and 72 loads); routing 5 markers at u_tag1 and VSS/net15559; lvs 6 of 7 (runs/slice_route_r11.rst)"
slice_eco_t4,2026-12-25,cte_slice,"sizing after routing on the change order's slice (trial, not routed)",-525.5,,,,,,,,"flow/timing_eco.tcl with ECO_KEEP_REGISTERS=1 on slice_eco_r3's routed database at 1 thread (build/s13eco), extraction in the session, ECO_STOP_BEFORE_ROUTE=1: SS setup -932.6 ps on 1920 endpoints before; 7063 registers and 240 clock gates kept; repair stopped at iteration 130 at -525.5 ps (119 cells resized, 10 pin swaps), gaining about 0.5 ps an iteration; nothing written (runs/slice_eco_t4.rst)"
slice_route_r12,2026-12-26,cte_slice,"buffering pass after routing on slice_route_r11 with the markers' nets routed again, final and GDS; signed off in groups",-13.8,-45.9,4.4,0,4,,,,"flow/timing_eco.tcl with ECO_BUFFER=1 and ECO_MARKERS=5_6_setup_eco_drc.rpt on slice_route_r11's routed database and final SPEF at 6 threads (build/s13slice, copied into build/flow): 8 buffers (3 to split loads), 25 resizes, 25 pin swaps, 3 of 63352 cells moved, 1125 nets rerouted (931 at the 5 markers); detailed route 26 iterations 9908 to 4 (50 min, 25.8 GB); stage's extraction -23.1 to -13.8 ps; signoff groups timing, layout, logic, decks: setup -13.8 ps at SS on 7 endpoints (disp_req[11] into clock gate _101050__split7's enable), hold +4.4 ps; 4 markers, M3 spacing to the rails at 104 to 110 um east, the u_tag1 shorts cleared; lvs 6 of 7 (VDD to net13693); gatesim 24 of 24 on its netlist; bench, coverage and mutants not rerun (runs/slice_route_r12.rst)"
flat_timing_t13,2026-12-26,mammoth_cte,flat timing of top_route_t13 with slice_route_r11,-672.5,-386453.6,-27.3,,,,,,"make -f scripts/checks.mk flat-timing (two sta sessions, 36 GB): through a slice boundary setup +8.2 ps and hold +14.5 ps (-60.6 ps on t11 before the hold budget); setup -672.5 ps on a core_clk to ring_clk crossing inside a slice (u_ring.status_held into status_ring) that the flat run times without the slice's path-delay exception; top ports -72.4 ps setup (cmd1_addr) and -27.3 ps hold (scan_in[3], md1_req_ready, req_tag[11]) with budgets at the flat mean arrival; FAIL (runs/flat_timing_t13.rst)"
slice_route_t13,2026-12-26,cte_slice,"route of the nets at slice_route_r12's markers (trial, stopped)",,,,,67,,,,"flow/timing_eco.tcl with ECO_REPAIR empty and ECO_MARKERS=5_8_combined_drc.rpt on slice_route_r12's routed database at 6 threads (build/s13slice): 1162 nets within 5 um of the 4 M3 markers rerouted; detailed route 10552 to 67 violations in 18 iterations, stalled at 67 and stopped for the end of the session; nothing written (runs/slice_route_t13.rst)"
top_lvs_r1,2026-12-26,mammoth_cte,lvs of top_route_t13 merged with slice_route_r12,,,,,0,,,,"signoff run signoff/mammoth_cte.toml --only lvs -j 1 (signoff 1.6d), alone on the machine: PASS, 7 of 7 items, 480 s, 9.2 GB peak; earlier runs on tops with shorted slices were killed for memory; pending row mammoth_cte:lvs removed (runs/top_lvs_r1.rst)"
flat_timing_t14,2026-12-26,mammoth_cte,"flat timing of top_route_t13 with slice_route_r12, with the top port references and the slice crossings stated",-16.5,-372.8,4.7,,,,,,"scripts/flat_timing.py with a flat SDC (reference registers from an sta session, since replaced by the database session that chooses as sign-off does): setup -16.5 ps at SS, hold +4.7 ps at FF; the -672.5 ps crossing and the port misses of flat_timing_t13 are gone; TNS close to eight times the slice's own; FAIL (runs/flat_timing_t14.rst)"
slice_route_r13,2026-12-26,cte_slice,"closing pass after routing on slice_route_r12 (clock gates' Vt, buffering to 20 ps, markers rerouted and one cell moved), final, GDS and views",1.0,0.0,3.8,0,0,,,,"flow/timing_eco.tcl with ECO_BUFFER=1 ECO_GATE_VT=1 ECO_SETUP_MARGIN=20 ECO_MARKERS=5_8_buffer_eco_drc.rpt ECO_MARKER_RADIUS=1 ECO_MARKER_MOVE=4 on slice_route_r12 at 6 threads (build/s14slice, copied into build/flow): clock gates _101050__split6 and 7 R to L, 4 buffers, 18 resizes, 75 Vt swaps, 23 pin swaps, _091704_ moved 0.216 um, 449 nets rerouted; detailed route 6425 to 0 in 17 iterations (36 min, 25.9 GB); signoff groups slack, routing, lvs pass apart from their pending rows (removed): setup +1.0 ps SS (s4_old_window[98]), hold +3.8 ps FF (u_fit.vector[153]); fit loop 127.1 ps (runs/slice_route_r13.rst)"
signoff_r6,2026-12-26,cte_slice,whole sign-off run on slice_route_r13,1.0,0.0,3.8,0,0,8069.2,60768,58.4%,"signoff run signoff/cte_slice.toml -j 6 --record (signoff 1.6d), 56 min: SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); bench 16 of 16, coverage 3 of 3, mutants 90%/85%, gatesim 24 of 24, ir 0.50%, port skew 36.1 ps, clock slew 42.1 ps (runs/signoff_r6.rst)"
signoff_r7,2026-12-26,mammoth_cte,whole sign-off run on top_route_t13 with slice_route_r13,14.0,0.0,8.6,0,0,4158.4,28896,80.7%,"signoff run signoff/mammoth_cte.toml -j 6 --record (signoff 1.6d), 90 min: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, faults, record not applicable); levels passes on signoff_r6; setup +14.0/+127.2/+185.0 ps, hold +16.2/+13.1/+8.6 ps; mutants 93.3%/100%; gatesim 24 of 24; drc 3 of 3; lvs 7 of 7; ir 1.24%; port skew 48.6 ps, clock slew 42.7 ps (runs/signoff_r7.rst)"
flat_timing_r14,2026-12-26,mammoth_cte,flat timing of top_route_t13 with slice_route_r13,0.8,0.0,3.8,,,,,,"make -f scripts/checks.mk flat-timing FLAT_ARGS=--serial (71 min, about 20 GB a session): PASS, setup +0.8 ps at SS (u_slice4 s4_old_window[21]), hold +3.8 ps at FF (u_fit.vector[153]); through a slice boundary setup +7.9 ps, hold +14.3 ps; reference registers as the top's sign-off run chose them; pending row flat_timing removed (runs/flat_timing_r14.rst)"
function_r1,2026-12-26,both,CI in a clean clone of commit 0bc3d2a (RTL with cmd_held and md_held),,,,,,,,,".ci/run with an empty HOME, 2,417 s beside the slice's global-route repair: 5 of 5 steps pass; coverage slice 99.779% lines / 97.737% branches, top 99.822% / 98.157%; top mutants 28 of 30 and 19 of 20 (survivors 21, 26, 96; flush_held improved for 96 afterwards) (runs/function_r1.rst)"
slice_route_r14,2026-12-26,cte_slice,"passes after routing, final, GDS and views",9.7,0.0,5.8,0,0,8026.4,60287,,"make handoff NUM_CORES=8 from synthesis on the RTL of commit 4d37fa4 (stages to the Vt swaps with the flow of commit 8c4dcba; passes after routing of commit 8245f30, resumed from stamps): 56,448 cells synthesized; tree +1.8 ps; global route overflow 0; detailed route 0 violations after iteration 6 (1 h 45 min, 23.9 GB); Vt swaps -52.1 to 0.0 ps; sizing pass with slew repair (net16033 BUFx10 to BUFx12) to +9.7 ps SS extracted, FF hold +7.6 ps, 0 violations; buffering and closing passes found nothing to mend; fit loop 113.6 ps, SLVT 5.2% (runs/slice_route_r14.rst)"
signoff_r8,2026-12-26,cte_slice,whole sign-off run on slice_route_r14,9.7,0.0,5.8,0,0,8026.4,60287,,"signoff run signoff/cte_slice.toml -j 6 --record (signoff 1.6d), 76 min: SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); bench 15 of 15, coverage 99.779%/97.737%, mutants 86.7%/85%, gatesim 22 of 22, ir 0.43%, port skew 31.1 ps, clock slew 46.5 ps, power 35.87 mW (runs/signoff_r8.rst)"
top_route_r14,2026-12-27,mammoth_cte,"routed, Vt stage after routing, final, GDS and views",2.9,0.0,4.8,0,0,4342.1,,,"make handoff NUM_CORES=8 from synthesis on slice_route_r14's views (RTL of commit 4d37fa4, flow of commit 8c4dcba): 2 h 03 min to GDS; tree 4,140 hold buffers; global route overflow 0, setup +21.0 ps, 387 hold buffers; detailed route 0 violations after iteration 4 (1 h 29 min, 12.3 GB); whole run signoff_r9 (stopped in drc) failed hold (-3.4 ps FF) and port skew (62.8 ps); Vt stage of commit 132b194 (9 cells swapped, no wire changed), after which signoff_t9 reads setup +2.9 ps SS, hold +4.8 ps FF, port skew 57.2 ps (runs/top_route_r14.rst)"
signoff_r9,2026-12-27,mammoth_cte,"whole sign-off run on top_route_r14 before its Vt stage (stopped, no verdict)",,,-3.4,0,,,,,"signoff run signoff/mammoth_cte.toml -j 6 --record (signoff 1.6d), stopped after about 2 h 30 min inside drc (131 of 528 windows): slack FAIL (hold -3.4 and -1.9 ps at FF on two scan paths), clocks FAIL (port skew 62.8 ps on 3 registers); mutants pass (26 of 30; control 16 caught, 2 hung, 2 survived), bench, coverage, gatesim, lvs, equiv, rtl, power, ir (1.21%) and the rest pass (runs/signoff_r9.rst)"
signoff_t9,2026-12-27,mammoth_cte,"timing, logic and layout groups on top_route_r14 after its Vt stage",2.9,0.0,4.8,0,,4342.1,,,"signoff run with a copy of signoff/mammoth_cte.toml pointed at build/s16_top_eco --only timing,equiv,structure,lvs,placement,routing -j 3, 17 min: SIGNOFF PARTIAL, 13 of 13 pass; setup +2.9 ps SS, hold +4.8 ps FF, port skew 54.0/55.5/57.2 ps at SS/TT/FF, clock slew 41.9 ps, lvs 7 of 7 (runs/signoff_t9.rst)"
signoff_r10,2026-12-27,mammoth_cte,whole sign-off run on top_route_r14 after its Vt stage,2.9,0.0,4.8,0,0,4342.1,,,"signoff run signoff/mammoth_cte.toml -j 10 --record (signoff 1.6d), 1 h 30 min: SIGNOFF PASS, 29 passed; hold +4.8 ps FF shift and output hold +2.0 ps TT, port skew 54.0/55.5/57.2 ps, clock slew 41.9 ps, drc, lvs 7 of 7, ir 1.21%, power 293.4 mW, bench 15 of 15, coverage 99.82%/98.16%, mutants 26 of 30 and 18 of 20, gatesim 22 of 22 (runs/signoff_r10.rst)"
slice_eco_r4,2026-12-27,cte_slice,"change order on slice_route_r14: ECO stage, detailed route, final report, GDS and views",-469.9,,0.8,,0,,,,"make eco-synth eco-slice eco-views ECO_BASE_SLICE_DONE= NUM_CORES=4: 46 cells added (2 flops), 0 of 62,883 moved, 94 nets rerouted; detailed route 561 to 0 violations in 7 iterations (44 min 54 s, 24.7 GB); sizing after routing left out (ECO_SIZING); fit loop -355.5 ps against the 100 ps reserve; sign-off run SIGNOFF OPEN, 27 passed, open slack (setup -469.9 ps SS, -23.9 ps TT) and electrical (two unbuffered ring inputs); scan shift passes; the top's groups on eight ECO slices pass timing, lvs and equiv, frozen stops (start is the final layout itself), levels open (runs/slice_eco_r4.rst)"
idle_power_r2,2026-12-27,mammoth_cte,idle against full-load power on slice_route_r14 and top_route_r14 (and slice_eco_r4),,,,,,,,,"make -f scripts/checks.mk idle-power CHECK_THREADS=4, 20 min: slice 0 2.7% (0.1755 of 6.3823 mW), whole chip 9.9% (5.6660 of 57.3827 mW); ECO revision 2.9% and 10.0%; all 16 replays without mismatch (runs/idle_power_r2.rst)"
flat_timing_r15,2026-12-27,mammoth_cte,flat timing of top_route_r14 with slice_route_r14,2.9,0.0,-6.0,,,,,,"make -f scripts/checks.mk flat-timing FLAT_ARGS=--serial: FAIL on hold; SS session 67 min, setup +2.9 ps (the top's cmd4_ready path), +6.4 ps inside the slices, +15.8 ps through a boundary; FF hold -6.0 ps (TNS -7.5 ps) on four scan endpoints (scan_out[0] from slice 4, ring_wake/SI in three slices); the first start was ended by the kernel for memory (runs/flat_timing_r15.rst)"
hold_margin_r1,2026-12-27,cte_slice,"hold stage after the closing pass of slice_route_r14, final report, GDS and views",9.7,0.0,7.6,0,0,,,,"make build/flow/stamps/slice_views_final.done NUM_CORES=8 (flow/hold_vt_eco.tcl with HOLD_VT_CLOCK_FLOORS=""ring_clk 15"" and HOLD_VT_SLOW_PORTS on scan_out[0..3]): 48 cells LVT to RVT (36 ring_clk registers, 4 chain-end registers, 4 scan output buffers, 4 wire buffers), no wire changed; stage session setup +9.7 ps SS, hold +7.6 ps FF; scan_out[0] +58.0 to +71.4 ps alone; fit loop 113.6 ps (runs/hold_margin_r1.rst)"
hold_margin_r1,2026-12-27,mammoth_cte,"Vt stage again on top_route_r14's route with the new slice views, final report and GDS",,,,0,,,,,"make build/flow/stamps/top_views.done NUM_CORES=6: the 9 swaps of before and the 4 scan output buffers LVT to RVT (+4.1 to +4.5 ps each at FF), no wire changed; the top was not laid out again from synthesis on the new views (runs/hold_margin_r1.rst)"
signoff_r11,2026-12-27,cte_slice,whole sign-off run on slice_route_r14 after its hold stage,9.7,0.0,5.8,0,0,8026.4,60287,58.2%,"signoff run signoff/cte_slice.toml -j 8 --record (signoff 1.6d), 71 min: SIGNOFF PASS, 28 passed; figures as signoff_r8 (runs/signoff_r11.rst)"
flat_timing_r16,2026-12-27,mammoth_cte,flat timing of top_route_r14 with slice_route_r14 after the hold stages,2.9,0.0,5.5,,,,,,"make -f scripts/checks.mk flat-timing FLAT_ARGS=""--serial --threads 4"": PASS; FF 30 min, hold +5.5 ps (the top's md0_rsp_data[119] path), scan_out[0] +11.0 ps, ring_wake step +8.1 ps; SS 48 min, setup +2.9 ps (runs/flat_timing_r16.rst)"
idle_power_r3,2026-12-27,mammoth_cte,idle against full-load power after the hold stages,,,,,,,,,"make -f scripts/checks.mk idle-power CHECK_THREADS=4, 20 min: slice 0 2.7% (0.1752 of 6.3820 mW), whole chip 9.9% (5.6639 of 57.3804 mW) (runs/idle_power_r3.rst)"
signoff_r12,2026-12-27,mammoth_cte,whole sign-off run on top_route_r14 after its second Vt stage,2.9,0.0,4.8,0,0,4342.1,,,"signoff run signoff/mammoth_cte.toml -j 10 --record (signoff 1.6d), 1 h 24 min: SIGNOFF PASS, 29 passed; hold +4.8 ps FF shift, output hold at scan_out[0] +20.8 ps FF (+3.5 in signoff_r10), port skew 54.0/55.5/57.2 ps, clock slew 41.9 ps, drc, lvs 7 of 7, ir 1.21%, power 293.4 mW, bench 15 of 15, coverage 99.82%/98.16%, mutants 26 of 30 and 18 of 20, gatesim 22 of 22, levels on signoff_r11 (runs/signoff_r12.rst)"
eco_top_signoff_r1,2026-12-27,mammoth_cte,"whole sign-off run of the ECO top (slice_eco_r4 in top_route_r14 after its second Vt stage, own database)",2.9,0.0,4.8,0,0,4342.1,,,"signoff run signoff/mammoth_cte_eco.toml -D eco=build/eco -j 10 --record, 1 h 21 min: SIGNOFF OPEN, 29 passed, open levels (the ECO slice's run is open); frozen 0 changes, output hold scan_out[0] +8.1 ps FF, mutants 28 of 30 and 20 of 20, drc, lvs 7 of 7, ir 1.21% (runs/slice_eco_r4.rst)"
