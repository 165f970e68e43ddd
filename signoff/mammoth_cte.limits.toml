# mammoth_cte: the top level, two rows of four slices about a central spine.
kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Request link, from the adjacent CXL.mem transaction layer
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Command ports, one per DDR5 subchannel
[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Metadata ports
[[timing.port]]
name = "md*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz: every port gets half the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_hit_translations_per_kcycle"
min = 1000

# Outline at RTL freeze: two rows of four slices about the spine, channels of
# at most 12 um, edge strips for the port buffers
[[goal]]
figure = "die_area_um2"
max = 262000
