include = "signoff/map_engine_1300.limits.toml"
name = "map_engine_1300"
design = "designs/map_engine_1300.json"

# The 1.3 GHz grade of the engine: the design of release 1.1 built again from
# synthesis at 769 ps, with the grade's slice.

[files]
synth = "build/map_engine_1300/1_synth.v"
def = "build/map_engine_1300/6_final.def"
gds = "build/map_engine_1300/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine_1300_shift.sdc"]

[[macro]]
name = "map_slice"
lef = "build/map_slice_1300/map_slice.lef"
gds = "build/map_slice_1300/6_final.gds"
lib = { slow = "build/map_slice_1300/map_slice_slow.lib", typical = "build/map_slice_1300/map_slice_typical.lib", fast = "build/map_slice_1300/map_slice_fast.lib" }
report = "build/signoff/map_slice_1300/report.json"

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
