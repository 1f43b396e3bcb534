Six-bank derivative
===================

Release 1.5 is a derivative of the engine at the customer's planned memory:
six banks a slice, 48 SRAMs, and the specification's own capacity, in
smaller outlines at the same clock (833 ps) and targets as release 1.0. It
carries the function of release 1.4, release 1.1's SUM_LOOKUP on a shared
map and CONFIG from core 0 only, synthesized from RTL. This note covers its
first step (synthesis, the two floorplans, the first full pass at both
levels and the outlines that it fixed) and its closure against the outlines
locked as goals. Run release_v1_5 was the first release run of the
closure (Release note).

``make b6`` builds both levels into ``build/map_slice_b6`` and
``build/map_engine_b6`` (``make B6=1 TARGET`` runs any stage target of
either level), and ``signoff/map_slice_b6.toml`` and
``signoff/map_engine_b6.toml`` sign them off with the locked limits of the
derivative. The sources are those of release 1.4 (``make core0-sources``), which
since 628a9d8 include the reset tap mend (Design review, DR-34), with
the patches of ``b6/`` applied to a copy in ``build/b6``: ``BANKS`` = 6
in the package, the testbench's sweep tables sized from the package, and
one more testbench case, ``map_each`` (Verification notes, section Release
1.5). Releases 1.0 to 1.4 build from
the same checkout with their own sign-off.

Figures name their runs, recorded in ``runs/b6_first_pass.rst``. The first
full pass is runs b6_slice_f and b6_top_b with release 1.0's slice budgets;
the second, with the budgets derived from the first top, is runs b6_slice_j
and b6_top_c.

.. list-table::
   :header-rows: 1

   * - pass
     - ``map_slice_b6``
     - ``map_engine_b6``
   * - first (b6_signoff_slice_b, b6_signoff_top_a)
     - SIGNOFF FAIL, 21 passed; failed: lock, bench, coverage, gatesim,
       slack, electrical, record
     - SIGNOFF FAIL, 29 passed; failed: levels (the slice's verdict), record
   * - second (b6_signoff_slice_d, b6_signoff_top_b)
     - SIGNOFF PASS, 27 passed; again with ``map_each`` in the bench and the
       recorded figures compared, 28 passed (b6_signoff_slice_e)
     - SIGNOFF PASS, 30 passed

The own checks of the second pass (run b6_checks_c) passed but flat
timing: scan shift through 4 slice chains (783 flops at most) and 20 top
chains, the latencies on the routed netlist at 833 ps (13, 15 and 13
cycles), the bench with the read-enable check, the four-state run, station
wires, the targets (SLVT 11.0% slice, 8.4% top; IR 0.44% slice, 1.16% top,
1.60% summed), the hand-off views in ``build/handoff_b6``, the spare reports
and the floorplan checks, each with its fault cases.

.. figure:: images/map_engine_b6.png

   The derivative's routed top without the supply mesh (run b6_top_c,
   ``make picture-b6``).

.. figure:: images/map_slice_b6.png

   One routed slice without its M5 straps: six SRAMs in one row on the
   centre line, pairs 0 and 2 upside down, and the ports on the west edge
   (run b6_slice_j).

What stays and what changes
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - derivative
   * - function
     - release 1.1's RTL, CONFIG from core 0 as a metal-only ECO
     - release 1.4's RTL, synthesized
   * - ``BANKS``, SRAMs
     - 8, 64
     - 6, 48
   * - period, corners, OCV, uncertainty, port delays, IR and layer limits
     - 769 ps (grade)
     - 833 ps, otherwise those of release 1.0
   * - slice synthesis and fill
     - RVT, LVT and SLVT; fillers of all three
     - the same
   * - slice outline
     - 135.270 x 68.580 um
     - 119.610 x 61.020 um, sized from the netlist at 56%
   * - SRAM row
     - four pairs, odd pairs upside down
     - three pairs, pairs 0 and 2 upside down
   * - slice placement
     - 2 um mouth blockages at the north corners of every channel
     - 4 um
   * - slice scan enable tree
     - SLVT, held
     - SLVT with no INVx1, held
   * - top outline
     - 290.952 x 320.220 um
     - 259.740 x 289.440 um
   * - north edge port regions
     - split at a quarter of the width
     - derived from the pin counts at 0.576 um (DR-29)
   * - top clock at the slices
     - one SLVT buffer ahead of each slice clock pin (release 1.0)
     - none
   * - spare plan
     - release 1.3's
     - release 1.3's kinds and reach, placed from the new floorplans
   * - top constraints
     - the grade's
     - release 1.0's, which hold no figure of the eight-bank layout
   * - slice port budgets
     - the grade's
     - derived from the derivative's own top, below

Capacity
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - derivative
   * - words a slice (128 rows x ``BANKS``)
     - 1,024
     - 768
   * - per-CPU replica D, shared stripe S, a slice
     - 341
     - 256
   * - per-CPU descriptor length, at most
     - 341
     - 256
   * - shared array, 8 x S
     - 2,728
     - 2,048
   * - replica 1's bank and row step (D mod 6, D div 6)
     - 5, 42
     - 4, 42
   * - ``ROW_SCALE``
     - 1024, a shift
     - 1366, a constant multiply exact below 768 words

At six banks every row is full: 3 x 256 = 6 x 128.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - registers
     - routed
     - planned
     - limit (``cells``)
   * - slice
     - 11,236 (run b6_slice_j; 11,213 with release 1.0's budgets)
     - 3,109
     - 14,987 in sign-off's count, 352 of them spares (run b6_signoff_slice_d)
     - 12,032 (trial synthesis at six banks)
     - 24,000
   * - top's own logic
     - 12,585 (run b6_top_c)
     - 4,012
     - 18,034 without taps, 1,159 of them spares (run b6_top_c)
     - 16,000 (specification)
     - 32,000

The plan's core of about 6,900 um2 (118 x 59 um) came from scaling the
eight-bank cell area by 0.8. The scan netlist of run b6_slice_f measured
1,976.3 um2 of cells, 0.77 of the eight-bank slice's, and the core came out
at 6,913.1 um2.

Slice floorplan
---------------

The outline is sized as release 1.0's was, with the spares counted: the
scan netlist's cell area with 6% for repair (2,094.9 um2), 22 spare clusters
of 1.66 um2 (36.6 um2) and six SRAMs of 8.360 x 33.600 um (1,685.4 um2),
3,816.9 um2 in all, at 56% less the taps' share, as a 2:1 rectangle. That is
a core of 117.40 um, rounded up to 2,175 sites (117.450 um) and 218 rows
(58.860 um), inside a margin of 1.08 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - rule
   * - die
     - 119.610 x 61.020 um, 7,298.6 um2, aspect 1.960
     - core plus 1.08 um a side
   * - core
     - 117.450 x 58.860 um, aspect 2.00
     - 56% of the sized area
   * - SRAM row
     - 107.346 um, flush east, three back-to-back pairs
     - 3 x (2 x 8.360 + channel)
   * - channels
     - 19.062 um
     - what the west band leaves, in whole sites; at least 14.04 um
   * - west band
     - 10.104 um
     - at least 10 um
   * - bands above and below the row
     - 12.660 and 12.600 um
     - the row on the centre line, its edges near gcell lines
   * - ports
     - 362 on the west edge, M4, 0.144 um pitch
     - release 1.0's north-to-south order, one order for both
       orientations
   * - layers
     - M1 to M5, straps on M5
     - the locked limit

With three pairs one band takes the data pins of two. Release 1.0's
orientations put pairs 0 and 2 on the south band and left 6 gcell edges at
the routing reserve beside channel 0 (run b6_slice_a); pairs 0 and 2 upside
down left 1 (run b6_slice_e). The wider channels (DR-30) carry the
SRAM-side logic. The count at global route still moves with the netlist:
the netlist of the derived budgets left 19 edges with the grade's 2 um
mouth blockages and 3 with 4 um ones (runs b6_slice_g to b6_slice_i), and
the router ended with no violation on every run that was routed.

IR drop in the slice was 0.219% of the supply (limit 0.5) in the first
pass (run b6_signoff_slice_b) and 0.443% in the second (run
b6_signoff_slice_d), with the same grid and a placement moved by the
derived budgets and the wider mouth blockages; release 1.3's slice had
0.27%. The fewer supply stacks in the 12.6 um bands leave little margin
once the cells crowd a rail end, so closure watches the bands' stacks.

Top floorplan
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - rule
   * - die
     - 259.740 x 289.440 um, 75,179.1 um2, aspect 1.114
     - two columns, spine and margins across; four pairs and the north band
       up
   * - columns
     - west at x 1.296 um (MY), east at 139.104 um (R0)
     - 0.432 um steps
   * - spine channel
     - 18.198 um
     - about 18 um
   * - channels between pairs
     - 1.044 um
     - the aspect target leaves the least, 1 um, rounded to 0.048 um
   * - north band
     - 40.212 um
     - about 40 um, to a whole row
   * - ports
     - 401 on the north edge, 0.576 um pitch
     - regions from the pin counts (DR-29)
   * - layers
     - signals M2 to M7, M6 and M7 only over the slices, M8 and M9 for the
       supply mesh
     - the locked limits

Each half of the north edge holds, from its corner avoidance of 5 um to
15 um short of the centre, its request group (98 pins, 55.9 um at 0.576
um) and then its response group (81 pins, 46.1 um), 4 um apart, with the
3.9 um left shared between them. Request 0 runs from 5.000 to 62.831 um and
response 0 from 66.831 to 114.870 um; the east half is the mirror. Release
1.0's pitch fits, so the 0.48 um one was not needed.

The trunk from the spine head (y 258.4 um) to pair 3's station (y 36.5 um)
is 221.9 um, against about 240 at eight banks (station wire check, run
b6_checks_c; 226.7 um in the first pass).

Spares as placed
----------------

The kinds, control clusters, ties, spare flops and reach of release 1.3
stand; the places follow the new floorplans (``flow/spares_b6.tcl`` with
``flow/spares_b6_plan.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - worst reach, every kind
     - limit
   * - slice
     - 22: north 7, south 7, west 2, two in each channel
     - 352
     - 16.52 um (ties; run b6_checks_c)
     - 20 um
   * - top
     - 47: north band, control clusters from 50 to 195 um, 13 spine
       clusters from 10 um to the slices' top edge
     - 1,159
     - 23.65 um (ties), 16.09 um for the control kinds (run b6_checks_c)
     - 25 um

.. figure:: images/map_slice_b6_spare.png

   The slice's spare cells in red: the band clusters by the die's edge, two
   in the west band and two in each channel (run b6_slice_j).

With release 1.3's plan unchanged, ties in channel 1 lay 20.22 um from a
spare, pair 0's station 27.8 um, and port 0's index unit 29.8 um from a
control cluster (runs b6_slice_a and b6_top_a).

Slice port budgets
------------------

The first pass took release 1.0's budgets. Flat timing of its top without
the slice clock buffers (run b6_flat_t1) gave the delays that the
derivative's top takes, and the budgets follow from them:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.0 (ps)
     - top takes (ps)
     - derivative (ps)
   * - op inputs, late
     - 380
     - 243.5
     - 300
   * - reset, late
     - 300
     - 195.2
     - 250
   * - result outputs, late
     - 290
     - 215.7
     - 270
   * - partial sum, late / early
     - 510 / -10
     - 489.3 / -16.4
     - 510 / -25
   * - scan inputs, late
     - 670
     - 606.7
     - 640
   * - scan outputs, late
     - 600
     - 542.7
     - 600

Timing
------

Setup is at SS and hold at the worst corner (FF), in ps. The flow's figures
come from its own reports, sign-off's from its slack check, and the flat
ones from flat timing with each slice's parasitics (``make b6-check
CHECK=flat-timing``).

.. list-table::
   :header-rows: 1

   * - stage
     - first pass (b6_slice_f, b6_top_b, b6_flat_a)
     - second pass (b6_slice_j, b6_top_c, b6_flat_b)
   * - slice placed
     - +39.4 / +16.1
     - +30.4 / +17.1
   * - slice after the tree
     - +12.7 / +15.0
     - +25.0 / +15.0
   * - slice global route, edges at the reserve
     - -0.0 / +10.5, 1 edge
     - +14.8 / +15.0, 3 edges
   * - slice routed
     - -3.0 / +13.7, no router violation
     - +16.0 / +13.9, no router violation
   * - slice sign-off
     - -4.7 / +12.7 (b6_signoff_slice_b)
     - +19.4 / +13.7 (b6_signoff_slice_d)
   * - top placed, ideal clock
     - +64.9 / +3.7
     - +60.0 / +0.1
   * - top after the tree
     - +6.0 / +6.7
     - +7.8 / +7.2
   * - top global route, overflow
     - +5.9 / +7.7, none
     - +15.8 / +6.3, none
   * - top routed
     - +6.6 / +9.2, no router violation
     - +6.1 / +6.4, no router violation
   * - top sign-off
     - +73.7 / +9.1 (b6_signoff_top_a)
     - +38.7 / +5.6 (b6_signoff_top_b)
   * - flat, functional mode
     - +14.0 / -1.6 (FF)
     - +16.0 / +6.4 (FF)
   * - clock spread at the slices' port registers, SS / FF
     - 36.3 / 46.4
     - 46.1 / 21.8

Placed timing met the period with more than 5% of it to spare at both
levels, with scan flops, clock gates, OCV and uncertainty. The first pass's
slice missed setup by 4.7 ps only on ``scan_in[1]`` against release 1.0's
budget of 670 ps. Its flat hold miss of 1.6 ps at FF was on port 0's
response outputs (``rsp0_data[64]``) against the ports' reference clock;
without the slice clock buffers that path kept +6.7 ps (run b6_flat_t1). The spread at the slice clock pins follows the
slice's own insertion delay at each corner: the first slice with release
1.0's buffers stood late at both corners, and the second slice without them
stands early at SS (runs b6_flat_a, b6_flat_t1 and b6_flat_b). A buffer
sized once cannot hold the spread, so closure balances the top's tree
against flat timing at both corners. The second pass also misses the early
figures of two slice outputs at SS (``res1`` -21.4 ps against -20,
``psum`` -33.1 ps against -25), which follow from the same early clock.

Clock balance
-------------

Flat timing holds the stations' registers of a pair and the two slices'
port registers within 30 ps of each other at SS and at FF. The slice's
registers hang from its clock pin through its own tree, which passes SLVT
clock gates and long wires and scales from FF to SS about as the top's
wire-heavy branch to the pin does (1.55 and 1.56 times), while the
stations' branches pass the RTL's RVT ``ICGx1`` gates and more cells (1.67
times). A pin balanced at one corner is therefore about 20 ps off at the
other, early at SS and late at FF (run b6_flat_b), and a fixed buffer
ahead of it, as in release 1.0, moves both corners the same way.

The derivative's clock tree stage does two things:

- The stations' 35 clock gates take the slice's threshold (``ICGx1`` SLVT)
  before the tree is built, which takes about 8 ps of the difference out of
  the stations' branches.
- After the tree, each pair's two slice pins get the branches, out of a
  set that keeps the builder's wires (its leaf, a leaf of their own of
  another kind or size in its place, a cell in front of the pin), whose
  delays at SS and FF leave the smallest foreseen spread. The slice's
  registers are taken at the middle of its view's clock tree paths at the
  slew on its pin, so the branch follows the slice's views.

.. list-table::
   :header-rows: 1

   * - flat timing, SS / FF (ps)
     - before (b6_flat_b)
     - balanced (b6_balance_e)
   * - clock spread, both modes
     - 46.1 / 21.8
     - 25.6 / 21.9
   * - stations' own spread in a pair, SS
     - 18.6 to 24.8
     - 8.4 to 18.7
   * - setup SS / hold FF
     - +16.0 / +6.4
     - +3.1 / +9.6
   * - ``res1`` early at SS, west / east (budget -20)
     - -21.4 / -21.6
     - +1.3 / +5.1
   * - ``psum`` early at SS, west / east (budget -25)
     - -33.1 / -35.4
     - -24.2 / -20.7

Flat setup at SS fell to +3.1 ps on a functional-mode path from a spare
flop to ``scan_out[19]``, whose output delay counts from a register clock
inside ``u_slice_r3``, which the balance brought 9 ps earlier.

Expected tight paths
--------------------

The plan named these paths. Unit slack is the worst setup slack at SS into
each unit's registers (``make b6-unit-slack``) on the second pass's top,
placed and routed; the first pass's was within 10 ps of it.

.. list-table::
   :header-rows: 1

   * - path
     - placed (ps)
     - routed (ps)
     - what it shows
   * - issue unit's row multiply (``ROW_SCALE`` 1366) into ``row_q``
     - +87.7
     - +52.3
     - does not set the period
   * - index units' residue sums into the stage-2 registers
     - +78.1
     - +53.8
     - does not set the period
   * - descriptor table's base residue behind the CONFIG write
     - +82.0
     - +105.6
     - about ten levels, as the plan said; does not set the period
   * - bank's forward select and 64-bit add behind the SRAM read
     - slice's worst register path
     - +19.2 at SS in the slice's flow
     - the slice's tightest functional path, as at eight banks
   * - scan inputs of the west slices
     - 606.7 of 670 ps taken (first top)
     - budget 640 ps
     - the first slice's only setup miss
   * - hold into the slices at FF
     - +64.5 flat (first top)
     - +63.8 flat
     - no miss
   * - clock spread at the slices' clock pins
     - 46.4 ps at FF with the buffers
     - 46.1 ps at SS without
     - the open item of the pass

No RTL change for timing was needed, so the derivative's sources are
release 1.4's with the bank count alone.

Outlines
--------

Both outlines are fixed by the first full pass and do not change
afterwards:

.. list-table::
   :header-rows: 1

   * - level
     - width x height
     - ``die_area_um2``
     - utilization
     - aspect
     - run
   * - slice
     - 119.610 x 61.020 um
     - 7,298.6
     - 55.9% placed (56% target), 60.0% routed
     - 1.960 (core 2.00)
     - b6_slice_f
   * - top
     - 259.740 x 289.440 um
     - 75,179.1
     - 21.2% of the rows with taps
     - 1.114 (height over width)
     - b6_top_b

Closure
-------

Closure changed the top's clock tree stage alone (section Clock balance);
the slice is the second pass's (run b6_slice_j). The figures below are
those of runs b6_balance_e (the top's layout), b6_signoff_slice_f,
b6_signoff_top_d and b6_checks_d, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - flat
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks, outline goal met
     - SIGNOFF PASS, 30 checks, outline and bench goals met, faults 19 of 19
     - four sessions pass
   * - setup at SS / hold at FF, sign-off or flat
     - +19.4 / +13.7
     - +43.1 / +9.5
     - +3.1 / +9.6
   * - setup / hold, routed in the flow
     - +16.0 / +13.9
     - +7.7 / +9.6
     -
   * - clock spread at the slices, SS / FF (30 at most)
     -
     -
     - 25.6 / 21.9
   * - global route, edges at the reserve
     - 3
     - none
     -
   * - static IR drop (limits 0.5, 1.5 and 2.0%)
     - 0.443%
     - 1.157%
     - 1.60% summed
   * - SLVT share of cells
     - 11.0% (1,646 of 14,987)
     - 11.2%
     -
   * - spares' worst reach (20 and 25 um)
     - 16.52 um
     - 23.65 um, control kinds 16.09 um
     -

Latencies on the routed netlist at 833 ps are 13, 15 and 13 cycles and the
bench's throughput 1.9943 operations a cycle. Scan shift passed through the
4 slice chains and the 20 top chains (29,107 scan flops in all), and the
hand-off views, the station wires, the target check, the four-state run,
both spare reports, both floorplan checks (the top's also on its routed
database), the reach count and the six-bank model passed with their fault
cases. Every slice port stays inside its derived budget at SS and FF in
both modes:

.. include:: generated/b6_budgets.rst

The station plan's segments and the stations' routed wires on the routed
derivative top:

.. include:: generated/b6_segments.rst

.. include:: generated/b6_wires_layers.rst

.. include:: generated/b6_wires_regions.rst

Open
----

What closure leaves, each in ``signoff/pending`` where it is a miss:

- The slice's global route leaves 3 gcell edges at the routing reserve at
  bank 1's north-west corner. Three placement changes missed, and supply
  stacks at the halo rail ends took the same tracks (runs b6_slice_g1 to
  b6_slice_g7). The router ends with no violation.
- The slice's IR drop stays 0.443% of 0.5%, at a clock buffer on a halo
  rail end in channel 0. Stacks there cost the route reserve, so the grid
  stays as it is.
- Flat setup at SS is +3.1 ps, on a spare flop's path to ``scan_out[19]``
  against the ports' reference clock inside ``u_slice_r3``. Flat hold at
  FF is +9.6 ps and ``psum``'s early figure has 0.8 ps to spare.
- The locked bench did not run unchanged at six banks: its sweep test holds
  64 banks in its tables, and ``b6/bench_sizes.patch`` sizes them from the
  package. ``map_each`` was added for mutant survivor 12 (Verification
  notes, section Release 1.5).
- The issue-stage model runs at six banks with one slice and a limit of
  900 s, past the project's five minutes (Verification notes).
- The derivative as closed at 2081b3d holds the reset fault of DR-34. The
  mend changes only the top; this note's figures are the closure's, and
  the mended top's are in the Release note, section Reset tap mend (run
  record ``runs/reset_taps.rst``).
- Release 1.4's open items about the SRAM's typical-only view, DRC in
  sign-off's windows only and the missing LVS device deck stand.
