# Battambang-MAP

Battambang-MAP is the eBPF array-map engine of a 400G offload NIC. The NIC's
sixteen packet cores send LOOKUP, UPDATE, FETCH_ADD, SUM_LOOKUP and CONFIG
requests over two valid/ready ports, and every request gets one response on
the response port of the same number. The counters live in 64 SRAMs spread
over eight mirrored slices. Every bank has a read-modify-write pipeline with
forwarding, so back-to-back FETCH_ADDs to one counter run at full rate, and a
summed read adds each slice's two replicas locally and the eight partial sums
in a tree at the top. The engine is built in ASAP7 at 1.2 GHz as two levels:
the hardened slice `map_slice`, placed eight times, and the top `map_engine`.

![Routed top: eight slices around the spine, north band with the ports](doc/images/map_engine.png)

Both levels give SIGNOFF PASS on the release build of commit 462960d: the
slice with 27 checks and the top with 29, DRC and LVS among them (runs
slice_signoff_pass and top_signoff_pass). `signoff/pending` lists what stays
open outside the command's checks.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional / shift | 1.2 GHz / 100 MHz, both timed | both modes timed at SS, TT and FF | sign-off, both levels |
| setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | slice +26.4 ps, top +52.7 ps, flat +24.1 ps | slice_signoff_pass, top_signoff_pass, flat_timing_96464df |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | slice +6.4 ps, top +6.1 ps, flat +6.8 ps | as above |
| clock spread, stations to slice port registers | within 30 ps | 26.3 ps SS, 26.7 ps FF (flat) | flat timing of 96464df |
| FETCH_ADD latency, farthest slice | at most 16 cycles | 13 on the RTL and on the routed netlist | bench `+test=latency`; netlist_latency_first |
| SUM_LOOKUP latency, farthest slice | at most 19 cycles | 15 on the RTL and on the routed netlist | as above |
| throughput | at least 1.984 operations per cycle | 1.9952 | bench `+test=workload` |
| SLVT share | at most 35% of cells | slice 0.0%, top 8.4% | check_targets on 96464df |
| slice outline | about 2:1 at 56%, fixed at RTL freeze | 135.27 x 68.58 um, 57.2% placed | check_targets; rtl_freeze |
| top outline | about 1.1:1, taller than wide | 290.95 x 320.22 um, 1.101 | check_targets; rtl_freeze |
| plain channels between slices | at most 12 um | 1.26 um | check_targets |
| static IR drop | 2% per rail, shared 0.5% slice and 1.5% top | slice 0.43% / 0.40%, top 1.28% / 1.29% | slice_ir_drop, top_pdn_vias |
| scan | shift through every chain | 4 slice and 20 top chains, no mismatch | scan_shift_first |

Timing of paths through the SRAMs rests on the SRAM's typical-only Liberty
view, and its power on that view plus 1.2 mW, so those figures are estimates.
ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells'
pins without extracting devices.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, words, opcodes, storage, ordering and reset as
  seen from outside
- `doc/budgets.rst`: the slice's port budgets
- `doc/station_plan.rst`: each spine segment with its stations, layer, length
  and slack
- `doc/design_review.rst`, `doc/model_checking.rst`,
  `doc/integration.rst`
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something

## Building

Everything is rebuilt from this checkout by make, into `build/`:

| target | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench at both levels, both levels through placement with equivalence and early sign-off, and the floorplan checks |
| `make gds-slice views-slice` | the slice to GDS and its timing views |
| `make gds-top` | the top to GDS, with the slices merged |
| `make flat-timing`, `make check-targets` | flat timing across both levels, and the targets that sign-off does not measure |
| `make model` | the two Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make bench` | every testbench run in Verilator |
| `make signoff` | both levels from a clean build to GDS, then sign-off and the own checks |

The tools needed are the `signoff` command, which is the project's sign-off,
the OpenROAD tools, Verilator, rumur for `make model`, and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions. CI runs `.ci/run`, which installs its packages and calls
`make ci`.
