Six-bank derivative: closure
============================

The runs that closed the six-bank derivative's flat timing and worked on
the margins that its first step left thin. Layouts ran at four threads.
The slice is run b6_slice_j's throughout, since no slice change below
bettered it; the tops start from run b6_top_c's placement.

Clock at the slices
-------------------

Flat timing of the second pass (run b6_flat_b) put the slices' port
registers up to 25 ps before the stations' registers at SS and up to 9 ps
after them at FF. We read the clock paths at both corners on the routed top
with each slice's view:

.. list-table::
   :header-rows: 1

   * - path (pair 0, midway between early and late)
     - SS
     - FF
     - SS over FF
   * - root to the slice clock pin (three ``BUFx12f``, long wires)
     - 150.0
     - 96.3
     - 1.56
   * - the slice's own tree to its port registers (view)
     - 200.1
     - 129.5
     - 1.55
   * - root to the stations' registers (ten cells, an ``ICGx1`` RVT gate)
     - 362.0
     - 217.3
     - 1.67

Both halves of the slice's path scale alike, and less than the stations'
branches: the slice's branch is mostly wire, and the slice's own tree
passes the SLVT clock gates that its flow sized (40 of 53), while every
station branch passes one of the RTL's RVT ``ICGx1`` gates, whose delay
doubles from FF to SS (35 against 17 ps). A delay that the tree builder
balances at one corner is therefore off at the other by about 20 ps, early
at SS and late at FF, and a buffer of any kind only moves both corners the
same way.

We tried two remedies in the top's clock tree stage (``flow/top_cts_b6.tcl``),
each on its own and together, and judged each after the tree by the
balance report (``reports/5_cts_balance.txt``) and by flat timing on the
routed top:

- Station clock gates of the slice's threshold: the 35 ``ICGx1`` gates of
  the stations take ``ICGx1_ASAP7_75t_SL`` before the tree is built, which
  takes about 8 ps of the difference out of the stations' branches.
- A balanced branch for each slice pin (``flow/top_clock_balance_b6.tcl``):
  after the tree, each pair tries a set of branches for its two slice pins
  on the design (the builder's leaf, a leaf buffer of its own of another
  kind or size where the builder's stands, a cell in front of the pin),
  times each at SS and FF on estimated wires, and keeps the one that leaves
  the smallest foreseen spread in the pair. A slice's port registers are
  taken at the middle of its view's clock tree paths at the slew on its
  pin, so the branch follows the slice's views.

A first version of the branch set also hung slice pins on nets one and two
buffers further up the tree, which can trade a wire stage that scales
little for delay cells that scale twice over. The estimate liked those
branches, but their new long wires came out of routing up to 17 ps apart
between the two slices of a pair (runs b6_balance_c and b6_balance_d), so
the set keeps the builder's wires.

.. list-table::
   :header-rows: 1

   * - run
     - station gates
     - slice branches
     - spread SS / FF
     - flat setup SS / hold FF
     - slice budgets
   * - b6_flat_b
     - RVT
     - the builder's
     - 46.1 / 21.8
     - +16.0 / +6.4
     - res1, psum early
   * - b6_balance_c
     - RVT
     - up to two buffers up the tree
     - 42.5 / 30.9
     - +16.0 / +5.0
     - res0, res1, scan_out late
   * - b6_balance_d
     - SLVT
     - up to two buffers up the tree
     - 32.6 / 23.7
     - +16.0 / +9.8
     - all met
   * - b6_balance_f
     - SLVT
     - the builder's
     - 28.8 / 22.8
     - +16.0 / +9.6
     - all met
   * - b6_balance_e
     - SLVT
     - builder's wires, own leaf or cell
     - 25.6 / 21.9
     - +3.1 / +9.6
     - all met

Flat timing needs both levels' routed netlists and parasitics, so it was
not run before routing. At global route we read the top's own clock report
instead, which takes the slices' registers at the middle of the view's
tree and the stations' capture latencies on min paths: for run
b6_balance_e it read a worst spread of 30.3 and 13.2 ps after the tree,
54.0 and 28.1 ps at global route and 30.4 and 13.9 ps routed (SS and FF),
against flat timing's 25.6 and 21.9 ps, so that report only ranks ideas
and flat timing on the routed top judges them.

Both modes give the same spread. Run b6_balance_e is the committed stage:
pairs 0 and 2 keep the builder's leaf, pair 1 takes a leaf of its own for
each slice (``BUFx16f`` SLVT and ``BUFx12f`` LVT) with an SLVT ``BUFx2`` in
front of each pin, and pair 3 takes ``BUFx12f`` SLVT and LVT leaves. The
stations' own spread within a pair fell from 19 to 25 ps to 8 to 19 ps at
SS. Its flat timing passes all four sessions:

::

  flat func SS: setup 3.1 ps, hold 37.0 ps; clock spread 25.6 ps; PASS
  flat func FF: setup 205.6 ps, hold 9.6 ps; clock spread 21.9 ps; PASS
  flat shift SS: setup 776.0 ps, hold 37.0 ps; clock spread 25.6 ps; PASS
  flat shift FF: setup 803.5 ps, hold 9.6 ps; clock spread 21.9 ps; PASS

The early budgets hold with their derived values: ``res1`` takes +1.3 ps
against -20 and ``psum`` -24.2 ps against -25 (0.8 ps to spare, from -35.4
in run b6_flat_b). Flat setup at SS fell from +16.0 to +3.1 ps, on a
functional-mode path from spare flop ``spare_spine00_flop`` to
``scan_out[19]``, whose output delay counts from a register clock inside
``u_slice_r3`` that now comes 9 ps earlier. The top rebuilt from the
committed scripts (``make b6-top``) gave the same netlist as run
b6_balance_e.

Slice global route
------------------

Run b6_slice_j leaves 3 gcell edges at the routing reserve, all at bank 1's
north-west corner (x 38.2 to 39.3 um, y 46.7 to 53.0 um), where channel 0
opens into the north band. The congestion report lists the nets across
them: bank 1's write data, whose pins run up its west edge and whose
drivers (the write inverters and the ``older_value`` registers) placement
puts in the band above the corner; its read data to the AO21 gates there;
and the steering lanes along the band. The wires of a bank's data turn the
corner into the band, and the corner's gcells are the only way between
them. We tried three changes of placement on that netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges at the reserve
     - setup at global route
   * - b6_slice_j
     - 4 um partial blockages at each north channel corner
     - 3
     - +14.8
   * - b6_slice_g2
     - each bank's 64 write-data registers fenced (inclusive) into the
       half channel that its pins face
     - 196
     - +20.6
   * - b6_slice_g3
     - one 50% blockage over each channel's whole north mouth
     - 4
     - +15.9
   * - b6_slice_g7
     - as b6_slice_j, and a full blockage 1.2 um either side of each pin
       side north corner, 1.5 um deep
     - 3
     - +14.8

Fencing the write side filled the channels, and the blockages either moved
the count by one or left it. The three edges are one track over the
reserve each with free tracks beside them, and the router ends with no
violation, so the row ``b6_slice_route_overflow`` stays pending at 3
edges. What limits it is the corner itself: every data wire of bank 1
that leaves the channel northwards passes the corner's gcells.

Slice IR drop
-------------

Sign-off's IR map of run b6_signoff_slice_e puts the worst VDD drop, 3.1 mV
(0.443% of 0.5), on the rail at y 13.23 um in channel 0, at the rail's end
2 um from bank 0's pin edge, where a clock leaf buffer stands
(``clkbuf_leaf_1_clk``). The rails within the SRAM halo keep a stack at
every other strap pair only, so that end hangs from a stack up to two
strap pairs away. We drew such rail ends on M2 to a strap beside the SRAM
with a stack there, as the grid does at the SRAM backs, in four variants:

.. list-table::
   :header-rows: 1

   * - run
     - rails drawn to a stack
     - edges at the reserve
   * - b6_slice_g1
     - all 84 within the halo, first strap beside the SRAM
     - 8
   * - b6_slice_g5
     - 38 without a stack within 4.1 um, first strap
     - 12
   * - b6_slice_g4
     - the same 38, a strap at least 4 um in from the pin edge
     - 12
   * - b6_slice_g6
     - 14 without a stack within 6 um, at least 4 um in
     - 8

The new M4 pads took the tracks that the data lanes use below and above the
row (four of run b6_slice_g6's eight edges lie under bank 1 beside its new
stacks), so we kept the grid as it is. The slice's IR drop stays 0.443%
(0.5), not given away and not bettered.

Survivor 15 with the read-enable check
--------------------------------------

Top survivor 15 ties ``ren_in`` of bank 0's SRAM in ``u_slice_r3`` to 1.
A scratch copy of ``build/b6/rtl`` held that pin high in that one instance
(the wrapper compares its own ``%m``), and ``make bench`` ran on it with the
read-enable check, as for release 1.0's survivor 16 (run b6_survivor15):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make bench``, 12 runs
   * - as is
     - 12 pass
   * - survivor 15
     - 12 fail, each first at edge 16 (``SRAM read at edge 8 with no access
       or sweep row for it: slice 7 bank 0``)

Top floorplan check on the routed top
-------------------------------------

The check's scan trace passed up to eight buffers or inverters between two
chain elements. On the routed tops of releases 1.0, 1.2 and 1.3 and of the
derivative it passed as it was, with 6 hold buffers on ``scan_in[0]`` of
the derivative; it now passes any number, and ``make B6=1
check-top-floorplan-routed`` runs it on the routed top. Its case
(``tests/cases/top_scan_hold_break.tcl``) cuts ``u_slice_l0`` off those 6
buffers, and the check fails on it:

::

  top_scan_hold_break: u_slice_l0 scan_in[0] cut after 6 buffers
  FAIL scan:chain0: broken through no slice and 0 top flops, target u_slice_l0 then u_slice_r0 chain 0

Sign-off and own checks
-----------------------

The slice was signed off again with its outline goal (run
b6_signoff_slice_f), and the top rebuilt from the committed scripts (the
netlist of run b6_balance_e) with ``--record``, since its figures changed
(run b6_signoff_top_d). A first top run, started while the slice's run had
emptied its folder, found no slice report for its levels, power and IR
checks and was stopped (run b6_signoff_top_c).

::

  SIGNOFF PASS map_slice_b6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_b6: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (b6_signoff_top_b)
     - closure (b6_signoff_top_d)
   * - top setup at SS / hold at FF
     - +38.7 / +5.6
     - +43.1 / +9.5
   * - top IR drop
     - 1.16%
     - 1.157%
   * - fault cases
     - 18 of 18
     - 19 of 19

The slice's figures are those of the second pass (+19.4 / +13.7 ps, IR
0.443%, mutants 28 of 30 and 17 of 20), with ``die_area_um2`` 7298.6 inside
its goal. Every own check of the derivative passed on the rebuilt top (run
b6_checks_d): flat timing in four sessions and its two fault cases, the
station wires, scan shift through the 4 slice chains and the 20 top chains,
the latencies 13, 15 and 13 on the routed netlist at 833 ps, the bench with
the read-enable check (12 of 12), the four-state run, the hand-off views,
the target check (summed IR 1.60% against 2%) and its case, both spare
reports (worst reach 16.52 and 23.65 um) with their cases, both floorplan
checks with theirs, the top's on its routed database, the reach count and
the six-bank model. ``.ci/run`` passed 9 of 9 steps in 23 min 34 s on
1009a2f with an empty HOME, on eight CPUs beside the top's sign-off, and in
26 min 56 s on 6668704 on four CPUs and two for the benches (run ci17).

A clean clone of 6668704 built the derivative with ``make b6`` into an
empty folder (run b6_rehearsal_a): both levels' routed netlists and DEFs
equal those signed off above, and the slice's global route again leaves 3
edges at the reserve.
