# cte_slice, functional mode as the flow reads it (ps, fF)
# The flow copies this file into its results folder, so the path comes from
# the project root that the flow is given.
source $::env(PROJECT)/constraints/cte_slice_func.sdc

# Fit loop
# The change order adds about 80 ps inside the one-cycle loop through the
# vector register while the clock tree stays frozen, so the base loop must
# keep 100 ps of setup slack at SS. The flow works to a loop 100 ps shorter
# than the period, so that placement and repair give it that reserve;
# sign-off times the loop at the full period.
set fit_vector [get_cells -quiet {u_fit.vector*}]
if {[llength $fit_vector] > 0} {
  set_max_delay 1076 -from $fit_vector -to $fit_vector
}
