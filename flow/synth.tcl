# Yosys synthesis with clock-gate insertion (SYNTH_SCRIPT for both levels)
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Every register bank with a common enable gets its own ICG. SE is tied low
# here and moved onto scan_en by the scan script after floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_BITS)
opt -purge

# Mapping
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# ABC maps to the first Vt alone; the resizer swaps critical cells to SLVT
# later, which keeps the SLVT share low.
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  if {![string match *asap7sc7p5t_* $lib] || [string match *_$::env(PRIMARY_VT)_* $lib]} {
    lappend primary_libs -liberty $lib
  }
}
set abc_primary_args [list -script $abc_script {*}$primary_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
log_cmd abc {*}$abc_primary_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
