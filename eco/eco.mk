# Change order on the slice: the bordering fit rule as a functional ECO
# The frozen RTL and flow build the base revision. The change order's RTL
# and bench changes are eco/change_order.patch, applied to a copy of rtl/
# and tb/; the routed base slice gets the new cells by eco/slice_eco.tcl.

ECO_BUILD ?= build/eco
ECO_HANDOFF ?= $(HANDOFF)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VARIANT := eco
ECO_SLICE_RESULTS := $(ECO_FLOW)/results/asap7/cte_slice/$(ECO_VARIANT)
ECO_TOP_RESULTS := $(ECO_FLOW)/results/asap7/mammoth_cte/$(ECO_VARIANT)
# The routed base slice and top that the change order starts from, and the
# stages that build them (empty when the bases are given as they stand)
ECO_BASE_SLICE ?= $(SLICE_RESULTS)
ECO_BASE_TOP ?= $(TOP_RESULTS)
ECO_BASE_SLICE_DONE ?= $(FLOW_BUILD)/stamps/slice_final.done
ECO_BASE_TOP_DONE ?= $(FLOW_BUILD)/stamps/top_final.done
# Sizing after routing is left out unless ECO_SIZING=1. On slice_eco_t4 it
# took the fit loop from -932.6 to -525.5 ps in 130 iterations, an hour,
# gaining about 0.5 ps an iteration at the end, and the route that follows
# takes as long again. ECO_SETUP_MAX_ITER bounds its setup repair.
ECO_SIZING ?= 0
ECO_SETUP_MAX_ITER ?= 60

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  PROJECT=$(CURDIR) WORK_HOME=$(CURDIR)/$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(ECO_VARIANT)
ECO_SLICE_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cte_slice/config.mk \
  SLICE_RTL="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(SLICE_RTL))"
ECO_TOP_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mammoth_cte/config.mk \
  TOP_RTL="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(TOP_RTL))" SLICE_VIEWS=$(CURDIR)/$(ECO_SLICE_RESULTS)

.PHONY: eco eco-src eco-bench eco-count eco-synth eco-slice eco-views eco-top eco-handoff eco-signoff

# Patched copy of rtl/ and tb/, and the design descriptions that name it.
# designs/*_eco.json name the copy under build/eco; another ECO_BUILD gets
# its own copies of them.
$(ECO_SRC)/.done: eco/change_order.patch designs/cte_slice_eco.json designs/mammoth_cte_eco.json \
  $(wildcard rtl/*.sv rtl/models/*.v tb/*)
	rm -rf $(ECO_SRC) $(ECO_BUILD)/designs
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/designs
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < eco/change_order.patch
	for name in cte_slice mammoth_cte; do \
	  sed 's#"build/eco/#"$(ECO_BUILD)/#' designs/$${name}_eco.json > $(ECO_BUILD)/designs/$${name}_eco.json; \
	done
	touch $@

eco-src: $(ECO_SRC)/.done

# Every bench run on the patched copy, the directed runs of the fit rule among them
eco-bench: $(ECO_SRC)/.done
	BENCH_OUT=$(CURDIR)/$(ECO_BUILD)/bench bash $(ECO_SRC)/tb/run_bench.sh

# Gates of the changed cones in both revisions
eco-count: $(ECO_SRC)/.done
	bash eco/gate_count.sh rtl $(ECO_SRC)/rtl $(ECO_BUILD)/count | tee $(ECO_BUILD)/gate_count.txt

# The patched RTL synthesized on its own: the netlist that the ECO layout is proved equal to
$(ECO_SLICE_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.done flow/synth.tcl flow/cte_slice/config.mk
	$(ECO_SLICE_ORFS) clean_synth
	$(ECO_SLICE_ORFS) synth

eco-synth: $(ECO_SLICE_RESULTS)/1_2_yosys.v

# ECO stage on the routed base slice, its final report (kept as 6_cut.*),
# with ECO_SIZING=1 sizing after routing on that report's SPEF for the
# paths that the new cells slow (flow/timing_eco.tcl, registers and clock
# gates kept) and the final report again, then GDS. An
# attempt that the router stops on a pin without an access point (DRT-1231)
# is run again with that pin's net among the nets routed again.
# ECO_STOP_BEFORE_ROUTE=1 ends the stage after its check of the nets without
# wires, with the database before detailed routing in 6_eco_place.odb and no
# report or GDS. A slice route needs about 22 GB, so this is the way to try
# the edit while another route runs.
$(ECO_SLICE_RESULTS)/6_final.gds: $(ECO_BASE_SLICE_DONE) eco/slice_eco.tcl eco/fit_cut.py flow/timing_eco.tcl
	mkdir -p $(ECO_SLICE_RESULTS)
	cp $(ECO_BASE_SLICE)/6_final.odb $(ECO_SLICE_RESULTS)/6_base.odb
	cp $(ECO_BASE_SLICE)/6_final.sdc $(ECO_SLICE_RESULTS)/6_base.sdc
	rm -f $(ECO_FLOW)/objects/asap7/cte_slice/$(ECO_VARIANT)/eco_route_nets.txt
	for attempt in 1 2 3 4 5 6; do \
	  $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/slice_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    && ! grep -q -e 'FLW-0308' -e '^Error' $(ECO_FLOW)/logs/asap7/cte_slice/$(ECO_VARIANT)/6_eco.log && break; \
	  grep -q 'FLW-0308' $(ECO_FLOW)/logs/asap7/cte_slice/$(ECO_VARIANT)/6_eco.log && [ $$attempt -lt 6 ] || exit 1; \
	done
ifneq ($(ECO_STOP_BEFORE_ROUTE),1)
	cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) do-6_report
	for ext in odb sdc spef; do cp $(ECO_SLICE_RESULTS)/6_final.$$ext $(ECO_SLICE_RESULTS)/6_cut.$$ext; done
ifeq ($(ECO_SIZING),1)
	rm -f $(ECO_FLOW)/objects/asap7/cte_slice/$(ECO_VARIANT)/6_2_timing_eco_nets.txt
	for attempt in 1 2 3 4; do \
	  $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=6_2_timing_eco \
	    ECO_IN=6_cut.odb ECO_OUT=6_1_fill.odb ECO_EXTRACT=1 ECO_REPAIR="setup hold" ECO_HOLD_MARGIN=3 \
	    ECO_KEEP_REGISTERS=1 ECO_SETUP_MAX_ITER=$(ECO_SETUP_MAX_ITER) && break; \
	  grep -q 'FLW-0203' $(ECO_FLOW)/logs/asap7/cte_slice/$(ECO_VARIANT)/6_2_timing_eco.log && [ $$attempt -lt 4 ] || exit 1; \
	done
	cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) do-6_report
endif
	$(ECO_SLICE_ORFS) do-gds
endif

eco-slice: $(ECO_SLICE_RESULTS)/6_final.gds

$(ECO_FLOW)/stamps/slice_views.done: $(ECO_SLICE_RESULTS)/6_final.gds flow/views_sdc.py
	$(call write_views,$(ECO_SLICE_ORFS),$(ECO_SLICE_RESULTS),6_final,6_views)
	mkdir -p $(dir $@)
	touch $@

eco-views: $(ECO_FLOW)/stamps/slice_views.done

# The top is unchanged but for its slices: its database is the base top's
# final DEF read anew with the ECO slice's abstract (eco/top_db.tcl), and
# its GDS is merged again with the ECO slice's
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_FLOW)/stamps/slice_views.done $(ECO_BASE_TOP_DONE) eco/top_db.tcl
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_FLOW)/logs/asap7/mammoth_cte/$(ECO_VARIANT)
	for file in 1_2_yosys.v 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(ECO_BASE_TOP)/$$file $(ECO_TOP_RESULTS)/$$file; \
	done
	rm -f $(ECO_TOP_RESULTS)/6_final.odb
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/top_db.tcl RUN_LOG_NAME_STEM=6_0_top_db
	$(ECO_TOP_ORFS) do-gds

eco-top: $(ECO_TOP_RESULTS)/6_final.gds

# Hand-off views of the ECO revision: the slice's GDS, LEF, Liberty by
# corner, netlist, SPEF and SDC, and the top's GDS and netlist
eco-handoff: $(ECO_TOP_RESULTS)/6_final.gds
	mkdir -p $(ECO_HANDOFF)/cte_slice $(ECO_HANDOFF)/mammoth_cte
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_HANDOFF)/cte_slice/cte_slice.gds
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_HANDOFF)/cte_slice/cte_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_HANDOFF)/cte_slice/cte_slice.spef
	cp $(ECO_SLICE_RESULTS)/6_final.sdc $(ECO_HANDOFF)/cte_slice/cte_slice.sdc
	cp $(ECO_SLICE_RESULTS)/cte_slice.lef $(ECO_SLICE_RESULTS)/cte_slice_slow.lib \
	  $(ECO_SLICE_RESULTS)/cte_slice_typical.lib $(ECO_SLICE_RESULTS)/cte_slice_fast.lib $(ECO_HANDOFF)/cte_slice/
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_HANDOFF)/mammoth_cte/mammoth_cte.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_HANDOFF)/mammoth_cte/mammoth_cte.v

eco: eco-handoff eco-synth eco-src

# Sign-off of the ECO revision: the slice, then the top with eight ECO slices
eco-signoff: eco
	signoff run signoff/cte_slice_eco.toml -D eco=$(ECO_BUILD) -D base=$(ECO_BASE_SLICE) --out $(ECO_BUILD)/signoff/cte_slice_eco
	signoff run signoff/mammoth_cte_eco.toml -D eco=$(ECO_BUILD) --out $(ECO_BUILD)/signoff/mammoth_cte_eco

all: eco
signoff: eco-signoff
