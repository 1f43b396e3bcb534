include = "signoff/map_slice_b6.limits.toml"
design = "designs/map_slice_b6.json"

# The six-bank derivative's slice (release 1.5): six SRAMs, the function of
# release 1.4 synthesized from RTL, spare clusters by the plan of release
# 1.3, at 833 ps. The spares need no entry here, since their tied inputs and
# open outputs lie inside the block, where the structure check does not
# judge them.

[files]
synth = "build/map_slice_b6/1_synth.v"
def = "build/map_slice_b6/6_final.def"
gds = "build/map_slice_b6/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_slice_b6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_slice_b6_shift.sdc"]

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
# The derivative's delays outside the slice, derived from its routed top
# (Derivative note); shift mode's constraints widen the scan ports' further. The
# station's last buffer drives every input and its input pins load every
# output.

[[timing.port]]
name = "op*"
input_ns = [0.01, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.01, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res*"
output_ns = [-0.02, 0.27]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "psum*"
output_ns = [-0.025, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.04, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]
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
