# cte_slice: the translation slice, hardened once and placed eight times.
# Port budgets of the partition follow the top's and are kept in the project.
kind = "block"
kit = "asap7"
cells = 52000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.5 }

# Outline at RTL freeze: 52% starting utilization of the frozen netlist's
# cells and macros (about 12,990 um2), near-square
[[goal]]
figure = "die_area_um2"
max = 25600
