# Top floorplan hook (POST_FLOORPLAN_TCL): slices, scan flops, then pins
# The slices are placed here already, since the command pins follow them.
source $::env(PROJECT)/flow/mammoth_cte/macros.tcl
source $::env(PROJECT)/flow/scan_swap.tcl
source $::env(PROJECT)/flow/mammoth_cte/pins.tcl
place_pins -hor_layers M6 -ver_layers M5
