# mammoth_cte, the top: eight placed slices about a central spine
export DESIGN_NAME     = mammoth_cte
export DESIGN_NICKNAME = mammoth_cte
export PLATFORM        = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT)/constraints/mammoth_cte_flow.sdc
export PROJECT_SDC   = $(SDC_FILE)
# The flow's SDC sources the functional one, so the period is given here.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Hardened slice, from the slice's own run
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/cte_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/cte_slice_slow.lib

# Synthesis
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_SCRIPT        = $(PROJECT)/flow/synth.tcl
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE      =
export ABC_AREA            = 0
export CLOCK_GATE_MIN_BITS = 4
export DFF_LIB_FILE        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Corners: SS for setup, FF for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cte_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cte_slice_fast.lib

# Floorplan
export DIE_AREA             = $(shell $(PYTHON_EXE) $(PROJECT)/flow/mammoth_cte/outline.py $(SLICE_VIEWS)/cte_slice.lef die)
export CORE_AREA            = $(shell $(PYTHON_EXE) $(PROJECT)/flow/mammoth_cte/outline.py $(SLICE_VIEWS)/cte_slice.lef core)
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export POST_FLOORPLAN_TCL   = $(PROJECT)/flow/mammoth_cte/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT)/flow/mammoth_cte/macros.tcl
export PDN_TCL              = $(PROJECT)/flow/mammoth_cte/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/mammoth_cte/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M6
export IO_PLACER_V           = M5

# Placement and clock tree settings, and routing settings, are kept apart,
# so that a change there reruns only the stages that read it.
include $(PROJECT)/flow/mammoth_cte/physical.mk
include $(PROJECT)/flow/mammoth_cte/route.mk
