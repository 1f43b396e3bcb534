Six-bank derivative: first full pass
====================================

The runs that took the six-bank derivative (release 1.5) from synthesis to
sign-off at both levels for the first time, with ``make b6-slice`` and
``make b6-top`` at four threads unless a run says otherwise. Each run is
named in ``runs.csv``. The sources are release 1.4's with ``BANKS`` = 6
(``b6/banks.patch``), the constraints release 1.0's, and the slice's port
budgets release 1.0's until run b6_slice_g.

b6_slice_a: the sized outline
-----------------------------

Synthesis gave 11,213 cells, 3,109 of them registers, at an estimate 12 ps
short of 833 ps on the partial sum's valid output. The floorplan sized the
core from the scan netlist (1,976.3 um2 of cells, 6% for repair, 19 spare
clusters and six SRAMs) at 56%: 117.342 x 58.860 um in a die of 119.502 x
61.020 um, channels of 19.008 um and a west band of 10.158 um. Placement
met the period at +42.5 ps (eight threads; the same run at four threads,
trial b6_slice_a4, gave the same figures).

Global route left 6 gcell edges at the routing reserve, all in the south
band below the north-west corner of bank 1, where pair 0's data pins lean,
and the gate of 0 stopped the run. With the gate at 6 the router finished
with no violation, at -2.3 ps setup (``scan_in[2]`` against release 1.0's
budget of 670 ps) and +11.9 ps hold. The spare report failed the ties'
reach: three cells in channel 1 and the south band lay 20.17 and 20.22 um
from a tie, against 20.

b6_slice_b to b6_slice_e: the south band
----------------------------------------

We judged the floorplan by the congestion report at global route, the gate
raised so that every run reached it:

.. list-table::
   :header-rows: 1

   * - run
     - change from b6_slice_a
     - edges at the reserve
   * - b6_slice_b
     - mouth blockages above and below every channel
     - 51
   * - b6_slice_c
     - mouth blockages on the side where each pair's data pins lean
     - 5
   * - b6_slice_d
     - two spare clusters in each channel, at a quarter and three quarters
       of the row's height
     - 53, in the south band from x 36 to 52 um
   * - b6_slice_e
     - two clusters in each channel, pairs 0 and 2 upside down and pair 1
       upright
     - 1

With three pairs one band takes two pairs' data pins. Release 1.0's choice
put pairs 0 and 2 on the south band, whose lanes beside channel 0 carry the
ports' traffic too; b6_slice_e puts them on the north band. The two channel
clusters bring every tie within 20 um, and the outline grew by two site
columns from the sized area of the three clusters: 117.450 x 58.860 um.

b6_slice_f: the first full pass of the slice
--------------------------------------------

b6_slice_e's scripts as committed (the comments changed, not the commands):
the same database at every stage. Global route left 1 edge (gate 1), the
router none. Setup was -3.0 ps on ``scan_in[1]`` and hold +13.7 ps in the
flow; 56% placed, 60% routed. The outline was fixed here: 119.610 x 61.020
um, 7,298.6 um2, aspect 1.960 (core 2.00).

Sign-off (run b6_signoff_slice_b, slice of b6_slice_f):

::

  SIGNOFF FAIL map_slice_b6 (not signed off): 21 passed; failed: lock, bench,
    coverage, gatesim, slack, electrical, record
  fail files: 1 of 110 locked files are missing or changed: flow/spares.tcl
  fail run/test=sweep,seed=11: BENCH FAIL 104 mismatches in test sweep, after:
    MISMATCH edge 258: bench placed a shared word in the wrong bank
  fail setup/func/SS: -0.004672 ns, scan_in[1] to u_ingress1.lane_operand[58]$_DFF_P_/SI
  fail slew/func/SS: 10 pins over; worst rebuffer368/A 0.3254 ns (at most 0.32)
  runs/signoff.csv has no row for map_slice_b6

- lock: the spare settings had been put into the locked spare script, which
  stays as it is. The derivative's spare step is now a script of its own
  (``flow/spares_b6.tcl``), and the locked one is unchanged. The spare plans
  of release 1.3's slice and top, made again with the script as committed,
  equal those of its build.
- bench, coverage and gatesim: the locked bench's sweep test holds 64
  slice banks in its loops, so at six banks it asks for banks that do not
  exist. ``b6/bench_sizes.patch`` sizes those loops from the package
  (Verification notes, section Release 1.5).
- slack: the scan input budget of release 1.0.
- electrical: an SLVT INVx1 of the scan enable tree drove nine inverters.
- record: a new configuration has no recorded figures yet.

IR drop was 0.219% (limit 0.5), so the thinner supply in the 12.6 um bands
costs nothing that matters. DRC had 0 violations in sign-off's windows,
mutants 28 of 30 and 17 of 20.

b6_top_a and b6_top_b: the top
------------------------------

b6_top_a, on b6_slice_a's views, placed at +61.5 ps and routed at +6.6 ps
setup and +9.2 ps hold. The north edge took every pin at release 1.0's
0.576 um pitch once the groups' regions came from their counts: request 0
from 5.000 to 62.804 um in a top 259.632 um wide (Design review, DR-29).
Its spare report failed reach: pair 0's station cells lay 27.8 um from a
spare, since release 1.3's spine steps of 20 um end 19 um below the slices'
top edge, and the index unit of port 0 lay 29.8 um from a control cluster,
since the control span of the 291 um top starts at 60 um. The derivative's
spare plan spreads the spine clusters up to the slices' top edge and spans
the control clusters over 50 to 195 um.

b6_top_b, on b6_slice_f's views: 12,585 cells synthesized (4,012
registers), placed at +64.9 ps setup and +3.7 ps hold (ideal clock), +6.0
and +6.7 ps after the tree, +5.9 and +7.7 ps at global route with no
overflow, and +6.6 and +9.2 ps routed, with no router violation. The die is
259.740 x 289.440 um, 75,179.1 um2, aspect 1.114. Its 18,745 cells hold
1,159 spares in 47 clusters.

Flat timing and the own checks (runs b6_flat_a and b6_checks_a)
---------------------------------------------------------------

::

  flat func SS: setup 14.0 ps, hold 26.9 ps; clock spread 36.3 ps; FAIL (1)
  flat func FF: setup 225.5 ps, hold -1.6 ps; clock spread 46.4 ps; FAIL (3)
  FAIL budget:op0: input late 380, early 10 ps; taken west early -0.3, east early 3.3

The slices' port registers stood 30 to 36 ps after the stations' at FF
(stations 211 to 228 ps, port registers 239 to 259 ps). Release 1.0's top
puts one SLVT buffer ahead of each slice clock pin, sized for the
eight-bank slice; trial b6_top_t1 left it out and gave a spread of 22.0 ps
at SS and 29.9 ps at FF, flat hold +6.7 ps at FF, and the operand inputs'
early figure at 14.6 ps, but the partial sums' early figure at SS fell to
-16.4 ps against -10 (run b6_flat_t1).

Scan shift passed through the 4 slice chains (783 flops at most) and the 20
top chains (1,566), the latencies on the routed netlist at 833 ps were 13,
15 and 13 cycles, the station wires were all routed, and the spare reports
passed: worst reach 16.42 um in the slice (20) and 23.76 um at the top
(25), 16.09 um for the control kinds. The slice floorplan check passed, and
the top's on the placed database with the new port order rule and its fault
case.

b6_slice_g to b6_slice_j: the derived budgets
---------------------------------------------

The slice was built again with the budgets that the first top takes
(Derivative note, section Slice port budgets) and with the scan enable
tree's INVx1 cells at INVx2. Synthesis gave 11,236 cells. Placement met
+34.4 ps, but global route left 19 edges at the reserve, beside channel 0's
north mouth, where pairs 0 and 2 now lean (run b6_slice_g). We tried the
mouth blockages on that netlist:

.. list-table::
   :header-rows: 1

   * - run
     - blockage at each north corner of a channel
     - edges at the reserve
   * - b6_slice_g
     - 2 um either side, 3 um deep, 30% (the grade's)
     - 19
   * - b6_slice_h
     - the same, scan enable INVx1 cells kept
     - 9
   * - b6_slice_h
     - 4 um either side
     - 3
   * - b6_slice_h
     - 2 um, 10% density
     - 16
   * - b6_slice_h
     - 2 um, 5 um deep
     - 4
   * - b6_slice_i
     - 4 um, 5 um deep
     - 13
   * - b6_slice_i
     - 4 um, 20% density
     - 12
   * - b6_slice_i
     - 3 um
     - 4
   * - b6_slice_i
     - 5 um
     - 14

The counts do not follow the blockage's size or density: each setting
moves placement enough to move the few gcells at the reserve. We kept 4 um
(``flow/slice_place_b6.tcl``), and the gate at the 3 edges that it leaves.
b6_slice_j is that slice in its own folder: global route 3 edges, the
router no violation, +16.0 ps setup and +13.9 ps hold in the flow,
60% routed.

b6_top_c: the top without slice clock buffers
---------------------------------------------

On b6_slice_j's views and with ``flow/top_cts_b6.tcl``: placed at +60.0 ps
setup and +0.1 ps hold (ideal clock), +7.8 and +7.2 ps after the tree,
+15.8 and +6.3 ps at global route with no overflow, +6.1 and +6.4 ps
routed with no router violation.

Flat timing (run b6_flat_b):

::

  flat func SS: setup 16.0 ps, hold 31.0 ps; clock spread 46.1 ps; FAIL (3)
  flat func FF: setup 227.9 ps, hold 6.4 ps; clock spread 21.8 ps; PASS
  over budget: res1 early SS: budget -20, west -21.4, east -21.6 (func, shift)
  over budget: psum early SS: budget -25, west -33.1, east -35.4 (func, shift)

The new slice's own tree gives its port registers a shorter insertion delay
at SS than b6_slice_f's did, and without the buffers they now stand up to
25 ps before the stations' at SS, while at FF they sit within them. The
buffer of release 1.0 swung the other way on b6_slice_f. The spread at the
slice pins follows the slice's own insertion delay at each corner, so a
fixed buffer cannot hold it: the top's tree has to be balanced against flat
timing at both corners. That is left to closure, with the early figures of
the result and partial sum outputs that follow from it.

Sign-off of the second pass
---------------------------

With ``--record``, so that the figures stand in ``runs/signoff.csv``:

::

  SIGNOFF PASS map_slice_b6: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS map_engine_b6: 30 passed; not applicable: frozen, antenna, rebuilt, record

The slice (run b6_signoff_slice_d) kept +19.4 ps setup at SS and +13.7 ps
hold at FF, with an IR drop of 0.443% against 0.5 (0.219% in the first
pass, with the same grid) and mutants 28 of 30 and 17 of 20. The top (run
b6_signoff_top_b) kept +38.7 ps and +5.6 ps, IR 1.16%, and killed all 18
fault cases of releases 1.1 and 1.4. Both ran the bench before ``map_each``
was added, and the top's mutant draw left survivor 12 (Verification notes,
section Release 1.5).

The own checks (run b6_checks_c) passed but flat timing (run b6_flat_b, as
above): scan shift, the latencies on the routed netlist (13, 15 and 13),
the bench with the read-enable check, the four-state run, station wires
(the trunk from the spine head to pair 3 is 221.9 um), the hand-off views,
both spare reports with their fault cases (worst reach 16.52 um in the
slice, 23.65 um at the top, 16.09 um for the control kinds), the floorplan
checks with theirs, the reach count and the six-bank model. The target
check failed on the frozen outlines, which it held at release 1.0's; it
takes the derivative's now, and passes.

Function with map_each (run b6_function_b)
------------------------------------------

With ``b6/bench_tests.patch`` applied, ``--only bench,coverage,mutants``
on both configurations and ``faults`` on the top's: the bench, coverage
(100% of lines and branches) and mutants pass, survivor 12 is killed
(top survivors 15, 18 and 108; slice survivors 18, 26, 98, 101 and 108),
and the top's fault check caught all 19 cases, the new one in run 12.
``make bench`` with the read-enable check passed all 12
runs, and the four-state run passed.

b6_signoff_slice_e: the slice's sign-off again
----------------------------------------------

A dry run of ``make signoff`` that was stopped after five minutes had
started the sign-off lines, and emptied the slice's sign-off folder of run
b6_signoff_slice_d. The slice was signed off again on the same databases,
now with ``map_each`` in the bench and without ``--record``, so that its
figures are compared with the recorded ones:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS map_slice_b6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

CI (run ci_b6)
--------------

``.ci/run`` on 3308562 passed 9 of 9 steps in 31 min 56 s on four CPUs
beside sign-off runs. With each shared bench run once (the 1.0 top and the
grade's slice take lock and design), it passed 9 of 9 in 28 min 46 s on
f371a2f, on four CPUs beside the function runs.
