# Physical flow of both levels on OpenROAD-flow-scripts, through placement
# Each stage reruns when the content of its inputs changes: a stamp holds
# their checksums and is rewritten only when one differs. ORFS is called on
# its do- targets after synthesis, so that its own file dates rebuild nothing.

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 6
FLOW_BUILD := build/flow
SLICE_RESULTS := $(FLOW_BUILD)/results/asap7/cte_slice/base
TOP_RESULTS := $(FLOW_BUILD)/results/asap7/mammoth_cte/base

SLICE_RTL ?= $(shell $(PYTHON) flow/rtl_files.py cte_slice)
TOP_RTL ?= $(shell $(PYTHON) flow/rtl_files.py mammoth_cte --without cte_slice)

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The list must
# be given on make's command line, since the platform sets it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  PROJECT=$(CURDIR) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cte_slice/config.mk \
  SLICE_RTL="$(addprefix $(CURDIR)/,$(SLICE_RTL))"
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mammoth_cte/config.mk \
  TOP_RTL="$(addprefix $(CURDIR)/,$(TOP_RTL))" SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS)

# Stage inputs
SLICE_SYNTH_IN := $(SLICE_RTL) flow/synth.tcl flow/cte_slice/config.mk constraints/cte_slice_func.sdc \
  constraints/cte_slice_flow.sdc
SLICE_FLOORPLAN_IN := flow/scan_swap.tcl flow/cte_slice/floorplan.tcl flow/cte_slice/macros.tcl \
  flow/cte_slice/pins.tcl flow/cte_slice/pdn.tcl flow/cte_slice/pdn_bridge.tcl flow/cte_slice/keepout.tcl
SLICE_PLACE_IN := flow/cte_slice/physical.mk flow/scan_stitch.tcl flow/place_repair.tcl
TOP_SYNTH_IN := $(TOP_RTL) flow/synth.tcl flow/mammoth_cte/config.mk constraints/mammoth_cte_func.sdc \
  constraints/mammoth_cte_flow.sdc
TOP_FLOORPLAN_IN := flow/scan_swap.tcl flow/mammoth_cte/floorplan.tcl flow/mammoth_cte/macros.tcl \
  flow/mammoth_cte/reset_split.tcl \
  flow/mammoth_cte/pins.tcl flow/mammoth_cte/pdn.tcl
TOP_PLACE_IN := flow/mammoth_cte/physical.mk flow/mammoth_cte/scan_place.tcl flow/scan_stitch.tcl flow/place_repair.tcl

define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/stamps/%.sha: FORCE
	$(call stamp,$(STAMP_INPUTS))

$(FLOW_BUILD)/stamps/slice_synth.sha: STAMP_INPUTS = $(SLICE_SYNTH_IN)
$(FLOW_BUILD)/stamps/slice_floorplan.sha: STAMP_INPUTS = $(SLICE_FLOORPLAN_IN)
$(FLOW_BUILD)/stamps/slice_place.sha: STAMP_INPUTS = $(SLICE_PLACE_IN)
$(FLOW_BUILD)/stamps/slice_cts.sha: STAMP_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/icg_split.tcl flow/hold_cells.tcl
$(FLOW_BUILD)/stamps/top_synth.sha: STAMP_INPUTS = $(TOP_SYNTH_IN)
$(FLOW_BUILD)/stamps/top_floorplan.sha: STAMP_INPUTS = $(TOP_FLOORPLAN_IN)
$(FLOW_BUILD)/stamps/top_place.sha: STAMP_INPUTS = $(TOP_PLACE_IN)
$(FLOW_BUILD)/stamps/top_cts.sha: STAMP_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/icg_split.tcl flow/hold_cells.tcl \
  flow/mammoth_cte/cts_post.tcl flow/mammoth_cte/gate_branch.tcl flow/port_skew.tcl flow/leaf_split.tcl
$(FLOW_BUILD)/stamps/slice_route.sha: STAMP_INPUTS = flow/cte_slice/route.mk flow/grt_pre.tcl flow/hold_cells.tcl
$(FLOW_BUILD)/stamps/slice_route_fix.sha: STAMP_INPUTS = flow/route_fix.tcl flow/route_args.tcl
$(FLOW_BUILD)/stamps/slice_vt_eco.sha: STAMP_INPUTS = flow/vt_eco.tcl
$(FLOW_BUILD)/stamps/slice_setup_eco.sha: STAMP_INPUTS = flow/timing_eco.tcl flow/hold_cells.tcl flow/route_args.tcl
$(FLOW_BUILD)/stamps/top_hold_vt.sha: STAMP_INPUTS = flow/hold_vt_eco.tcl
$(FLOW_BUILD)/stamps/slice_hold_vt.sha: STAMP_INPUTS = flow/hold_vt_eco.tcl
$(FLOW_BUILD)/stamps/top_route.sha: STAMP_INPUTS = flow/mammoth_cte/route.mk flow/grt_pre.tcl flow/hold_cells.tcl flow/mammoth_cte/final_rc.tcl

# Slice
$(FLOW_BUILD)/stamps/slice_synth.done: $(FLOW_BUILD)/stamps/slice_synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	touch $@

$(FLOW_BUILD)/stamps/slice_floorplan.done: $(FLOW_BUILD)/stamps/slice_synth.done $(FLOW_BUILD)/stamps/slice_floorplan.sha
	$(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) do-floorplan
	touch $@

$(FLOW_BUILD)/stamps/slice_place.done: $(FLOW_BUILD)/stamps/slice_floorplan.done $(FLOW_BUILD)/stamps/slice_place.sha
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) do-place
	touch $@

$(FLOW_BUILD)/stamps/slice_cts.done: $(FLOW_BUILD)/stamps/slice_place.done $(FLOW_BUILD)/stamps/slice_cts.sha
	$(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) do-cts
	touch $@

# Global and detailed routing stand apart, so that a detailed route that
# fails (twice killed for memory at its end) restarts from global routing's
# database rather than from the tree: the clean step removes that database.
$(FLOW_BUILD)/stamps/slice_grt.done: $(FLOW_BUILD)/stamps/slice_cts.done $(FLOW_BUILD)/stamps/slice_route.sha
	$(SLICE_ORFS) clean_route
	$(SLICE_ORFS) do-5_1_grt
	touch $@

$(FLOW_BUILD)/stamps/slice_route.done: $(FLOW_BUILD)/stamps/slice_grt.done
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Markers that the router leaves are routed again (flow/route_fix.tcl)
$(FLOW_BUILD)/stamps/slice_route_fix.done: $(FLOW_BUILD)/stamps/slice_route.done $(FLOW_BUILD)/stamps/slice_route_fix.sha
	rm -f $(FLOW_BUILD)/objects/asap7/cte_slice/base/route_fix_nets.txt $(SLICE_RESULTS)/5_route_unswapped.odb
	for attempt in 1 2 3 4 5 6; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_4_route_fix \
	    && grep -q 'Route fix: .* nets to route again' $(FLOW_BUILD)/logs/asap7/cte_slice/base/5_4_route_fix.log \
	    && ! grep -q -e 'FLW-0201' -e '^Error' $(FLOW_BUILD)/logs/asap7/cte_slice/base/5_4_route_fix.log && break; \
	  [ $$attempt -lt 6 ] || exit 1; \
	done
	touch $@

# Setup misses at SS after extraction, closed by Vt swaps (flow/vt_eco.tcl).
# The stage rewrites the routed database, so the route fix's result is kept
# aside and each rerun starts from it.
$(FLOW_BUILD)/stamps/slice_vt_eco.done: $(FLOW_BUILD)/stamps/slice_route_fix.done $(FLOW_BUILD)/stamps/slice_vt_eco.sha
	if [ -f $(SLICE_RESULTS)/5_route_unswapped.odb ]; then \
	  cp $(SLICE_RESULTS)/5_route_unswapped.odb $(SLICE_RESULTS)/5_route.odb; \
	else \
	  cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_unswapped.odb; \
	fi
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_eco
	! grep -q '^\[ERROR' $(FLOW_BUILD)/logs/asap7/cte_slice/base/5_5_vt_eco.log
	touch $@

# Setup misses that the Vt swaps leave, closed by sizing after routing
# (flow/timing_eco.tcl): sizing and Vt and pin swaps to 10 ps on the final
# report's SPEF, then hold repair of anything under 3 ps (the slice keeps its
# own hold above that for flat timing), with only the changed cells placed
# and their nets routed again. The stage reads a final report of the Vt-swap
# stage's layout, kept as 6_vt.*, and writes the routed database that the
# final stage reads. A pin that loses its access point (DRT-1231) puts its
# net into the next attempt. Each pass also gives a buffer or inverter whose
# loads see more than Liberty's slew limit a stronger drive (ECO_SLEW), and
# changes nothing where the report that it reads already meets setup, hold
# to its margin and slew with no router marker (ECO_SKIP_IF_MET): the later
# passes were written for the residual misses of slice_route_r11 and r12.
# $(1) copy's stem: the final report of the routed database, kept aside
define slice_report
	$(SLICE_ORFS) clean_finish
	$(SLICE_ORFS) do-finish
	for ext in odb sdc spef; do cp $(SLICE_RESULTS)/6_final.$$ext $(SLICE_RESULTS)/6_$(1).$$ext; done
endef

# $(1) log stem, $(2) the report read, $(3) more settings
define slice_timing_eco
	rm -f $(FLOW_BUILD)/objects/asap7/cte_slice/base/$(1)_nets.txt
	for attempt in 1 2 3 4; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=$(1) \
	    ECO_IN=$(2).odb ECO_OUT=5_route.odb ECO_EXTRACT=1 ECO_REPAIR="setup hold" ECO_HOLD_MARGIN=3 \
    ECO_SLEW=1 ECO_SKIP_IF_MET=1 $(3) && break; \
	  grep -q 'FLW-0203' $(FLOW_BUILD)/logs/asap7/cte_slice/base/$(1).log && [ $$attempt -lt 4 ] || exit 1; \
	done
endef

$(FLOW_BUILD)/stamps/slice_vt_report.done: $(FLOW_BUILD)/stamps/slice_vt_eco.done
	$(call slice_report,vt)
	touch $@

$(FLOW_BUILD)/stamps/slice_setup_eco.done: $(FLOW_BUILD)/stamps/slice_vt_report.done $(FLOW_BUILD)/stamps/slice_setup_eco.sha
	$(call slice_timing_eco,5_6_setup_eco,6_vt,)
	touch $@

# A second pass with buffering (ECO_BUFFER=1), for the wire delays behind
# buffers with many loads that sizing leaves, reads a final report of the
# sized layout (6_sized.*) and routes again, with the changed nets, every
# net within 5 um of the sizing pass's router markers, which the route fix
# left at u_tag1's pins (ECO_MARKERS).
$(FLOW_BUILD)/stamps/slice_sized_report.done: $(FLOW_BUILD)/stamps/slice_setup_eco.done
	$(call slice_report,sized)
	touch $@

$(FLOW_BUILD)/stamps/slice_buffer_eco.done: $(FLOW_BUILD)/stamps/slice_sized_report.done
	$(call slice_timing_eco,5_8_buffer_eco,6_sized,ECO_BUFFER=1 ECO_MARKERS=5_6_setup_eco_drc.rpt)
	touch $@

# A closing pass reads a final report of the buffered layout (6_buffered.*)
# and, before the buffering repair with a margin of 20 ps (the buffering
# pass's placement estimates read 13.9 ps better than its extraction),
# moves each clock gate whose enable misses to the faster Vt while hold at
# the fast corner stays above 3 ps (ECO_GATE_VT). The buffering pass's four
# markers, M3 spacing to the supply straps' via stacks, get their nets and
# those with a pin within 1 um routed again, and the cell whose pin stands
# 36 nm from a stack is moved 4 sites away from it (ECO_MARKER_MOVE).
$(FLOW_BUILD)/stamps/slice_buffered_report.done: $(FLOW_BUILD)/stamps/slice_buffer_eco.done
	$(call slice_report,buffered)
	touch $@

$(FLOW_BUILD)/stamps/slice_close_eco.done: $(FLOW_BUILD)/stamps/slice_buffered_report.done
	$(call slice_timing_eco,5_9_close_eco,6_buffered,ECO_BUFFER=1 ECO_GATE_VT=1 ECO_SETUP_MARGIN=20 ECO_MARKERS=5_8_buffer_eco_drc.rpt ECO_MARKER_RADIUS=1 ECO_MARKER_MOVE=4)
	touch $@

# Hold margin for flat timing, by Vt swaps that change no wire
# (flow/hold_vt_eco.tcl). Flat timing of top_route_r14 with this slice
# (flat_timing_r15) read the ring_clk scan step into u_ring.ring_wake up to
# 11.2 ps under the slice's own reading, as the ring clock's slew at the
# slice pin differs between the eight placements, and the chain end behind
# scan_out[0] 9.5 ps under the top's reading of the slice's view, which
# gives each output its latest clock-to-output. So ring_clk endpoints work
# to 15 ps here, and the paths to the core_clk chain ends go to the slower
# Vt. As at the other Vt stages, the closing pass's result is kept aside
# and each rerun starts from it.
$(FLOW_BUILD)/stamps/slice_hold_vt.done: $(FLOW_BUILD)/stamps/slice_close_eco.done $(FLOW_BUILD)/stamps/slice_hold_vt.sha
	if [ -f $(SLICE_RESULTS)/5_route_closed.odb ]; then \
	  cp $(SLICE_RESULTS)/5_route_closed.odb $(SLICE_RESULTS)/5_route.odb; \
	else \
	  cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_closed.odb; \
	fi
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_vt_eco.tcl RUN_LOG_NAME_STEM=5_10_hold_vt_eco \
	  HOLD_VT_CLOCK_FLOORS="ring_clk 15" HOLD_VT_SLOW_PORTS="scan_out[0] scan_out[1] scan_out[2] scan_out[3]"
	! grep -q '^\[ERROR' $(FLOW_BUILD)/logs/asap7/cte_slice/base/5_10_hold_vt_eco.log
	touch $@

$(FLOW_BUILD)/stamps/slice_final.done: $(FLOW_BUILD)/stamps/slice_hold_vt.done
	$(SLICE_ORFS) clean_finish
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds
	touch $@

# Slice views for the top: LEF and Liberty, one session a corner, from the
# final SDC without its set_driving_cell commands (flow/views_sdc.py). With
# several corners loaded, the fast view would get the slow clock-to-output.
# The outputs' clock-to-output spread at the fast corner goes beside them
# (flow/output_spread.tcl), for the top's hold budget.
# SLICE_VIEW_STAGE=cts writes them from the clock tree instead, for CI,
# which does not route the slice; a view of the placed slice would carry its
# unbuffered clock net as a latency of about 1 ns.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_STEM_final := 6_final
SLICE_VIEW_STEM_cts := 4_cts
SLICE_VIEW_STEM := $(SLICE_VIEW_STEM_$(SLICE_VIEW_STAGE))
SLICE_VIEW_COPY := $(subst final,views,$(subst cts,views,$(SLICE_VIEW_STEM)))

# $(1) ORFS call, $(2) results folder, $(3) source stem, $(4) copy's stem
define write_views
	$(PYTHON) flow/views_sdc.py $(2)/$(3).sdc $(2)/$(4).sdc
	cp $(2)/$(3).odb $(2)/$(4).odb
	if [ -f $(2)/$(3).spef ]; then cp $(2)/$(3).spef $(2)/$(4).spef; fi
	$(1) do-generate_abstract ABSTRACT_SOURCE=$(4) CORNERS=slow
	$(1) do-generate_abstract ABSTRACT_SOURCE=$(4) CORNERS=fast
	$(1) do-generate_abstract ABSTRACT_SOURCE=$(4) CORNERS=typical
endef

$(FLOW_BUILD)/stamps/slice_views_$(SLICE_VIEW_STAGE).done: $(FLOW_BUILD)/stamps/slice_$(SLICE_VIEW_STAGE).done flow/views_sdc.py \
  flow/output_spread.tcl
	$(call write_views,$(SLICE_ORFS),$(SLICE_RESULTS),$(SLICE_VIEW_STEM),$(SLICE_VIEW_COPY))
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/output_spread.tcl RUN_LOG_NAME_STEM=output_spread \
	  ABSTRACT_SOURCE=$(SLICE_VIEW_COPY) CORNERS=fast
	rm -f $(FLOW_BUILD)/stamps/slice_views_*.done
	touch $@

SLICE_VIEWS_DONE := $(FLOW_BUILD)/stamps/slice_views_$(SLICE_VIEW_STAGE).done

# Top
$(FLOW_BUILD)/stamps/top_synth.done: $(SLICE_VIEWS_DONE) $(FLOW_BUILD)/stamps/top_synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(FLOW_BUILD)/stamps/top_floorplan.done: $(FLOW_BUILD)/stamps/top_synth.done $(SLICE_VIEWS_DONE) \
  $(FLOW_BUILD)/stamps/top_floorplan.sha
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(FLOW_BUILD)/stamps/top_place.done: $(FLOW_BUILD)/stamps/top_floorplan.done $(FLOW_BUILD)/stamps/top_place.sha
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(FLOW_BUILD)/stamps/top_cts.done: $(FLOW_BUILD)/stamps/top_place.done $(FLOW_BUILD)/stamps/top_cts.sha
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(FLOW_BUILD)/stamps/top_route.done: $(FLOW_BUILD)/stamps/top_cts.done $(FLOW_BUILD)/stamps/top_route.sha
	rm -f $(TOP_RESULTS)/5_route_unswapped.odb
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-route
	touch $@

# Hold misses at FF after extraction, closed by swaps to the slower Vt, and
# port registers whose clock comes more than 55 ps after the mean (sign-off
# allows 58.8), closed by a faster Vt on their clock driver
# (flow/hold_vt_eco.tcl): neither changes a wire. The buffers before the
# scan outputs go to the slower Vt too, as the slice's chain ends do at its
# hold stage: the slice's view gives those outputs their latest
# clock-to-output, and flat timing read scan_out[0] 9.5 ps under the top's
# own run (flat_timing_r15). As at the slice's Vt stage,
# the route's result is kept aside and each rerun starts from it.
$(FLOW_BUILD)/stamps/top_hold_vt.done: $(FLOW_BUILD)/stamps/top_route.done $(FLOW_BUILD)/stamps/top_hold_vt.sha
	if [ -f $(TOP_RESULTS)/5_route_unswapped.odb ]; then \
	  cp $(TOP_RESULTS)/5_route_unswapped.odb $(TOP_RESULTS)/5_route.odb; \
	else \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unswapped.odb; \
	fi
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_vt_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_vt_eco HOLD_VT_PORT_SKEW_PS=55 \
	  HOLD_VT_SLOW_PORTS="scan_out[0] scan_out[1] scan_out[2] scan_out[3]"
	! grep -q '^\[ERROR' $(FLOW_BUILD)/logs/asap7/mammoth_cte/base/5_5_hold_vt_eco.log
	touch $@

$(FLOW_BUILD)/stamps/top_final.done: $(FLOW_BUILD)/stamps/top_hold_vt.done
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# The top's own views for chip integration, likewise from its final SDC.
# The top's configuration names no typical Liberty, and a change there would
# rerun its synthesis, so the typical list is given here.
TOP_TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(SLICE_RESULTS)/cte_slice_typical.lib'

$(FLOW_BUILD)/stamps/top_views.done: $(FLOW_BUILD)/stamps/top_final.done flow/views_sdc.py
	$(call write_views,$(TOP_ORFS) TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS),$(TOP_RESULTS),6_final,6_views)
	touch $@

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF, SDC
HANDOFF := build/handoff
handoff: $(FLOW_BUILD)/stamps/top_views.done $(SLICE_VIEWS_DONE)
	mkdir -p $(HANDOFF)/cte_slice $(HANDOFF)/mammoth_cte
	for level in cte_slice mammoth_cte; do \
	  results=$(FLOW_BUILD)/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  for mode in func shift; do \
	    cat constraints/$${level}_$$mode.sdc constraints/scan_en_$$mode.sdc > $(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	  done; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typical.lib \
	    $$results/$${level}_fast.lib $(HANDOFF)/$$level/; \
	done
	cp $(SLICE_RESULTS)/cte_slice_output_spread_fast.txt $(HANDOFF)/cte_slice/

.PHONY: top-eco handoff slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views top-synth top-floorplan top-place top-cts top-route top-final ci-flow \
  check-floorplan check-floorplan-bad pictures print-slice-placed print-top-early FORCE
FORCE:

slice-synth: $(FLOW_BUILD)/stamps/slice_synth.done
slice-floorplan: $(FLOW_BUILD)/stamps/slice_floorplan.done
slice-place: $(FLOW_BUILD)/stamps/slice_place.done
slice-cts: $(FLOW_BUILD)/stamps/slice_cts.done
slice-route: $(FLOW_BUILD)/stamps/slice_route.done
slice-final: $(FLOW_BUILD)/stamps/slice_final.done
slice-views: $(SLICE_VIEWS_DONE)
top-synth: $(FLOW_BUILD)/stamps/top_synth.done
top-floorplan: $(FLOW_BUILD)/stamps/top_floorplan.done
top-place: $(FLOW_BUILD)/stamps/top_place.done
top-cts: $(FLOW_BUILD)/stamps/top_cts.done
top-route: $(FLOW_BUILD)/stamps/top_route.done
top-final: $(FLOW_BUILD)/stamps/top_final.done

# Hold ECO on the routed top (flow/timing_eco.tcl): hold repair with the HB
# delay cells and an incremental route, written as 6_eco.odb beside
# 6_final.odb; by hand, not yet a stage of `make`. A pin that loses its
# access point (DRT-1231) puts its net into the next attempt.
top-eco:
	rm -f $(FLOW_BUILD)/objects/asap7/mammoth_cte/base/hold_eco_nets.txt
	for attempt in 1 2 3 4; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=hold_eco && break; \
	  grep -q 'FLW-0203' $(FLOW_BUILD)/logs/asap7/mammoth_cte/base/hold_eco.log && [ $$attempt -lt 4 ] || exit 1; \
	done

# Floorplan and scan targets on the placed slice
check-floorplan: slice-place
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --level cte_slice --odb $(SLICE_RESULTS)/3_place.odb --config flow/cte_slice/config.mk

# The same check must fail on a slice floorplan with one pin on the west edge
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	if openroad -exit -no_init -python scripts/check_floorplan.py --level cte_slice \
	  --def tests/cases/slice_pin_on_west_edge.def --config flow/cte_slice/config.mk \
	  --checks outline,macros,channels,pins > $(FLOW_BUILD)/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed a floorplan with a pin on the west edge"; exit 1; fi
	grep -a "^FAIL\|passed," $(FLOW_BUILD)/check_floorplan_bad.txt
	grep -aq "^FAIL pins: .*md_req_valid on W, plan S" $(FLOW_BUILD)/check_floorplan_bad.txt

# CI: the slice through placement with its floorplan check, and the top's
# synthesis for its early sign-off run
ci-flow: slice-place check-floorplan check-floorplan-bad top-synth

# What CI's early sign-off runs read: the placed slice and the top's netlist
print-slice-placed:
	@echo $(SLICE_RESULTS)/3_place.odb

print-top-early:
	@echo $(TOP_RESULTS)/1_2_yosys.v

# Placement pictures for runs/ (written by flow/picture.py)
pictures:
	openroad -exit -no_init -python flow/picture.py $(SLICE_RESULTS)/3_place.odb runs/cte_slice_place.png 640
	openroad -exit -no_init -python flow/usage_picture.py $(SLICE_RESULTS)/5_1_grt.odb runs/cte_slice_usage.png
	openroad -exit -no_init -python flow/picture.py $(TOP_RESULTS)/3_place.odb runs/mammoth_cte_place.png 800
	openroad -exit -no_init -python flow/picture.py $(SLICE_RESULTS)/6_final.odb runs/cte_slice_route.png 640 \
	  $(FLOW_BUILD)/reports/asap7/cte_slice/base/5_9_close_eco_drc.rpt
	openroad -exit -no_init -python flow/picture.py $(TOP_RESULTS)/6_final.odb runs/mammoth_cte_route.png 800
