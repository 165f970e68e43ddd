# mammoth_cte, the top: eight placed slices about a central spine
export DESIGN_NAME     = mammoth_cte
export DESIGN_NICKNAME = mammoth_cte
export PLATFORM        = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT)/constraints/mammoth_cte_func.sdc
export PROJECT_SDC   = $(SDC_FILE)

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

# Placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAINS           = core_clk:4 ring_clk:1
# The chains snake through the slices, north row west to east and south row
# back, so that no hop between slices is longer than a slice pitch.
export SCAN_ORDER            = rows
export SCAN_BLOCK_ORDER      = u_slice0 u_slice1 u_slice2 u_slice3 u_slice7 u_slice6 u_slice5 u_slice4
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M6
export IO_PLACER_V           = M5

# Clock tree and repair
export PRE_CTS_TCL            = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ICG_MAX_SINKS          = 32
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 20

# Routing and finishing
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/mammoth_cte/final_rc.tcl
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram.*
