include = "signoff/map_engine.limits.toml"
name = "map_engine_eco"
design = "designs/map_engine_eco.json"

[files]
synth = "build/map_engine_eco/1_synth.v"
def = "build/map_engine_eco/6_final.def"
gds = "build/map_engine_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine_shift.sdc"]

[[macro]]
name = "map_slice"
lef = "build/map_slice/map_slice.lef"
gds = "build/map_slice/6_final.gds"
lib = { slow = "build/map_slice/map_slice_slow.lib", typical = "build/map_slice/map_slice_typical.lib", fast = "build/map_slice/map_slice_fast.lib" }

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

# RELEASE 1.1 ECO
# The routed top of release 1.0 before fill is the start. Only the ECO's
# gates are placed and only the touched nets routed again.
[frozen]
start = "build/map_engine_eco/base/5_2_route.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
# The touched nets are routed again on the signal layers, M1 to M7, and the
# router mends some neighbours there. M8 and M9 carry only the supply mesh.
layers = ["M8", "M9"]
except = ["_12625_", "_12645_", "_13373_", "_14240_", "_14242_", "_14243_", "_14244_", "_14247_", "_14248_", "_14249_", "_14262_", "_14263_", "_14272_", "_14274_", "_14275_", "_14276_", "_14278_", "_15038_", "_15041_", "remap2556", "remap2557", "remap2558", "remap2642", "remap2643", "remap2644", "remap2645", "remap2646", "remap2647", "remap3367", "remap3368"]
reason = "the edit removes these gates, whose every load moved to the new logic"

# GOALS OF THE ECO
# The edit adds 88 gates and removes 30 that drive nothing after it. Its 231
# touched nets and the neighbours that the router mends come to 278 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 88

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 300

# FAULTS IN THE CHANGED LOGIC
# Each plants one mutant of the 1.1 lines in the patched index unit.
[[fault]]
patch = "tests/cases/eco_all_slices.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_kind_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_kind_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_kind_stage2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_not_percpu.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_range_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_second_bank.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_sum_any_map.patch"
fails = "bench"
