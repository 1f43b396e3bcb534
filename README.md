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

The design is **not signed off**. The table gives the state of the runs named
in its last column; `signoff/pending` lists every open item.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional / shift | 1.2 GHz / 100 MHz, both timed | both modes timed at SS and FF | sign-off, both levels |
| setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | slice +21.4 ps, top +31.5 ps, flat +7.7 ps | slice and top sign-off; flat_timing_first |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | slice +13.1 ps, top +8.5 ps, flat +8.9 ps | as above |
| request port budget | 330 ps outside | held by the SDC, passed `sdc` | top sign-off |
| response port budget | 375 ps outside | held by the SDC, passed `sdc` | top sign-off |
| FETCH_ADD latency, farthest slice | at most 16 cycles | 13 (RTL) | bench, `+test=latency` |
| SUM_LOOKUP latency, farthest slice | at most 19 cycles | 15 (RTL) | bench, `+test=latency` |
| throughput | at least 1.984 operations per cycle | 1.9952 | bench, `+test=workload` |
| SLVT share | at most 35% of cells | slice 0.0%, top 7.1% | check_targets |
| slice outline | about 2:1 at 56%, fixed at RTL freeze | 135.27 x 68.58 um, 57.2% placed | check_targets |
| top outline | about 1.1:1, taller than wide | 290.95 x 320.22 um, 1.101 | check_targets |
| plain channels between slices | at most 12 um | 1.26 um | check_targets |
| static IR drop | at most 2% per rail, shared 0.5% slice and 1.5% top | slice 0.89% (miss), top within 1.5% | slice and top sign-off |

The figures come from the release build of the commit named in each run
record under `runs/`. Timing of paths through the SRAMs rests on the SRAM's
typical-only Liberty view, so those paths are estimates.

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
