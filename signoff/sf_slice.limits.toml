# Snoop-filter slice (the partition): the specification's limits
kind = "block"
kit = "asap7"

# first planned at 22,000 cells; the first synthesis gave about 8,300 at 8 ways,
# and the planned size was corrected to that. Ceiling at about twice the corrected size.
cells = 17000

[limits]
# 3% per rail in total, shared: 1.0% inside the slice, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.2 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# the outline at RTL freeze: 54% starting utilization, with the core as tall as a
# column of four way macros
[[goal]]
figure = "die_area_um2"
max = 13700
