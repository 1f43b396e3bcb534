include = "signoff/map_slice_1300.limits.toml"
design = "designs/map_slice_1300_spare.json"

# The dry run of the slice's metal-only ECO on the spare base of release 1.3:
# a spare inverter pair in the D net of one bank pipeline register, which
# keeps the function. The base's synthesized netlist is the reference.

[files]
synth = "build/map_slice_1300_spare/1_synth.v"
def = "build/map_slice_1300_metal_dry/6_final.def"
gds = "build/map_slice_1300_metal_dry/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_slice_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_slice_1300_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# PORT BUDGETS
# Those of the 1.3 GHz grade, which the spare base keeps.

[[timing.port]]
name = "op*"
input_ns = [0.01, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.01, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res*"
output_ns = [-0.02, 0.27]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "psum*"
output_ns = [-0.01, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.04, 0.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.605]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
input_ns = [0.04, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# METAL-ONLY ECO
# The routed and filled spare base is the start. The change rewires spare
# cells and loads and routes the touched nets on the slice's own layers, so
# every cell, the pins, the outline and the clock tree stay as they were.
[frozen]
start = "build/map_slice_1300_spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
