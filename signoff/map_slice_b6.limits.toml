kind = "block"
kit = "asap7"
cells = 24000

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.2 }

# Outline at RTL freeze: 119.610 x 61.020 um
[[goal]]
figure = "die_area_um2"
min = 7297.9
max = 7299.3
