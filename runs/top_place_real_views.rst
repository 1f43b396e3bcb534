Top placement with the real slice views
=======================================

The top's flow through placement had been built against stand-in slice views
(145 x 72.6 um). This run series took it to the slice's own abstract and
timing views: first the placement-stage views (135.27 x 68.58 um, ideal slice
clock), then the routed views that replaced them under the same names, with
the slice's clock tree inside its arcs. The RTL now chains each pair's slices
on the top's scan ports, and the top stitches only its own four chains.

Cause
-----

The first placement with the real views missed setup at SS by 110 ps:

.. code-block:: text

   scan_out[8] (output)                  433.00  542.84 -109.84 (VIOLATED)
   scan_out[11] (output)                 433.00  526.24  -93.24 (VIOLATED)
   g_port[1].u_index.op_offset[8]$_DFF_P_/D   765.90  829.15  -63.25 (VIOLATED)
   g_pair[0].u_station.pair_sum_value[63]$_DFF_P_/D   767.78  817.76  -49.98 (VIOLATED)

Three things lay behind it.

- The slice chains now reach the top's scan outputs at the north edge, up to
  300 um from the east slice of pair 3, and the scan outputs carry the
  specification's 375 ps output budget in the functional mode. The slice's
  scan output leaves about 190 ps after the clock at SS.
- The placement script repaired timing, then slew, then timing again. The
  second slew pass added 977 small buffers on the long spine nets and took the
  worst slack to -349 ps before the last timing pass, which recovered only
  part of it. The first timing pass was taken back by the tool as a loss.
- Synthesis met the clock with 0 to 1 ps to spare by its own estimate, with
  ripple-like adders in the index units and the pair adders, and the scan
  flops and wires of the layout then cost 40 to 60 ps on those paths.

A fourth cause showed once the scan outputs got repeaters of their own: the
legalizer keeps every non-member cell out of a region, whatever its type, and
the four station regions covered the whole spine. A repeater placed at the
spine's center line 60 um up from pair 3 was moved 70 um to the plain channel
below it, and the repair's own buffers on the trunk were crowded the same
way. Counted in the placed database, none of 8,679 ungrouped cells lay inside
a station region.

Fix
---

- A buffer on every port (``buffer_ports``), which the repairs keep. The
  top-only sign-off had found three ports with logic straight behind them
  (run top_route_first).
- One slew repair (``repair_design -case_ports``, which also gives
  ``scan_en`` its buffer tree although case analysis holds it) and one timing
  repair, at high effort, with a price on area that suits a top whose rows are
  mostly empty.
- Synthesis times with a late derate of 1.18 against the layout's 1.05, for
  the wires and scan multiplexers that layout adds.
- ``repair_design -max_wire_length 150``. At 80 um it buffered the issue
  unit's wide nets as well and cost 220 ps there.
- Evenly spaced repeaters (BUFx12f every 75 um) on the 16 nets from the east
  slices' scan outputs up the repeater lane, legalized and then held in
  place.
- The station regions stop 4 um short of the east side of the spine, which
  leaves a lane over the whole height for repeaters.

Results
-------

All figures are setup at SS with estimated parasitics and an ideal clock,
from ``3_place_summary.txt`` and ``3_place_ends.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - slice views
     - WNS (ps)
     - TNS (ps)
     - top cell area (um2)
   * - first run, stand-in flow unchanged
     - placement
     - -109.8
     - -795.9
     - 2,401.4
   * - one repair pass of each kind, ``scan_en`` tree
     - placement
     - -82.2
     - -1,547.5
     - 2,352.9
   * - synthesis derate 1.12, high effort
     - placement
     - -34.1
     - -37.0
     - 2,369.9
   * - same flow
     - routed
     - -60.8
     - -632.0
     - 2,373.4
   * - derate 1.18, setup margin 20 ps
     - routed
     - -39.2
     - -75.4
     - 2,370.3
   * - longest unbuffered wire 150 um
     - routed
     - -0.4
     - -0.4
     - 2,419.7
   * - scan output repeaters, held, regions over the whole spine
     - routed
     - -212.4
     - -834.2
     - 2,430.1
   * - repeater lane beside the station regions
     - routed
     - 11.4
     - 0.0
     - 2,383.6
   * - repeater lane beside the station regions
     - placement
     - 27.4
     - 0.0
     - 2,384.9
   * - current RTL and constraints
     - routed
     - 29.7
     - 0.0
     - 2,391.7
   * - port buffers, current RTL
     - routed
     - 19.1
     - 0.0
     - 2,382.6
   * - scan repeaters aimed at the lane
     - routed
     - 21.0
     - 0.0
     - 2,382.6

The final placement (``make place-top``) has a die of 290.952 x 320.220 um,
13,991 top cells (4,032 flops, 35 clock gates, 1,559 buffers, 4.0% SLVT) and
3,160 taps. The top's cells take 2,382.6 um2 of 15,454.5 um2 of rows, 15.4%
(16.3% with taps). Hold at FF before any repair is 5.1 ps. The worst paths:

.. code-block:: text

   scan_out[13] (output)                                         433.00  411.99  21.01 (MET)
   g_port[0].u_index.op_bank[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   777.27  742.62  34.66 (MET)
   g_port[0].u_index.op_bank[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   765.76  724.46  41.30 (MET)
   g_port[0].u_index.op_banks[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  774.09  732.27  41.82 (MET)
   g_port[0].u_index.op_bank[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   776.03  734.18  41.86 (MET)

The placed netlist is equivalent to the RTL with the new scan wiring
(``make equiv-top``, slices compared at their pins, ``scan_en`` held at 0,
the scan outputs taken off both sides). The floorplan check passes, and its
two bad cases fail as they must (``make check-top-floorplan-fault``). The
early sign-off on the placed DEF gives SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed.

Not checked
-----------

- Hold at placement is with an ideal clock and before any repair.
- The step between the 150 um wire limit and the repeater lane was seen only
  on the routed views. The runs in between moved by tens of picoseconds for
  small changes, which the lane took away: the same flow gave 11.4 and 27.4 ps
  on the two sets of views.
- The placement-stage views were copied aside for these runs, since the
  slice's flow rewrote its views while they ran. ``make place-top`` reads the
  slice's build folder.
