run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,utilization,note
slice_place_r1,2026-12-22,cte_slice,placed,-4198,-27654500,-6.1,1.51,,7582,62409,55.2%,scan_en launched on ring_clk into core flops; worst reg-to-reg -180 ps; no setup repair at placement
slice_place_r2,2026-12-22,cte_slice,placed,-3869,-3870,-5.5,1.54,,7411,59968,54.5%,ring_rst_n budget of 5 ns counted into the core synchronizer's 1176 ps bound; worst reg-to-reg -0.7 ps after setup repair at placement
slice_place_r3,2026-12-22,cte_slice,placed,-0.3,-0.3,-0.9,1.50,,7474,58036,54.8%,ideal clocks at SS; worst path u_displace.state to u_displace.blocker_count; SLVT 0.7% of cells; early sign-off PARTIAL with lock sdc constrained exceptions and taps passing
