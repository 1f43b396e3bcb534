include = "signoff/map_engine_1300.limits.toml"
name = "map_engine_1300_metal_eco"
design = "designs/map_engine_1300_metal_eco.json"

# Release 1.4: only core 0 may write the descriptor table, as a metal-only
# ECO on the routed and filled top of the spare base (release 1.3). The
# spare gates of the edit put the new rule into the D nets of the stage-2
# status registers of both index units. The slices are the base's, never
# the slice dry run's (Design review, DR-28). Equivalence takes the netlist
# synthesized from the patched RTL as its reference.

[files]
synth = "build/map_engine_1300_metal_eco/synth/1_synth.v"
def = "build/map_engine_1300_metal_eco/6_final.def"
gds = "build/map_engine_1300_metal_eco/6_final.gds"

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

# METAL-ONLY ECO
# The start is the base's routed and filled DEF as make copied it after the
# base's checksums matched. The touched nets are routed again on the signal
# layers, M2 to M7, where the router also mends some neighbours. M8 and M9
# carry only the supply mesh, and the vias V7 and V8 join it to the M7
# straps, so all four stay as they were.
[frozen]
start = "build/map_engine_1300_metal_eco/base/6_final.def"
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

[[goal]]
figure = "nets_rerouted"
max = 60

# FAULTS IN THE CHANGED LOGIC
# Each plants one mutant of the 1.4 lines in the patched index unit.
[[fault]]
patch = "tests/cases/core0_core_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_core_bit1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_core_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_core_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_decode_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_held_config.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_held_core.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_status_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core0_status_bit2.patch"
fails = "bench"

# The bench's own check that a pair of the CONFIG cases is accepted back to
# back fails when the pair has a gap.
[[fault]]
patch = "tests/cases/core0_bench_gap.patch"
fails = "bench"
