include = "signoff/map_engine_b6.limits.toml"
design = "designs/map_engine_b6.json"

# The six-bank derivative's engine (release 1.5) around its slice: the
# function of release 1.4 synthesized from RTL, spare clusters by the plan
# of release 1.3, at 833 ps. The spares need no entry here,
# since their tied inputs and open outputs lie inside the block, where the
# structure check does not judge them.

[files]
synth = "build/map_engine_b6/1_synth.v"
def = "build/map_engine_b6/6_final.def"
gds = "build/map_engine_b6/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine_shift.sdc"]

[[macro]]
name = "map_slice"
lef = "build/map_slice_b6/map_slice.lef"
gds = "build/map_slice_b6/6_final.gds"
lib = { slow = "build/map_slice_b6/map_slice_slow.lib", typical = "build/map_slice_b6/map_slice_typical.lib", fast = "build/map_slice_b6/map_slice_fast.lib" }
report = "build/signoff/map_slice_b6/report.json"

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

# FAULT CASES
# The fault cases of releases 1.1 and 1.4 in the index unit, written for the
# six-bank sources by b6/cases/generate.py.
[[fault]]
patch = "b6/cases/eco_all_slices.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_kind_dropped.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_kind_inverted.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_kind_stage2.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_not_percpu.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_range_skipped.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_second_bank.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/eco_sum_any_map.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_core_bit0.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_core_bit1.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_core_bit2.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_core_bit3.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_decode_dropped.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_held_config.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_held_core.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_status_bit0.patch"
fails = "bench"

[[fault]]
patch = "b6/cases/core0_status_bit2.patch"
fails = "bench"

# The bench's own check that a pair of the CONFIG cases is accepted back to
# back fails when the pair has a gap.
[[fault]]
patch = "b6/cases/core0_bench_gap.patch"
fails = "bench"

# Survivor 12 of the derivative's draw, which only map_each fails.
[[fault]]
patch = "b6/cases/b6_map_write_bit2.patch"
fails = "bench"

# The reset tap mend undone: ready rises inside the clear sweep after a reset
# that the first synchronizer register takes low at one edge.
[[fault]]
patch = "b6/cases/reset_taps_ready.patch"
fails = "bench"
