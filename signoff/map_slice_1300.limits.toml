kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# 1.3 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1.2 mW at full rate of 1.2 GHz, scaled to 1.3 GHz
[power]
macro_mw = { fakeregfile_128x64 = 1.3 }

# Outline at RTL freeze: 135.270 x 68.580 um
[[goal]]
figure = "die_area_um2"
min = 9276.0
max = 9277.5
