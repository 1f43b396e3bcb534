include = "signoff/map_engine_1300.limits.toml"
design = "designs/map_engine_1300_spare.json"

# The spare base of the 1.3 GHz grade: the grade's engine built again with
# spare clusters, around the base's slice. The spares need no entry here,
# since their tied inputs and open outputs lie inside the block, where the
# structure check does not judge them.

[files]
synth = "build/map_engine_1300_spare/1_synth.v"
def = "build/map_engine_1300_spare/6_final.def"
gds = "build/map_engine_1300_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine_1300_shift.sdc"]

[[macro]]
name = "map_slice"
lef = "build/map_slice_1300_spare/map_slice.lef"
gds = "build/map_slice_1300_spare/6_final.gds"
lib = { slow = "build/map_slice_1300_spare/map_slice_slow.lib", typical = "build/map_slice_1300_spare/map_slice_typical.lib", fast = "build/map_slice_1300_spare/map_slice_fast.lib" }
report = "build/signoff/map_slice_1300_spare/report.json"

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
