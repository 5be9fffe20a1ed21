# Snoop-filter agent (the top) after a functional ECO: the specification's limits, the same as the top's
kind = "block"
kit = "asap7"

# first planned at 17,000 cells of the top's own, ceiling at twice that; the first
# synthesis gave about 25,000, and the ceiling stands
cells = 34000

[limits]
# 3% per rail in total, shared: 2.0% at the top, 1.0% inside each slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_32x46 = 0.9 }

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# channel budgets, every signal of a channel in both directions
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cpl*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["snp*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the testbench's figures
[[goal]]
figure = "bench_max_snoop_latency"
max = 11

[[goal]]
figure = "bench_requests_per_cycle"
min = 1.99

# the outline at RTL freeze: four slices in a row, 10 um channels, a 60 um spine
[[goal]]
figure = "die_area_um2"
max = 84000
