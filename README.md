# Battambang-MAP

Battambang-MAP is the eBPF array-map engine of a 400G offload NIC. The NIC's
sixteen packet cores send LOOKUP, UPDATE, FETCH_ADD, SUM_LOOKUP and CONFIG
requests over two valid/ready ports, and every request gets one response on
the response port of the same number. The counters live in 64 SRAMs spread
over eight mirrored slices. Every bank has a read-modify-write pipeline with
forwarding, so back-to-back FETCH_ADDs to one counter run at full rate, and a
summed read adds each slice's two replicas locally and the eight partial sums
in a tree at the top. The engine is built in ASAP7 as two levels: the
hardened slice `map_slice`, placed eight times, and the top `map_engine`, at
1.2 GHz (releases 1.0 and 1.1) and as a 1.3 GHz grade (release 1.2), which
release 1.3 builds again with spare cells as the base for metal-only ECOs.
Release 1.4 changes the function in metal alone on that base: only core 0
may write the descriptor table. Release 1.5 is a derivative at the planned
memory: six banks a slice, 48 SRAMs and the specification's own capacity,
with release 1.4's function synthesized from RTL, at 1.2 GHz in smaller
outlines. Since commit 628a9d8, release 1.4's top and the derivative carry the
reset tap mend, which makes a reset that the synchronizer's first register
takes low at one edge a full reset (Design review, DR-34).

![Routed top of the 1.3 GHz grade without the supply mesh: eight slices around the spine, the north band with the ports](doc/images/map_engine_1300.png)

## Status

Release 1.5, the six-bank derivative, is closed at both levels and not yet
released (Derivative note, `doc/derivative_b6.rst`). It is to be released
on a commit that carries the reset tap mend (below). Its first release
run, release_v1_5, one `make signoff` from a clean checkout of 2081b3d,
rebuilt releases 1.0 to 1.4, matched the checksums of releases 1.0 and
1.3, and gave SIGNOFF PASS on the eight configurations that finished, but
failed as a whole: the issue-stage model of release 1.1's line failed
because rumur was not installed, and the session's end stopped the run.
The second, release_v1_5b on 34c09e9, matched the checksums again and
rebuilt both mended tops byte for byte, and was stopped after 1 h 55 min
with three slices signed off, since its line for release 1.4 would have
ended past the session (Release note, section Release 1.5). Both outlines
are goals of the locked limits:

| level | width x height | `die_area_um2` | utilization | aspect |
|---|---|---|---|---|
| `map_slice_b6` | 119.610 x 61.020 um | 7,298.6 | 55.9% placed, 60% routed | 1.960 (core 2.00) |
| `map_engine_b6` | 259.740 x 289.440 um | 75,179.1 | 21% of the rows | 1.114, taller than wide |

Closure balanced the top's clock at the slices against flat timing at both
corners: the stations' clock gates take the slice's SLVT threshold before
the tree, and each slice clock pin gets the branch that its views call for
at SS and FF (`flow/top_clock_balance_b6.tcl`). The derivative's figures
at 2081b3d, from run release_v1_5 (the mended top's follow below):

| figure | slice | top | flat |
|---|---|---|---|
| setup at SS / hold at FF | +19.4 / +13.7 ps | +43.1 / +9.5 ps | +3.1 / +9.6 ps |
| clock spread at the slices, SS / FF (30 ps) | | | 25.6 / 21.9 ps |
| global route edges at the reserve | 3 | none | |
| static IR drop | 0.443% (0.5%) | 1.157% (1.5%) | 1.60% summed (2%) |
| SLVT share | 11.0% | 11.2% | |
| spares' worst reach | 16.52 um (20) | 23.65 um (25) | |

The latencies on the routed netlist at 833 ps are 13, 15 and 13 cycles and
throughput 1.9943. The slice's 3 gcell edges at the routing reserve stay in
`signoff/pending` after three placement changes that missed (run record
`runs/b6_closure.rst`).

Release 1.4, and the derivative as closed at 2081b3d, hold a reset fault:
a reset that sync1 takes low at one edge, which a legal pulse of three
edges may give, let ready rise inside the reset and the clear sweep, so
both ports took a request there (Design review, DR-34). Since commit
628a9d8 the ready registers stay clear while sync2 or sync3 is low: in
release 1.4's top as a second metal-only edit of two spare gates on the
base, applied with release 1.4's edit in one stage (12 spares used, 39
nets routed again, no cell changed), and in the derivative's top from RTL;
the derivative's slice is unchanged. Both mended tops have SIGNOFF PASS,
`map_engine_1300_metal_eco` with 31 checks passed and `map_engine_b6`
with 30 (runs reset_signoff_top14_d and b6_reset_signoff_top_d), and every
own check passed (runs reset_checks_g and reset_checks_h), in a build that a clean
clone of 34c09e9 rebuilt byte for byte (Release note, section Reset tap
mend):

| mended top | sign-off, setup at SS / hold at FF | flat, setup at SS / hold at FF | clock spread, SS / FF |
|---|---|---|---|
| release 1.4, 769 ps | +46.4 / +6.4 ps | +26.8 / +7.4 ps | 29.9 / 15.7 ps |
| derivative, 833 ps | +29.6 / +6.1 ps | +16.0 / +7.0 ps | 23.2 / 24.1 ps |

The latencies on both routed netlists stay 13, 15 and 13 cycles. No
release run has passed on the mend yet (above).

Release 1.4 is commit 1430989, built by run release_v1_4. Only core 0 may
write the descriptor table: a CONFIG from cores 1 to 15 answers
CONFIG_REJECTED and writes nothing (Interface, Descriptor table). The change
is made in metal alone on the routed top of release 1.3, with ten spare
gates in the index units and 31 nets routed again, and the slices are the
base's (Spare note, section Release 1.4). One `make signoff` from a clean
checkout of that commit rebuilt releases 1.0 to 1.3, matched the checksums
of releases 1.0 and 1.3, applied the 1.4 edit to a copy of the base's top,
and gave SIGNOFF PASS on `map_slice`, `map_engine_eco`, `map_slice_1300`,
`map_engine_1300`, `map_slice_1300_spare`, `map_engine_1300_spare` and
`map_engine_1300_metal_eco`. Every own check passed on the 1.4 top with the
base's slices, and both dry runs of release 1.3 passed again. The Release
note (`doc/release.rst`) lists what was run and what stays open.

Release 1.3 is commit ab72676, built by run release_v1_3c. It is the
1.3 GHz grade built again at both levels with spare clusters, the base for
metal-only ECOs, and the metal-only ECO stage of each level with a dry run
that keeps the function (Spare note, `doc/spares.rst`). One `make signoff`
from a clean checkout of that commit rebuilt release 1.0 to its checksums,
applied the 1.1 ECO, built the grade and the base, and gave SIGNOFF PASS on
`map_slice`, `map_engine_eco`, `map_slice_1300`, `map_engine_1300`,
`map_slice_1300_spare` and `map_engine_1300_spare`. Every own check passed
on all three designs, both dry runs passed their sign-off checks with no
cell added, removed, moved or resized, and flat timing of the base's top
with the dry run's changed slice passed. The Release note
(`doc/release.rst`) lists what was run and what stays open.

Release 1.2 is commit 8862b14, built by run release_v1_2. It adds the 1.3
GHz grade (769 ps) of the engine of release 1.1: the same function and
every cycle of the Interface, built again from synthesis at both levels in
the same outlines (Grade note, `doc/grade_1300.rst`). One `make signoff`
from a clean checkout of that commit rebuilt release 1.0 at both levels and
matched its checksums, applied the 1.1 ECO, built both levels of the grade,
and gave SIGNOFF PASS on `map_slice` (29 checks), `map_engine_eco` (32),
`map_slice_1300` (29) and `map_engine_1300` (30), and every own check passed
on the design after the ECO and on the grade. The Release note
(`doc/release.rst`) lists what was run and what stays open.

Release 1.1 is commit 06c222f, built by run release_v1_1. In it a
SUM_LOOKUP of a shared map is carried out as a LOOKUP of its word
(Interface, Status codes), made as an ECO on the routed top of release 1.0
(ECO note, `doc/eco.rst`). Release 1.0 is commit 8209a33, built by run
release_v1. Make rebuilds both from this checkout, and release 1.2's build
gave the figures of run release_v1_1 for them.

Every figure below is from run release_v1_4, the build of 1430989, which gave
release_v1_3c's figures for releases 1.1 to 1.3. The grade's figures stand
beside those of release 1.1, whose slice is that of release 1.0, the base's
beside the grade's, and release 1.4's beside the base's.

| target | specification | release 1.1, 1.2 GHz | release 1.2, 1.3 GHz grade | release 1.3, spare base of the grade | release 1.4, CONFIG from core 0 in metal |
|---|---|---|---|---|---|
| clock, functional / shift | 1.2 GHz (833 ps) or 1.3 GHz (769 ps) / 100 MHz, one clock `clk` | 833 ps; both modes at SS, TT and FF at both levels | 769 ps; both modes at SS, TT and FF at both levels | 769 ps; both modes at SS, TT and FF at both levels | 769 ps; both modes at SS, TT and FF at the top |
| setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | slice +12.3 ps, top +28.6 ps, flat +6.6 ps | slice +17.2 ps, top +49.4 ps, flat +15.7 ps | slice +28.0 ps, top +46.5 ps, flat +26.8 ps | slice +28.0 ps (the base's), top +46.6 ps, flat +26.8 ps |
| hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | slice +10.3 ps, top +9.0 ps, flat +7.2 ps (all at FF) | slice +11.2 ps, top +9.7 ps, flat +8.4 ps (all at FF) | slice +9.7 ps, top +6.4 ps, flat +5.9 ps (all at FF) | slice +9.7 ps, top +6.4 ps, flat +7.4 ps (all at FF) |
| clock spread, stations to slice port registers | within 30 ps | 17.8 ps at SS, 24.8 ps at FF (flat) | 13.9 ps at SS, 25.2 ps at FF (flat) | 29.9 ps at SS, 15.7 ps at FF (flat) | 29.9 ps at SS, 15.7 ps at FF (flat) |
| slice port budgets | every port inside its budget in flat timing | met | met, scan inputs' early figure at FF 42.0 ps against 40 | met, scan inputs 558.2 ps of 570 at SS (559.7 with the dry run's slice), their early figure at FF 56.1 ps against 40 | met, scan inputs 559.2 ps of 570 at SS, their early figure at FF 56.7 ps against 40 |
| FETCH_ADD latency, farthest slice | at most 16 cycles | 13 on the RTL and on the routed netlist | 13 on the routed netlist at 769 ps | 13 on the routed netlist at 769 ps | 13 on the routed netlist at 769 ps |
| SUM_LOOKUP latency, farthest slice, per-CPU map | at most 19 cycles | 15 | 15 | 15 | 15 |
| SUM_LOOKUP latency, shared map | 13 cycles, as a LOOKUP | 13 | 13 | 13 | 13 |
| throughput | at least 1.984 operations per cycle | 1.9943 | 1.9943 (2.6 G/s at 1.3 GHz) | 1.9943 | 1.9943 |
| ECO: cells moved, added, removed; nets routed again | 0; the edit's 88 and 30; at most 300 | 0; 88; 30; 278 | not an ECO | dry runs in metal: 0 cells moved, added, removed or resized; 4 nets (slice) and 6 (top) | metal only: 0 cells moved, added, removed or resized; 31 nets routed again (at most 60) |
| SLVT share | at most 35% of cells | slice 0.0%, top 7.8%, engine 0.8% | slice 21.2%, top 7.6%, engine 19.9% | slice 15.0%, top 9.2%, engine 14.4% | as the base |
| cells, slice | planned 30,000 | 14,731 synthesized, 20,485 routed | 14,544 synthesized, 20,274 routed | 14,544 synthesized, 20,103 routed, 384 of them spares | the base's slice |
| cells, top's own logic | planned 32,000 | 12,499 synthesized (1.1 RTL), 18,890 routed | 12,654 synthesized, 17,150 routed | 12,679 synthesized, 19,972 routed, 1,132 of them spares | 12,645 synthesized (1.4 RTL), 19,972 routed, 10 of the 1,132 spares used |
| SRAMs | 48 in the first estimate, at six banks | 64 (`BANKS` = 8, eight a slice) | 64 | 64 | 64 |
| slice outline | about 2:1 at 56%, frozen at RTL freeze | 135.270 x 68.580 um, 9,276.8 um2, 57.4% placed | the same, 56.5% placed | the same, 57.0% placed | the base's |
| top outline | about 1.1:1, taller than wide, frozen at RTL freeze | 290.952 x 320.220 um, 93,168.6 um2, 1.101 | the same | the same | the same |
| plain channels between slices | at most 12 um | 1.260 um | 1.260 um | 1.260 um | 1.260 um |
| slice global route | no overflow is the aim | 5 edges at the reserve, router clean | 8 edges at the reserve, router clean | 2 edges at the reserve, router clean | the base's slice |
| power, SRAMs at 1.2 or 1.3 mW each beyond Liberty | | slice 16.8 mW, engine 145.2 mW | slice 18.5 mW, engine 159.7 mW | slice 18.5 mW, engine 160.4 mW | engine 160.4 mW |
| static IR drop | 2% per rail in all, 0.5% slice and 1.5% top | slice 0.40%, top 1.29%, summed 1.70% | slice 0.42%, top 1.43%, summed 1.85% | slice 0.27%, top 1.43%, summed 1.70% | slice 0.27%, top 1.43%, summed 1.70% |
| DRC | no class of error beyond a stock block's | 0 violations in the windows that sign-off draws | 0 violations in the windows that sign-off draws | 0 violations in the windows that sign-off draws | 0 violations in the windows that sign-off draws |
| LVS | clean | metal and vias traced to the cells' pins; ASAP7 has no device deck | the same | the same | the same |
| scan | shift through every chain | 4 slice chains (965 flops at most) and 20 top chains (1,930), no mismatch | 4 slice chains and 20 top chains, no mismatch | 4 slice chains and 20 top chains with the 24 and 46 spare flops on them, no mismatch | 4 slice chains and 20 top chains, no mismatch |
| spare cells | every standard cell within 20 um (slice) or 25 um (top) of a spare of every kind | none | none | slice 24 clusters, worst reach 19.84 um; top 46 clusters, worst reach 24.30 um, 21.71 um for the control kinds | 10 used (4 NOR2, 2 NAND2, 4 SLVT AO22), every other spare as planned; 61 control-unit cells beyond 25 um of a free SLVT AO22 |

The SRAM count follows from the bank count. The specification estimated
26,000 cells a slice, and trial synthesis at every allowed bank count fell
short of it, so `BANKS` is 8, the largest, which gives 64 SRAMs instead of
the 48 that six banks would give (Specification, Size).

## Closed and open

Closed: the grade's sign-off at both levels, flat timing of the grade in
both modes at SS and FF with every slice port inside the budgets derived
from its routed top, the three latencies on its routed netlist at 769 ps,
scan shift through every chain of both levels, the four-state runs, the
station wires, the targets that sign-off does not measure (SLVT share,
channels, summed IR drop, utilization, outlines, pins, layers) and the
checked hand-off views of the grade (`build/handoff_1300`). Release 1.1's
closed items stand, rebuilt by the same `make signoff`.

Closed for release 1.3: sign-off of the spare base at both levels, every own
check of the grade on the base (flat timing, scan shift with the spare
flip-flops on the chains, the three latencies and throughput on the routed
netlist, the four-state run, station wires, the targets and the hand-off
views in `build/handoff_1300_spare`), the spare report of each level and its
fault cases, both metal-only dry runs with their frozen, equivalence,
timing, routing and DRC checks, and flat timing of the base's top with the
dry run's changed slice.

Closed for release 1.4: the base's checksums, the derived edit and its
check, sign-off of `map_engine_1300_metal_eco` with frozen, equivalence
against the netlist of the patched RTL, the bench, coverage, mutants and the
ten fault cases, and every own check on the 1.4 top with the base's slices
(flat timing, scan shift, the three latencies on the routed netlist,
throughput, the four-state run, station wires, the targets, the spare report
with the used spares and the hand-off in `build/handoff_1300_metal_eco`).

Closed for release 1.5: the derivative's sources, bench and models at six
banks with the reach of every six-bank case, both floorplans with their
outlines as goals, sign-off of both levels, flat timing at SS and FF in both
modes with the clock spread and every slice port inside its derived budget,
the station plan and budget tables on the routed top, scan shift through
all 24 chains, the latencies on the routed netlist, the bench with the
read-enable check (which also fails all 12 runs on top survivor 15), the
four-state run, the target check, both spare reports, both floorplan
checks (the top's also on its routed database) and the hand-off views
(Derivative note, section Closure).

Open for release 1.5: a release run on the mended commit that passes as a
whole (release_v1_5 on 2081b3d failed the issue-stage model for want of
rumur and was stopped at the session's end; release_v1_5b on 34c09e9 was
stopped after its slices), the slice's 3 gcell edges at the routing
reserve, the bench patches that the derivative needs (the locked bench's
sweep tables hold 64 banks), the slice's thin IR margin (0.443% of 0.5%),
and the one-slice cut of the six-bank model (Derivative note, section
Open). On the mended top, flat setup at SS is +16.0 ps and the smallest
slice port budget margin 12.0 ps (`op0`'s early figure at FF at the east
slices, run reset_checks_h).

Open, as `signoff/pending` and the Release note list them:

- Release 1.4 took four of the control band's SLVT AO22s, and 61
  control-unit cells now lie beyond 25 um of a free one (worst 32.18 um).
  Flat timing of 1.4 keeps the base's clock spread of 29.9 ps at SS.

- The base's top clocks its slices 20 to 25 ps earlier against its own
  registers than the grade's, and its clock spread in flat timing is 29.9
  ps at SS against 30. Two changes to the top's clock tree stage made the
  scan inputs or hold worse (runs spare_top_c and spare_top_d,
  `runs/metal_dry.rst`). Flat hold is 5.9 ps at FF, and 6.4 ps at the top
  alone. The west slices' scan inputs were 0.2 ps inside their budget, and
  1.4 ps over it with the dry run's slice (run release_v1_3), until the
  base's trim stage took one hold buffer out of chain 13 (run spare_top_e):
  they now keep 11.8 ps, 10.3 with the dry run's slice.
- The base's slice leaves 2 gcell edges at the routing reserve at global
  route, under the grade's gate; the router ends with no violation.

- The grade's slice leaves 8 gcell edges at the routing reserve at global
  route, and release 1.0's slice 5. The router ends with no violation at
  both, and the flow lets the measured count through. Blockages at the
  channel mouths brought the grade's count to 1 on earlier netlists, but it
  moves with small changes of placement (runs grade_slice_a to
  grade_slice_f, slice_grt_overflow_halo).
- Timing through the SRAMs rests on the kit's typical-only SRAM view at
  every corner, and their power on that view plus 1.2 or 1.3 mW each, so
  those figures are estimates.
- Sign-off's DRC covers the windows that it draws, not the whole die, and
  ASAP7 has no LVS device deck: sign-off traced the GDS's metal and vias to
  the cells' pins without extracting devices. These are not checked.
- Hold is thin at FF at both releases: 8.4 ps flat, 9.7 ps at the top and
  11.2 ps in the slice of the grade, and 7.2, 9.0 and 10.3 ps in release
  1.1. The grade's scan inputs' early figure at FF is 2.0 ps above its
  budget. In release 1.1 the changed index-unit paths are the top's worst,
  6.6 ps flat (ECO note).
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
- `doc/grade_1300.rst`: the 1.3 GHz grade of release 1.2, what changed and
  why, its paths, Vt mix, power and IR drop
- `doc/spares.rst`: the spare clusters of release 1.3, their plan, figures
  and capacity, how to make a metal-only ECO, and release 1.4's change
- `doc/derivative_b6.rst`: the six-bank derivative of release 1.5, its
  capacity, cell counts, floorplans, spares, budgets and first full pass
- `doc/release.rst`: releases 1.0 to 1.5 and the reset tap mend
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something

## Building

Everything is rebuilt from this checkout by make, into `build/`:

| target | what it does |
|---|---|
| `make ci` | the test command: lock and design of every configuration and each distinct bench once (the 1.0 slice's, the 1.1 sources', the grade's, release 1.4's and the derivative's), coverage and mutants of the 1.0 slice and of the 1.1 sources that ship, both 1.2 GHz levels and the slices of the grade, of the spare base and of the derivative through placement with equivalence and early sign-off, the base slice's spare report, and the floorplan checks |
| `make gds-slice views-slice` | the slice to GDS and its timing views |
| `make gds-top` | the top to GDS, with the slices merged |
| `make flat-timing`, `make station-wires`, `make check-targets` | flat timing across both levels with the slice budgets and spine segments, the spine's routed wires, and the targets that sign-off does not measure |
| `make handoff` | both levels' views in `build/handoff/`, with checksums, and their checks |
| `make model` | the two Murphi models, the issue stage as patched for release 1.1 (needs the Debian package `rumur`; not run in CI) |
| `make bench` | every testbench run in Verilator |
| `make eco` | release 1.1: the patched sources, the check of the rebuilt release 1.0 against its checksums, the derived edit and its check, and the ECO on the routed top to GDS in `build/map_engine_eco` |
| `make grade` | the 1.3 GHz grade at both levels to GDS, in `build/map_slice_1300` and `build/map_engine_1300`; `make GRADE=1300 TARGET` runs any stage target on the grade |
| `make grade-checks` | the own checks on the grade's routed levels |
| `make spare` | the spare base of release 1.3 at both levels to GDS, in `build/map_slice_1300_spare` and `build/map_engine_1300_spare`; `make GRADE=1300 SPARE=1 TARGET` runs any stage target on the base |
| `make spare-checks` | the own checks on the base's routed levels, the spare report of each level and its fault cases, and the metal-only dry runs with their sign-off and flat timing |
| `make spare-report`, `make metal-eco-slice`, `make metal-eco-top` | the spare report of one level (`SPARE_REPORT_LEVEL`), and the metal-only ECO stage of each level with the edit in `METAL_SLICE_EDIT` or `METAL_TOP_EDIT` |
| `make core0` | release 1.4 as released at 1430989: the patched sources, the check of the rebuilt base against release 1.3's checksums, the patched RTL's synthesis, the derived edit and its check, the metal-only stage on a copy of the base's top in `build/map_engine_1300_metal_eco`, and the changed paths before and after; since the reset tap mend the sources include it, so only the targets below rebuild the top that ships |
| `make reset-edit`, `make reset-eco`, `make reset-paths` | the reset tap mend on release 1.4's top: its derived edit and check, the metal-only stage with release 1.4's edit and the mend's in one run on the base's copy, and the changed paths of both edits |
| `make core0-checks`, `make core0-check CHECK=TARGET` | release 1.4's own checks on its top with the base's slices, or one of them |
| `make picture`, `make picture-1300`, `make picture-spare`, `make picture-core0` | the layout pictures in `doc/images` |
| `make doc-tables-1300` | copies the grade's flat timing and station wire tables from `build/own_checks_1300` into `doc/generated`, which the station plan and budget notes include (`DOC_TABLES_RUN` names the run) |
| `make b6`, `make B6=1 TARGET` | release 1.5, the six-bank derivative: its sources in `build/b6` and both levels to GDS in `build/map_slice_b6` and `build/map_engine_b6`; any stage target on the derivative |
| `make b6-checks`, `make b6-check CHECK=TARGET` | the derivative's own checks on its routed levels, with the spare reports and floorplan checks of both levels (the top's also on its routed database), or one of them |
| `make doc-tables-b6` | copies the derivative's flat timing and station wire tables from `build/own_checks_b6` into `doc/generated` for the Derivative note (`B6_DOC_TABLES_RUN` names the run) |
| `make b6-unit-slack`, `make b6-reach`, `make b6-model`, `make picture-b6` | the derivative's slack into the units that the bank count reaches (`B6_UNIT_STAGE`), the reach of the bench's runs at six banks, the issue-stage model at six banks, and its layout pictures |
| `make signoff` | release 1.0 at both levels from a clean build to GDS, the ECO of release 1.1, both levels of the grade and of the spare base, release 1.4's ECO with the reset tap mend, the six-bank derivative, then in four lines side by side sign-off on the four slices and the five tops, coverage and mutants of the 1.0 top, and the own checks of release 1.1, of the grade, of the base with its dry runs, of release 1.4 and of the derivative |

The test command is `make ci`. CI runs `.ci/run`, which installs its
packages and calls it. To keep CI near 20 minutes with the grade's slice
flow added, the coverage and mutants of the 1.0 top's sources left CI:
those sources no longer ship, since release 1.1's patched copy replaces
them, and `make signoff` still runs both. The grade's sources are those of
release 1.1, whose coverage and mutants CI keeps. The spare base's slice
runs through placement with its spare report, and its configurations run
lock and design only, since its RTL and bench are the grade's. Release
1.4's configuration runs lock, design and the patched bench on the 1.4
sources; its coverage, mutants, fault cases, equivalence and layout checks
need the rebuilt base and are left to `make signoff`.

Release 1.5 adds lock, design and the bench at six banks on the
derivative's top configuration, lock and design on its slice's, whose
bench is the same, and the derivative's slice through placement with
equivalence, early sign-off and the floorplan check. Its coverage,
mutants and fault cases (about 45 minutes at the top), its reach count and
its six-bank model (about 12 minutes) are left to `make signoff` for their
time, and every check past placement because it needs both levels routed.
With
these steps `.ci/run` took 31 min 56 s on 3308562 (9 of 9 steps passed,
four CPUs beside sign-off runs), so each bench that a slice's
configuration shares with its top's now runs once: the 1.0 top and the
grade's slice run lock and design alone, since the 1.0 slice's and the
grade top's configurations run the same bench. With that, `.ci/run`
passed 9 of 9 steps in 28 min 46 s on f371a2f with an empty HOME, on four
CPUs beside sign-off runs, against 24 min 38 s on three CPUs before the
derivative. After release 1.5's closure, `.ci/run` passed 9 of 9 steps
in 26 min 56 s on 6668704 with an empty HOME, on four CPUs (two for the
benches) beside a clean build of the derivative. With the reset tap mend
it passed 9 of 9 steps in 1 h 43 min 5 s on 628a9d8 (empty HOME, four
CPUs), beside a release run and two sign-off runs that kept every CPU
busy.

The tools needed are the `signoff` command, which is the project's sign-off,
the OpenROAD tools, Verilator, rumur for `make model` and therefore for
`make signoff` (Debian package `rumur`, which must be installed before
`make signoff` starts), and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and the steps that each runs.
