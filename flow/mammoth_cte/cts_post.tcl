# After the clock tree at the top (POST_CTS_TCL)
# The top has no SRAMs, so the port registers are balanced ahead of the
# shared steps, whose repair then sees the final tree. Long register leaves
# are split first (flow/leaf_split.tcl), so that the balancing sees them
# as they will stay. Clock gates that the builder left early on the macro
# tree go to the register tree before either (flow/mammoth_cte/gate_branch.tcl).
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/mammoth_cte/gate_branch.tcl
source $::env(PROJECT)/flow/leaf_split.tcl
source $::env(PROJECT)/flow/port_skew.tcl
source $::env(PROJECT)/flow/cts_post.tcl
