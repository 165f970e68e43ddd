slice_place_r2: ring reset budget
=================================

With scan_en fixed and setup repair at placement, the core_clk paths closed to
-0.7 ps (``u_displace.state[2]`` to ``u_displace.blocker_count[0]``, 25 levels
through the displacement controller). One path remained::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_ring.u_core_ring_rst.meta$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                     5000.0 5000.0 ^ input external delay
                     1176.0 1176.0   max_delay
                            -3869.5   slack (VIOLATED)

The slice takes ring_rst_n into its own core_clk synchronizer for the
configuration copies. The SDC had given the pin the ring's 5 ns hop budget,
but the ring reset comes from the top's reset register at the spine's west
end, like core_rst_n.

Fix
---

ring_rst_n now has the reset budget of 350 ps on ring_clk. The crossing bound
of one core_clk period then applies to the wire inside the slice only.

==========================  ============  ============
Figure                      r2            r3
==========================  ============  ============
WNS (ps)                    -3869         -0.3
TNS (ps)                    -3870         -0.3
hold WNS (ps), ideal clock  -5.5          -0.9
SLVT share of cells         not counted   0.7%
==========================  ============  ============

All figures are at SS with ideal clocks and placement parasitics, and they
rest on the typical-only SRAM views, so the SRAM paths are estimates. In r3
the worst setup path is still in the displacement controller::

    u_displace.blocker_count[0]$_SDFFE_PN0P_/D   required 1116.82  actual 1117.09  slack -0.27
    u_status.border_count[14]$_SDFFE_PP0P_/D     required 1111.96  actual 1111.62  slack  0.33
    s4_old_window[44]$_DFFE_PP_/D                required 1117.10  actual 1115.80  slack  1.31

Global placement still ends at a weighted routing congestion of 1.50, above
its target. Global routing, the clock tree and hold repair were not run.
