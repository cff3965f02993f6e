# Jarosite-CTE block: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# Clocks: core, divided AXI4-Lite, scan shift
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = ["cr_*", "bnd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["upl_*", "grant_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_credit_rate"
min = 16.0

[[goal]]
figure = "bench_grant_rate"
min = 1.0

[[goal]]
figure = "bench_grant_latency"
max = 12

# Outline from the slices at 53% utilization, the spine column and the channels
[[goal]]
figure = "die_area_um2"
max = 167000
