# Slice floorplan hook (POST_FLOORPLAN_TCL): scan flops, then pins
source $::env(PROJECT)/flow/scan_swap.tcl
source $::env(PROJECT)/flow/cte_slice/pins.tcl
place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude top:* -exclude left:* -exclude right:*
