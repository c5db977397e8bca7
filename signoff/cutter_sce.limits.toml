# Cutter-SCE limits, from the specification
kind = "block"
kit = "asap7"
# planned 48,000 cells as placed; the three-column design places 53,543 after detailed placement and 62,762 in its final database
cells = 96000

[timing]
# crossings between ring_clk and core_clk: one core period
max_delay_ns = 0.8889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# stream budgets, set by the distance to the global buffer
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "site_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ring budgets, to the neighbouring engine
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x34 = 1.2

# sustained test: 42,000 cycles at four array columns (G = 8), scaling with the column groups
# G = ceil(32 / ARRAY_COLUMNS); the workload run prints FIGURE sustained_cycles and FIGURE column_groups
[[goal]]
figure = "sustained_cycles_over_target"
value = "bench_sustained_cycles * 8 / (42000 * bench_column_groups)"
max = 1.0

# outline fixed at RTL freeze by 46% utilization of the frozen three-column netlist:
# core 230.040 x 164.160 um, die 234.360 x 168.480 um
[[goal]]
figure = "die_area_um2"
min = 39480
max = 39490

[[goal]]
figure = "core_area_um2"
min = 37760
max = 37767

# core about 1.4:1, wider than tall
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.400
max = 1.403
