# Checks that the sign-off command does not make: scan shift, reset X check,
# flat timing, SLVT share, idle power and the clock report. Each target reads
# the flow's results and writes under build/checks; any input can be given on
# make's command line to run a check on another stage.

# bash, for PIPESTATUS, also when this file is run on its own (make -f)
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_SLICE := build/flow/results/asap7/cte_slice/base
CHECK_TOP := build/flow/results/asap7/mammoth_cte/base

# Liberty of one corner (SS or FF), as the platform's NLDM lists give it,
# with the SRAMs' single view
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,L R SL,\
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_128x64.lib
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)
CHECK_LIBS_TT := $(call check_libs,TT)
CHECK_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

# Simulation models of the standard cells, from their Liberty functions,
# and empty modules for the cells without signal pins. Yosys leaves out the
# clock gate, whose model is in tests/xcheck.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SIM_MODELS := $(CELL_MODELS) tests/xcheck/icg_model.v rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v
PHYSICAL_CELLS := $(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

$(CELL_MODELS):
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(filter-out $(ASAP7_NLDM)/fakeram%,$(CHECK_LIBS_TT)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	for cell in $(PHYSICAL_CELLS); do echo "module $$cell; endmodule" >> $@.new; done
	mv $@.new $@

.PHONY: scan-shift scan-shift-top scan-shift-bad xcheck xcheck-bad xcheck-slice flat-timing slvt-share \
  idle-power idle-power-bad clock-report clock-report-top floorplan-final fit-loop checks

# Scan shift
SCAN_SLICE_NETLIST ?= $(CHECK_SLICE)/6_final.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v

scan-shift: $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SLICE_NETLIST) --top cte_slice \
	  --models $(SIM_MODELS) --out $(CHECKS)/scan_shift_slice --threads $(CHECK_THREADS)

scan-shift-top: $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --top mammoth_cte \
	  --block $(SCAN_SLICE_NETLIST) --models $(SIM_MODELS) --out $(CHECKS)/scan_shift_top --threads $(CHECK_THREADS)

# The check must fail on the slice's netlist with chain 2 broken at its first
# flop, once with SI open (the trace fails) and once with SE tied low (the
# shifted pattern fails).
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_shift_bad
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_SLICE_NETLIST) --top cte_slice --fault cut \
	  --out $(CHECKS)/scan_shift_bad/cut_si.v
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_SLICE_NETLIST) --top cte_slice --fault tie \
	  --out $(CHECKS)/scan_shift_bad/tie_se.v
	for fault in cut_si tie_se; do \
	  if $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/scan_shift_bad/$$fault.v --top cte_slice \
	    --models $(SIM_MODELS) --out $(CHECKS)/scan_shift_bad/$$fault --threads $(CHECK_THREADS) \
	    > $(CHECKS)/scan_shift_bad/$$fault.txt 2>&1; then \
	    echo "scan_shift passed a chain with $$fault"; exit 1; fi; \
	  grep "^FAIL" $(CHECKS)/scan_shift_bad/$$fault.txt; \
	done
	grep -q "^FAIL scan_shift: trace: .*no SI connection" $(CHECKS)/scan_shift_bad/cut_si.txt
	grep -q "^FAIL scan_shift: chain 2 did not deliver" $(CHECKS)/scan_shift_bad/tie_se.txt

# Reset X check of the top's RTL
XCHECK_FILES = $(shell $(PYTHON) flow/rtl_files.py mammoth_cte) rtl/models/fakeram_256x128.v \
  rtl/models/fakeram7_128x64.v tests/xcheck/icg_model.v

xcheck:
	$(PYTHON) scripts/xcheck.py --bench tests/xcheck/mammoth_cte_xcheck.sv --top mammoth_cte_xcheck \
	  --out $(CHECKS)/xcheck $(XCHECK_FILES)

# The same bench with the ring reset never asserted must fail
xcheck-bad:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/xcheck.py --bench tests/xcheck/mammoth_cte_xcheck.sv --top mammoth_cte_xcheck \
	  --out $(CHECKS)/xcheck_bad --plusarg skip_ring_reset $(XCHECK_FILES) > $(CHECKS)/xcheck_bad.txt 2>&1; then \
	  echo "xcheck passed a run without the ring reset"; exit 1; fi
	grep "^FAIL" $(CHECKS)/xcheck_bad.txt
	grep -q "first unknown at .*ring_out_valid" $(CHECKS)/xcheck_bad.txt

# The same check on the slice's synthesized netlist, which Icarus runs in
# seconds
XCHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/1_2_yosys.v

xcheck-slice: $(CELL_MODELS)
	$(PYTHON) scripts/xcheck.py --bench tests/xcheck/cte_slice_xcheck.sv --top cte_slice_xcheck \
	  --out $(CHECKS)/xcheck_slice $(XCHECK_SLICE_NETLIST) $(SIM_MODELS)

# SLVT share of the slice and of the whole design (the top's own cells and
# eight slices)
SLVT_SLICE_ODB ?= $(CHECK_SLICE)/6_final.odb
SLVT_TOP_ODB ?= $(CHECK_TOP)/6_final.odb

slvt-share:
	openroad -exit -no_init -python scripts/slvt_share.py --odb $(SLVT_SLICE_ODB)
	openroad -exit -no_init -python scripts/slvt_share.py --odb $(SLVT_TOP_ODB) $(SLVT_SLICE_ODB):8

# Clock report after the tree (CLOCK_ODB=$(CHECK_SLICE)/4_cts.odb CLOCK_SPEF= for
# the tree stage, with parasitics estimated from placement)
CLOCK_ODB ?= $(CHECK_SLICE)/6_final.odb
CLOCK_SPEF ?= $(CHECK_SLICE)/6_final.spef
CLOCK_SDC ?= constraints/cte_slice_func.sdc constraints/scan_en_func.sdc

clock-report:
	$(PYTHON) scripts/clock_report.py --odb $(CLOCK_ODB) --sdc $(CLOCK_SDC) \
	  $(if $(CLOCK_SPEF),--spef-ss $(CLOCK_SPEF) --spef-ff $(CLOCK_SPEF)) \
	  --libs-ss $(CHECK_LIBS_SS) --libs-ff $(CHECK_LIBS_FF) --out $(CHECKS)/clock_report --threads 2


# The top's own tree, with the slices' clock pins as macros from their views
clock-report-top:
	$(PYTHON) scripts/clock_report.py --odb $(CHECK_TOP)/6_final.odb \
	  --sdc constraints/mammoth_cte_func.sdc constraints/scan_en_func.sdc \
	  --spef-ss $(CHECK_TOP)/6_final.spef --spef-ff $(CHECK_TOP)/6_final.spef \
	  --libs-ss $(CHECK_LIBS_SS) $(CHECK_SLICE)/cte_slice_slow.lib \
	  --libs-ff $(CHECK_LIBS_FF) $(CHECK_SLICE)/cte_slice_fast.lib --out $(CHECKS)/clock_report_top --threads 2

# Flat timing of the top with every slice placement's netlist and parasitics
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE)/6_final.v
FLAT_SLICE_SPEF ?= $(CHECK_SLICE)/6_final.spef

flat-timing:
	$(PYTHON) scripts/flat_timing.py --netlist $(FLAT_TOP_NETLIST) --odb $(CHECK_TOP)/6_final.odb --block-netlist $(FLAT_SLICE_NETLIST) \
	  --instances $(foreach i,0 1 2 3 4 5 6 7,u_slice$(i)) --spef $(FLAT_TOP_SPEF) --block-spef $(FLAT_SLICE_SPEF) \
	  --sdc constraints/mammoth_cte_func.sdc constraints/scan_en_func.sdc --block-sdc constraints/cte_slice_func.sdc \
	  --block-lib-ss $(CHECK_SLICE)/cte_slice_slow.lib --block-lib-ff $(CHECK_SLICE)/cte_slice_fast.lib \
	  --libs-ss $(CHECK_LIBS_SS) --libs-ff $(CHECK_LIBS_FF) --out $(CHECKS)/flat_timing --threads 2 $(FLAT_ARGS)

# Idle against full-load power at the typical corner on the bench's workload:
# slice 0 alone, and the whole chip, for which the bench runs on the top's
# netlist and every slice netlist replays its own ports. POWER_SRC is the
# folder with rtl/ and tb/ (the change order's patched copy for the ECO
# revision).
POWER_NETLIST ?= $(CHECK_SLICE)/6_final.v
POWER_SPEF ?= $(CHECK_SLICE)/6_final.spef
POWER_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
POWER_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
POWER_SLICE_LIB ?= $(CHECK_SLICE)/cte_slice_typical.lib
POWER_SRC ?= .
POWER_OUT ?= $(CHECKS)/idle_power
POWER_ARGS = --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
  $(if $(POWER_TOP_NETLIST),--top-netlist $(POWER_TOP_NETLIST) --top-libs $(POWER_SLICE_LIB)) \
  $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
  --rtl $(addprefix $(POWER_SRC)/,$(shell $(PYTHON) flow/rtl_files.py mammoth_cte) \
  rtl/models/fakeram_256x128.v rtl/models/fakeram7_128x64.v) tests/xcheck/icg_model.v --bench $(POWER_SRC)/tb \
  --models $(SIM_MODELS) --libs $(CHECK_LIBS_TT) --threads $(CHECK_THREADS)

idle-power: $(CELL_MODELS)
	$(PYTHON) scripts/idle_power.py $(POWER_ARGS) --out $(POWER_OUT)

# The same check must fail against a limit below the whole chip's ratio
idle-power-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/idle_power.py $(POWER_ARGS) --spec tests/power/spec_low_limit.rst \
	  --out $(POWER_OUT)_bad > $(POWER_OUT)_bad.txt 2>&1; then \
	  echo "idle_power passed a limit below its ratio"; exit 1; fi
	grep "^FAIL" $(POWER_OUT)_bad.txt
	grep -q "^FAIL idle_power: whole chip: " $(POWER_OUT)_bad.txt

# Fit-loop reserve of the routed slice at SS (scripts/fit_loop.tcl)
FIT_ODB ?= $(CHECK_SLICE)/6_final.odb
FIT_SPEF ?= $(CHECK_SLICE)/6_final.spef

fit-loop:
	@mkdir -p $(CHECKS)
	ODB=$(FIT_ODB) SPEF=$(FIT_SPEF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/fit_loop.tcl \
	  2>&1 | tee $(CHECKS)/fit_loop.txt; exit $${PIPESTATUS[0]}

# Floorplan targets on the final databases of both levels: outline, utilization,
# macros, channels, pins on the spine edge, chains and routing layers
floorplan-final:
	openroad -exit -no_init -python scripts/check_floorplan.py --level cte_slice \
	  --odb $(CHECK_SLICE)/6_final.odb --config flow/cte_slice/config.mk
	openroad -exit -no_init -python scripts/check_floorplan.py --level mammoth_cte \
	  --odb $(CHECK_TOP)/6_final.odb --config flow/mammoth_cte/config.mk

checks: floorplan-final fit-loop scan-shift scan-shift-top scan-shift-bad xcheck xcheck-bad xcheck-slice flat-timing slvt-share idle-power idle-power-bad clock-report clock-report-top
