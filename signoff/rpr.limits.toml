# Flutemouth-RPR, limits of the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop counts 3 mW for each SRAM
[power]
macro_mw.fakeram_256x64 = 3.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

# scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.150, 0.150]

# port budgets by interface, functional mode, both directions
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# throughput at 2 lanes, from the testbench's workload
[[goal]]
figure = "bench_block16_cycles"
max = 240

[[goal]]
figure = "bench_strip_samples_per_cycle"
min = 2.0

# outline, fixed at the RTL freeze: a 3:2 die of 224.37 x 149.58 um from 52%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 33560.0
max = 33562.5
