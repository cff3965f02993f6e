# Jarosite-CTE slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 2.0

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

# Outline at 53% utilization (cells, taps and register files over the core)
[[goal]]
figure = "die_area_um2"
max = 16000
