# cte_slice, the hardened translation slice
export DESIGN_NAME     = cte_slice
export DESIGN_NICKNAME = cte_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE      = $(PROJECT)/constraints/cte_slice_flow.sdc
export PROJECT_SDC   = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_SCRIPT        = $(PROJECT)/flow/synth.tcl
export SYNTH_ARGS          = -noabc
export SYNTH_HDL_FRONTEND  = slang
export ADDER_MAP_FILE      =
export ABC_AREA            = 0
# ABC leaves about 7,200 BUFx2 in the netlist (880 um2, 11% of the cell
# area, slice_route_r3). They are removed at the floorplan, after the core
# has been sized from the synthesized area, and placement buffers again
# where load or slew needs it.
export REMOVE_ABC_BUFFERS  = 1
export CLOCK_GATE_MIN_BITS = 4
export DFF_LIB_FILE        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Corners: SS for setup, FF for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the views that the top is signed off with.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core holds two 256x128 macros stacked on the row grid (624 rows) and
# is 2,728 sites wide, which puts the synthesized area at 52% and the die
# inside 25,600 um2 (see doc/flow.rst).
export DIE_AREA            = 0 0 149.472 170.64
export CORE_AREA           = 1.08 1.08 148.392 169.56
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/cte_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/cte_slice/macros.tcl
export PDN_TCL             = $(PROJECT)/flow/cte_slice/pdn.tcl
# Bridges from the macro columns' straps to the core grid (see the script)
export POST_PDN_TCL        = $(PROJECT)/flow/cte_slice/pdn_bridge.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/cte_slice/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M3
export IO_PLACER_H           = M4
export IO_PLACER_V           = M3 M5

# Placement and clock tree settings, and routing settings, are kept apart,
# so that a change there reruns only the stages that read it.
include $(PROJECT)/flow/cte_slice/physical.mk
include $(PROJECT)/flow/cte_slice/route.mk
