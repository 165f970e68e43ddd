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
