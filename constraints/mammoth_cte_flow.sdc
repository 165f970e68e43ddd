# mammoth_cte, functional mode as the flow reads it (ps, fF)
# The flow leaves scan_en free, so that shift paths get hold repair. scan_en
# is launched on core_clk and also reaches every slice's ring_clk flops and
# clock gate, a path that sign-off never sees, since it holds scan_en at 0 in
# this mode and at 1 in shift. It is bounded here like the slice's own
# crossings, by one core_clk period.
# The flow copies this file into its results folder, so the path comes from
# the project root that the flow is given.
source $::env(PROJECT)/constraints/mammoth_cte_func.sdc

set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
