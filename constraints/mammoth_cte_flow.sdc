# mammoth_cte, functional mode as the flow reads it (ps, fF)
# The flow leaves scan_en free, so that shift paths get hold repair. scan_en
# is launched on core_clk and also reaches every slice's ring_clk flops and
# clock gates, a path that sign-off never sees, since it holds scan_en at 0
# in this mode and at 1 in shift. Timed from the port's reference register,
# it would be judged against a ring_clk edge taken without clock latency, so
# it is cut here; its core_clk paths to the same pins stay timed.
# The flow copies this file into its results folder, so the path comes from
# the project root that the flow is given.
source $::env(PROJECT)/constraints/mammoth_cte_func.sdc

set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# Sign-off holds scan_en constant in both modes (at 0 in func, at 1 in
# shift), so no setup path from it is ever judged there. In the flow its
# core_clk paths into every slice's scan enable pin, timed at the functional
# period, missed setup by about 620 ps and took the repair's rounds from the
# real paths (top_route_r4). Setup from scan_en is cut here; hold from it
# stays timed, so that shift paths still get hold repair.
set_false_path -setup -from [get_ports scan_en]

# The slices' timing views give their input pins no slew limit, so repair
# left long wires into them unbuffered: md_rsp_valid reached slice 4 with
# 608 ps of slew, 200 ps of wire delay and -149 ps of setup slack at global
# route. The flow works to a tighter slew limit than the cells' 320 ps, so
# that such wires get repeaters; sign-off reads the cells' own limits.
set_max_transition 200 [current_design]

# Hold budget at the slices' outputs
# A slice's timing view gives each output one clock-to-output arc, from its
# slowest path, so the top times hold against that arc while a faster path
# may reach the same pin (md_req_data[110]: 430 ps in the fast view, 272 ps
# on its fastest path). Every path through an output must therefore meet
# hold by the difference, which flow/output_spread.tcl writes beside the
# views at the fast corner. Flat timing of top_route_t11 missed hold there
# by 60.6 ps at FF where the top's own run passed.
set spread_file $::env(SLICE_VIEWS)/cte_slice_output_spread_fast.txt
set spread_stream [open $spread_file]
foreach spread_line [split [read $spread_stream] "\n"] {
  if {$spread_line eq "" || [string index $spread_line 0] eq "#"} {
    continue
  }
  lassign $spread_line spread_port latest earliest spread
  set_min_delay $spread -through [get_pins u_slice*/$spread_port]
}
close $spread_stream
