# mammoth_cte, ECO revision: the routed top of record with eight copies of
# the ECO slice (eco/eco.mk). eco names the ECO build folder (make's ECO_BUILD).
include = "signoff/mammoth_cte.limits.toml"
name = "mammoth_cte_eco"
design = "$eco/designs/mammoth_cte_eco.json"
patience = 3

[vars]
eco = "build/eco"

[[mode]]
name = "func"
sdc = ["constraints/mammoth_cte_func.sdc", "constraints/scan_en_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mammoth_cte_shift.sdc", "constraints/scan_en_shift.sdc"]

# The top's own layout is the base's; only its GDS is merged again, with
# the ECO slice's
[files]
synth = "$eco/flow/results/asap7/mammoth_cte/eco/1_2_yosys.v"
odb = "$eco/flow/results/asap7/mammoth_cte/eco/6_final.odb"
gds = "$eco/flow/results/asap7/mammoth_cte/eco/6_final.gds"

# Scan port budgets in the functional mode, as the functional SDC sets them
# (the flow leaves scan_en free, so shift paths are timed at the functional
# period): the core_clk chains' scan_in with half a period, scan_out with
# 100 ps; the ring_clk chain's ports with half the ring period
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[macro]]
name = "cte_slice"
lef = "$eco/flow/results/asap7/cte_slice/eco/cte_slice.lef"
gds = "$eco/flow/results/asap7/cte_slice/eco/6_final.gds"
lib = { slow = "$eco/flow/results/asap7/cte_slice/eco/cte_slice_slow.lib", typical = "$eco/flow/results/asap7/cte_slice/eco/cte_slice_typical.lib", fast = "$eco/flow/results/asap7/cte_slice/eco/cte_slice_fast.lib" }
report = "$eco/signoff/cte_slice_eco/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become SDFH after floorplan; each chain runs through the top's segment and then the eight slices in placement order, so the slices' scan inputs, tied low in the RTL, are rewired; they are held low here because the slice's own equivalence and RTL checks show that, with scan_en low, the slice never reads them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into a reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ring_rst_n"]
to = ["u_reset.u_ring_to_core.first_stage"]
reason = "ring reset into core_clk for the root gate hold"

[[crossing]]
scheme = "other"
from = ["u_reset.ring_rst_n"]
to = ["u_slice*.ring_rst_n"]
reason = "each slice's ring_rst_n pin feeds its ring_clk registers and the slice's own core_clk reset synchronizer, whose structure the slice's sign-off run judges (its reset entry for ring_rst_n)"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.ring_wake"]
reason = "each slice's ring_wake into the core_clk synchronizer of its root gate"

[[allow]]
what = "constant_output"
names = ["cmd0_id[4]", "cmd1_id[4]", "cmd2_id[4]", "cmd3_id[4]", "cmd4_id[4]", "cmd5_id[4]", "cmd6_id[4]", "cmd7_id[4]"]
reason = "bit 4 of each subchannel command's in-flight entry number, passed through from the slices: their tables have 16 entries, so the bit is always 0; the ports keep the interface's 5-bit identifier"

# Power over the measured full-load window of the workload run; the run goes
# on with an idle window and a pass over the slice's units for coverage.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Against the routed base top: nothing of the top changes
[frozen]
start = "build/flow/results/asap7/mammoth_cte/base/6_final.odb"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
