# Setup repair at placement (POST_DETAIL_PLACE_TCL)
# The stock flow repairs setup only after the clock tree. We repair once here
# against ideal clocks, so that the placed slack is a fair start for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
utl::info FLW 140 "Placed: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.0f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps."
