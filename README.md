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

![Routed top after the 1.1 ECO without the supply mesh: eight slices around the spine, the north band with the ports](doc/images/map_engine.png)

![One routed slice without its M5 straps: eight SRAMs in a row, the ports on the west edge](doc/images/map_slice.png)

## Status

Release 1.1 is commit 06c222f, built by run release_v1_1. In it a
SUM_LOOKUP of a shared map is carried out as a LOOKUP of its word
(Interface, Status codes), made as an ECO on the routed top of release 1.0
(ECO note, `doc/eco.rst`). One `make signoff` from a clean checkout of that
commit rebuilt release 1.0 at both levels, matched its checksums, applied
the ECO, and gave SIGNOFF PASS on the slice (29 checks) and on the top after
the ECO (32 checks, its `[frozen]` table and the record included), and
every own check passed on the design after the ECO. Release 1.0 is commit 8209a33, built by
run release_v1. The Release note (`doc/release.rst`) lists what was run and
what stays open.

Every figure below is from run release_v1_1, the release build of 06c222f.
The slice is that of release 1.0, so its figures equal run release_v1's.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional / shift | 1.2 GHz (833 ps) / 100 MHz, one clock `clk` | both modes timed at SS, TT and FF at both levels | release_v1_1, 06c222f |
| setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | slice +12.3 ps, top +28.6 ps, flat +6.6 ps | release_v1_1, 06c222f |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | slice +10.3 ps, top +9.0 ps, flat +7.2 ps (all at FF) | release_v1_1, 06c222f |
| clock spread, stations to slice port registers | within 30 ps | 17.8 ps at SS, 24.8 ps at FF (flat) | release_v1_1, 06c222f |
| FETCH_ADD latency, farthest slice | at most 16 cycles | 13 on the RTL and on the routed netlist | release_v1_1, 06c222f |
| SUM_LOOKUP latency, farthest slice, per-CPU map | at most 19 cycles | 15 on the RTL and on the routed netlist | release_v1_1, 06c222f |
| SUM_LOOKUP latency, shared map | 13 cycles, as a LOOKUP | 13 on the RTL and on the routed netlist | release_v1_1, 06c222f |
| throughput | at least 1.984 operations per cycle | 1.9943 | release_v1_1, 06c222f |
| ECO: cells moved, added, removed; nets routed again | 0; the edit's 88 and 30; at most 300 | 0; 88; 30; 278 | release_v1_1, 06c222f |
| SLVT share | at most 35% of cells | slice 0.0%, top 7.8%, engine 0.8% | release_v1_1, 06c222f |
| cells, slice | planned 30,000 | 14,731 synthesized, 20,485 routed | release_v1_1, 06c222f |
| cells, top's own logic | planned 32,000 | 12,499 synthesized (1.1 RTL), 18,890 routed | release_v1_1, 06c222f |
| cells, engine | | 130,347 synthesized, 182,770 routed | release_v1_1, 06c222f |
| SRAMs | 48 in the first estimate, at six banks | 64 (`BANKS` = 8, eight a slice) | release_v1_1, 06c222f; bank count from banks_trial |
| slice outline | about 2:1 at 56%, frozen at RTL freeze | 135.270 x 68.580 um, 9,276.8 um2, 57.4% placed | release_v1_1, 06c222f |
| top outline | about 1.1:1, taller than wide, frozen at RTL freeze | 290.952 x 320.220 um, 93,168.6 um2, 1.101 | release_v1_1, 06c222f |
| plain channels between slices | at most 12 um | 1.260 um | release_v1_1, 06c222f |
| static IR drop | 2% per rail in all, 0.5% slice and 1.5% top | slice 0.40% VDD / 0.38% VSS, top 1.29% at most, summed 1.69% at most | release_v1_1, 06c222f |
| DRC | no class of error beyond a stock block's | 0 violations at both levels, in the windows that sign-off draws (slice 36 of 98, top 198 of 990) | release_v1_1, 06c222f |
| LVS | clean | metal and vias traced to the cells' pins; ASAP7 has no device deck | release_v1_1, 06c222f |
| scan | shift through every chain | 4 slice chains (965 flops at most) and 20 top chains (1,930), no mismatch | release_v1_1, 06c222f |

The SRAM count follows from the bank count. The specification estimated
26,000 cells a slice, and trial synthesis at every allowed bank count fell
short of it, so `BANKS` is 8, the largest, which gives 64 SRAMs instead of
the 48 that six banks would give (Specification, Size).

## Closed and open

Closed: release 1.1's change as an ECO (no 1.0 cell moved, equivalence of
the routed netlist with the resynthesized 1.1 RTL, and the comparison with
that RTL), both levels' sign-off, flat timing in both modes at SS and FF with
every slice port inside its budget, all three latencies on the routed
netlist, scan shift through every chain of both levels, the four-state
reset run, the targets that sign-off does not measure, the patched
issue-stage model, and the checked hand-off views of the slice and of the
top after the ECO (`make handoff`).

Open, as `signoff/pending` and the Release note list them:

- The slice's global route leaves 5 gcell edges one track over the routing
  reserve at the SRAM junctions. The detailed router ends with no
  violation, and the flow lets exactly that many through (run
  slice_grt_overflow_halo).
- Timing through the SRAMs rests on the kit's typical-only SRAM view at
  every corner, and their power on that view plus 1.2 mW each, so those
  figures are estimates.
- Sign-off's DRC covers the windows that it draws, 36 of the slice's 98
  and 198 of the top's 990, not the whole die, and ASAP7 has no LVS device
  deck: sign-off traced the GDS's metal and vias to the cells' pins without
  extracting devices. These are not checked.
- Hold is thin at FF: 7.2 ps flat, 9.0 ps at the top and 10.3 ps in the
  slice. Setup after the ECO is thinner too: the changed index-unit paths
  are now the top's worst, 6.6 ps flat and 28.6 ps at the top (ECO note).
- Mutants that survive the bench at sign-off are listed in the
  Verification notes with what was done for each.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, words, opcodes, storage, ordering and reset as
  seen from outside
- `doc/budgets.rst`: the slice's port budgets against what the routed top
  takes
- `doc/station_plan.rst`: each spine segment with its stations, routed
  layers, wire and slack
- `doc/integration.rst`: the hand-off views, their limits, and flat timing
  of the boundary
- `doc/verification.rst`: the benches, their checks and the mutants
- `doc/design_review.rst`, `doc/model_checking.rst`
- `doc/eco.rst`: the ECO of release 1.1
- `doc/release.rst`: releases 1.0 and 1.1
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something

## Building

Everything is rebuilt from this checkout by make, into `build/`:

| target | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels and on the 1.1 sources of the top after the ECO, both levels through placement with equivalence and early sign-off, and the floorplan checks |
| `make gds-slice views-slice` | the slice to GDS and its timing views |
| `make gds-top` | the top to GDS, with the slices merged |
| `make flat-timing`, `make station-wires`, `make check-targets` | flat timing across both levels with the slice budgets and spine segments, the spine's routed wires, and the targets that sign-off does not measure |
| `make handoff` | both levels' views in `build/handoff/`, with checksums, and their checks |
| `make model` | the two Murphi models, the issue stage as patched for release 1.1 (needs the Debian package `rumur`; not run in CI) |
| `make bench` | every testbench run in Verilator |
| `make eco` | release 1.1: the patched sources, the check of the rebuilt release 1.0 against its checksums, the derived edit and its check, and the ECO on the routed top to GDS in `build/map_engine_eco` |
| `make picture` | the layout pictures in `doc/images` |
| `make signoff` | release 1.0 at both levels from a clean build to GDS, the ECO of release 1.1, then sign-off on the slice and on the top after the ECO, and the own checks |

The test command is `make ci`. CI runs `.ci/run`, which installs its
packages and calls it.

The tools needed are the `signoff` command, which is the project's sign-off,
the OpenROAD tools, Verilator, rumur for `make model`, and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps that each runs.
