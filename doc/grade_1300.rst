1.3 GHz grade
=============

Release 1.2 is the engine of release 1.1 built again from synthesis at a
period of 769 ps (1.3 GHz), in the same outlines and with every cycle of the
Interface unchanged. Two operations per cycle then give 2.6 G/s. The grade
is built from the 1.1 sources (the 1.0 RTL with the patches in ``eco/``),
``BANKS`` = 8, the same SRAM and wrappers, and it keeps both outlines, the
pin sides and order, the SRAM row, the columns and pairs, the channels and
one station per pair. Releases 1.0 and 1.1 are built beside it from the same
checkout with their own sign-off.

``make GRADE=1300 grade`` builds both levels into ``build/map_slice_1300``
and ``build/map_engine_1300``, and ``signoff/map_slice_1300.toml`` and
``signoff/map_engine_1300.toml`` sign them off with the locked limits of the
grade. Every figure below is from run release_v1_2 unless a run is named.

.. figure:: images/map_engine_1300.png

   The grade's routed top without the supply mesh: eight slices around the
   spine, and the north band with the ports (``make picture-1300``).

.. figure:: images/map_slice_1300.png

   One routed slice of the grade without its M5 straps: eight SRAMs in a
   row, and the ports on the west edge.

What changed
------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (833 ps)
     - grade (769 ps)
     - why
   * - slice synthesis and repair
     - RVT and LVT
     - RVT, LVT and SLVT
     - the SRAM read path (DR-20)
   * - slice placement
     - no blockage
     - partial blockages at the channel mouths above the SRAM row
     - global route overflow (DR-19)
   * - slice scan enable tree
     - as placement builds it
     - its buffers and inverters in SLVT, held
     - enable slew at sign-off (run grade_slice_c)
   * - slice fill
     - RVT and LVT fillers
     - fillers of all three thresholds
     - SLVT implant rows
   * - slice port budgets
     - `Slice port budgets`_
     - derived from the grade's routed top, below
     - the period
   * - slice global route gate
     - 5 edges
     - 8 edges, the grade's measured count
     - DR-19
   * - top setup margins
     - 80 ps on the slice clock pins, 100 and 130 ps on the pair sums
     - 30 ps, and 85 and 95 ps
     - DR-17
   * - top scan chains
     - LVT repeaters on the outputs only
     - SLVT repeaters on both, a strong buffer at each input port, every
       net and buffer of a chain held against repair
     - DR-18
   * - scan input hold
     - repaired with the 50 ps margin into the slices
     - a pass of its own at 40 ps
     - the scan inputs' late budget
   * - slice clock delay
     - one SLVT BUFx2 ahead of each slice clock pin
     - none
     - clock spread (run grade_top_d)

The slice's own scripts for floorplan, grid, scan swap and stitching, clock
tree, routing and views, and the top's floorplan, grid, scan stitching,
settings and reports are the locked ones of release 1.0, run on the grade's
folders and constraints. Where a locked script fixes a 1.2 GHz figure or a
setting that the grade must change, the grade has its own script for that
stage:

.. list-table::
   :header-rows: 1

   * - grade's script
     - in place of
     - what the locked one fixes
   * - ``tools/synth_1300.tcl``
     - ``tools/synth.tcl``
     - RVT and LVT only
   * - ``flow/slice_place_1300.tcl``
     - ``flow/slice_place.tcl``
     - no blockage, the scan enable tree as placement leaves it
   * - ``flow/slice_finish_1300.tcl``
     - ``flow/slice_finish.tcl``
     - RVT and LVT fillers only
   * - ``flow/top_margins_1300.tcl``
     - ``flow/top_margins.tcl``
     - the setup margins of 833 ps
   * - ``flow/top_place_1300.tcl``
     - ``flow/top_place.tcl``
     - LVT repeaters on the scan outputs only, and the 1.0 margins
   * - ``flow/top_cts_1300.tcl``
     - ``flow/top_cts.tcl``
     - the slice clock delay buffer, and the 1.0 margins
   * - ``flow/top_route_1300.tcl``, ``flow/top_finish_1300.tcl``
     - ``flow/top_route.tcl``, ``flow/top_finish.tcl``
     - the 1.0 margins, which they source
   * - ``flow/top_views_1300.tcl``
     - ``flow/top_views.tcl``
     - a view check at 833 ps

``flow/top_scan_inputs_1300.tcl`` holds the walk along the scan input
chains that the grade's placement and clock tree stages share.

The grade's constraints (``constraints/map_slice_1300_*.sdc``,
``constraints/map_engine_1300_*.sdc``) are those of 1.0 with the period of
769 ps, the reset's bound at one period and the slice budgets below. The
fabric's port delays stay at 330 and 375 ps.

Slice port budgets
------------------

The first budgets were set from the 1.2 GHz measurements. The routed top of
run grade_top_h took 586.0 ps of the scan outputs' 585, where the slice kept
44.0 ps of its own slack, so that budget became 605 ps and the slice was
built again (run grade_slice_f). Flat timing of the grade measures every
port inside its budget. The full tables of run release_v1_2 stand in the
Slice port budgets note, and the worst slack of each spine segment at SS and
FF with the grade's routed wires in the Station plan, each in its section
The 1.3 GHz grade.

.. list-table::
   :header-rows: 1

   * - ports
     - late, func (ps)
     - early (ps)
     - top takes, late at SS (ps)
     - slice's own slack (ps)
   * - ``op0_*``, ``op1_*``
     - 330 (380)
     - 10
     - 248.5
     - 179.1
   * - ``rst_n``
     - 280 (300)
     - 10
     - 225.3
     - 228.6
   * - ``res0_*``, ``res1_*``
     - 270 (290)
     - -20
     - 217.9
     - 233.3
   * - ``psum_*``
     - 520 (510)
     - -10
     - 494.3
     - 81.2
   * - ``scan_in[3:0]``
     - 570 (670)
     - 40
     - 548.5
     - 26.7
   * - ``scan_out[3:0]``
     - 605 (600)
     - 0
     - 541.4
     - 47.5

The 1.2 GHz figures are in brackets. ``scan_en`` keeps 2,500 ps, and the
shift mode's scan budgets stay. The early figures that leave least margin
are the scan inputs' at FF, 42.0 ps against 40, and the op lanes' at FF,
23.7 ps against 10.

Paths that set the period
-------------------------

At 833 ps (run release_v1_1) the slice's worst setup path was a scan input
under its budget of 670 ps (+12.3 ps), and its worst register path the SRAM
read of a bank into its sum register (+28.8 ps in the flow). The top after
the ECO read +28.6 ps, and flat timing +6.6 ps, on the register inputs that
the ECO changed in the index units.

At 769 ps:

- Slice, +17.2 ps at SS: bank 0's SRAM read (239.8 ps with the doubled late
  derate of the typical-only view), the select of its word and the add into
  ``sum_value[15]``. Synthesis and repair map the select and the adder to
  SLVT cells on this path (Design review, DR-20). Flat timing reads the same
  path in ``u_slice_l3`` at +15.7 ps.
- Top, +49.4 ps at SS: the ingress entry of port 0 into the index unit's
  bank decode (``op_banks``), logic that the grade synthesizes whole rather
  than as an ECO.
- Between the levels, the scan chains and the pair add decide the budgets.
  Unrepeated, the scan inputs took 400 ps of wire to the farthest west
  slices, and the slices' 126 ps left nothing (DR-18). With SLVT repeaters
  on M6 and M7 and the chains held, they take 218.5 ps beyond the port's
  330. The pair add takes 494.3 ps of the partial sum's 520 (DR-17).
- Hold is thinnest at FF: +9.7 ps at the top (``req0_data[27]`` into the
  ingress), +11.2 ps in the slice and +8.4 ps flat.

Vt mix
------

.. list-table::
   :header-rows: 1

   * - level
     - SLVT share, release 1.1
     - SLVT share, grade
   * - slice
     - 0.0% (0 of 20,485)
     - 21.2% (4,300 of 20,274)
   * - top's own cells
     - 7.8% (1,473 of 18,890)
     - 7.6% (1,303 of 17,150)
   * - engine, eight slices and the top
     - 0.8%
     - 19.9% (35,703 of 179,342)

The target is 35% at most in each. The slice's SLVT cells sit mostly on the
SRAM read paths, in the scan enable tree (204 cells) and in repair buffers.

Power and IR drop
-----------------

Sign-off's power comes from the workload run at the grade's period, with
each SRAM at 1.3 mW beyond its Liberty power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (833 ps)
     - grade (769 ps)
   * - slice power
     - 16.77 mW
     - 18.47 mW
   * - slice leakage, at TT
     - 1.05 mW
     - 1.10 mW
   * - engine power
     - 145.2 mW
     - 159.7 mW
   * - slice IR drop, worst rail (limit 0.5%)
     - 0.40%
     - 0.42%
   * - top IR drop, worst rail (limit 1.5%)
     - 1.29%
     - 1.43%
   * - summed (limit 2%), as the target check reads it
     - 1.70%
     - 1.85%

The SRAMs take 92% of the engine's power, so power follows the clock. The
slice's limit is the tighter one. Blockages below the SRAM row had moved a
clock buffer to the end of a rail in the SRAM halo and raised the slice's
drop to 0.63% (runs grade_slice_b and grade_slice_d), so the grade has
blockages above the row only. Power and IR drop rest on the SRAM's
typical-only view and on 1.3 mW an SRAM, so they are estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release_v1_1)
     - grade (run release_v1_2)
   * - period
     - 833 ps
     - 769 ps
   * - setup at SS: slice, top, flat
     - +12.3, +28.6, +6.6 ps
     - +17.2, +49.4, +15.7 ps
   * - hold at FF: slice, top, flat
     - +10.3, +9.0, +7.2 ps
     - +11.2, +9.7, +8.4 ps
   * - clock spread, stations to slice port registers (flat, SS / FF)
     - 17.8 / 24.8 ps
     - 13.9 / 25.2 ps
   * - slice cells, synthesized / routed
     - 14,731 / 20,485
     - 14,544 / 20,274
   * - top cells, synthesized / routed
     - 12,499 / 18,890
     - 12,654 / 17,150
   * - slice cell area at sign-off
     - 3,140.7 um2
     - 3,084.7 um2
   * - slice global route, edges at the reserve
     - 5
     - 8
   * - latencies on the routed netlist (FETCH_ADD, per-CPU SUM_LOOKUP,
       shared SUM_LOOKUP)
     - 13, 15, 13 cycles
     - 13, 15, 13 cycles
   * - throughput
     - 1.9943 operations a cycle
     - 1.9943 operations a cycle

What stays open
---------------

- The slice's global route leaves 8 gcell edges at the routing reserve, and
  the count moves with small changes of placement (row
  ``slice_1300_route_overflow``). The router ends with no violation.
- Hold at FF is thin at both levels and flat, and the scan inputs' early
  figure at FF has 2.0 ps of margin on its budget.
- The top's flow reports show the scan input chains short of the 50 ps hold
  margin into the slices, since they are padded against 40 ps and held.
  Sign-off and flat timing judge them with the constraints' 10 ps.
- The SRAM's timing view is typical-only, so every path through it is an
  estimate; DRC is checked in sign-off's windows only, and there is no LVS
  device deck for the kit.
