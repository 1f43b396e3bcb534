include = "signoff/map_engine_1300.limits.toml"
name = "map_engine_1300_metal_dry"
design = "designs/map_engine_1300_spare.json"

# The dry run of the top's metal-only ECO on the spare base of release 1.3: a
# spare inverter pair in the D net of a stage-2 register of an index unit,
# and one spare flip-flop's D taken onto a functional net with its QN left on
# its chain, both keeping the function. The slices are those of the slice's
# own dry run, as the top would take a slice ECO.

[files]
synth = "build/map_engine_1300_spare/1_synth.v"
def = "build/map_engine_1300_metal_dry/6_final.def"
gds = "build/map_engine_1300_metal_dry/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine_1300_shift.sdc"]

[[macro]]
name = "map_slice"
lef = "build/map_slice_1300_metal_dry/map_slice.lef"
gds = "build/map_slice_1300_metal_dry/6_final.gds"
lib = { slow = "build/map_slice_1300_metal_dry/map_slice_slow.lib", typical = "build/map_slice_1300_metal_dry/map_slice_typical.lib", fast = "build/map_slice_1300_metal_dry/map_slice_fast.lib" }
report = "build/signoff_metal_dry_slice/report.json"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and reaches only the three-register reset synchronizer"

# METAL-ONLY ECO
# The routed and filled spare base is the start. The touched nets are routed
# again on the signal layers, M2 to M7, where the router also mends some
# neighbours. M8 and M9 carry only the supply mesh, and the vias V7 and V8
# join it to the M7 straps, so all four stay as they were.
[frozen]
start = "build/map_engine_1300_spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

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
