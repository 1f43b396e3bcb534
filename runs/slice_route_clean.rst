Slice routing without router violations
=======================================

The routed slice of the SRAM pin edge record kept 11 router violations on
three nets, and its detailed routing had been let start from a global route
with 24 gcell edges one track over the reserve (``SLICE_GRT_OVERFLOW=24``).
Both causes lay where the SRAMs meet the rest of the layout.

Violations at the SRAM pins
---------------------------

All 11 violations sat on pins beside the ends of the SRAM's M4 supply pins.
The DEF shows how the three nets reached them: on M5 along the pin edge, 0.01
um inside the SRAM, and down one via onto the pin:

::

  - _05033_ ( g_bank\[0\].u_bank.u_sram.u_sram wdata_in[19] ) ...
    + ROUTED M4 ( 19500 29820 ) RECT ( 11 -12 61 12 )
    NEW M5 ( 19500 17388 ) ( * 29820 )
    NEW M4 ( 19500 29820 ) VIA45

The M4 pad of VIA45 reaches 0.023 um either side of the via, so a via on a
pin always crosses into the M4 strip that the floorplan closes 0.024 to
0.048 um inside the edge, and lands against the supply pin ends. The pins
must therefore be entered on M4 from the channel only.

- A V4 obstruction over the pin column did not steer the router. It still
  dropped vias there, and the route ended with 7 violations, 5 of them cut
  shorts against the obstruction.
- An M5 obstruction from the supply pin ends to 0.024 um outside the edge
  did: the next detailed route ended with no violation. It is made after
  the power grid, because pdngen cut the strap that crosses the pin column
  of bank 1 (x = 33.576 um) when the obstruction came first, which changed
  a supply pin of the abstract.

Global route overflow at the SRAM junctions
-------------------------------------------

Back-to-back SRAMs close M1 to M4 over 16.7 um, so at each of the three
junctions every east-west wire runs on M2 or M4 in the band above or below
the row. We counted the wires of the earlier routed layout that cross
x = 49.83 um (a strap pair of junction 1) against those at x = 48.5 um,
between straps:

.. list-table::
   :header-rows: 1

   * - cut
     - M2, south band
     - M4, south band
   * - x = 48.5 um, between straps
     - 268
     - 304
   * - x = 49.83 um, on a strap pair
     - 314
     - 257

At a strap M4 loses about 50 wires and M2, which has 394 tracks in the band,
takes them up to 80%, which is the limit that its 0.2 reserve leaves to
global routing. The cause is the rail to strap stack: its M4 pad covers two
M4 tracks, and a strap pair has one every 0.27 um. In the first run with
port buffers every overflowing edge lay within one gcell of a strap pair.

The grid now thins these stacks in the bands above and below the SRAM row,
after pdngen. Over a junction each strap keeps only the stack on the
outermost rail, which ties it to the rails, and the rails are fed from the
straps beside the junction. Elsewhere in the bands each rail keeps its stack
at every other strap pair, alternating from rail to rail. The M5 straps, and
so the supply pins of the abstract, are unchanged, and ``check_power_grid``
passes on both nets.

Overflow moves by tens of edges with small changes in placement, so the
change was judged over three placement seeds (``global_placement
-random_seed``) rather than one run. Seed 1 is the flow's default. The first
two rows were run on the netlist of the earlier RTL, and the last on that of
the RTL with the new assertion guards, which synthesized to the same 3,857
registers. Detailed routing of the final flow ended with no violation for
all three seeds, at +19.4, +27.1 and +14.9 ps of setup and +13.3, +11.0 and
+13.6 ps of hold.

.. list-table::
   :header-rows: 1

   * - grid
     - overflowing edges, seeds 1, 2, 3
   * - stacks at every rail and strap (port buffers and pin edge closure in)
     - 16, 147, 21
   * - stacks over the junctions thinned to the outermost rail
     - 3, 0, 2
   * - final flow (all lane bands thinned, SRAM row on the routing grid)
     - 7, 1, 0

The final flow also puts the row's top and bottom edges near lines of the
global routing grid (0.57 um cells on this die), which moved the row up by
0.192 um, 0.174 um off the centre line. Runs before that had their last
overflow in cells that an SRAM edge cut thinly, with 5 to 14 tracks. The share
of that change alone was not measured.

The remaining 7 edges of the final run are each one track over the reserve,
with free tracks, in the south band below junction 1 (x 42 to 50 um, y 14.8
to 17.1 um). The first global route of that layout has one, and the repair
at global route adds the others, with 320 hold buffers and the setup repair.
Detailed routing was therefore started with ``SLICE_GRT_OVERFLOW=7``. That
setting only gates the stage, and it no longer enters the stage's stamp.

Three other tries were dropped:

- Placement blockages at 40% density over the junction bands: 22 markers
  and -5.2 ps at global route, the congestion moved to the channel mouths.
- An M2 reserve of 0.15 in place of 0.2: 14 markers.
- VDD and VSS straps 2.016 um apart instead of 0.192 um: 20, 75 and 4 edges
  for the three seeds. It would also have moved the supply pins.

The gate read a stale report
----------------------------

The global router writes its congestion report only when it finds
congestion, and the gate counted the markers of that file. After a route
without overflow the gate read the previous run's report and stopped the
stage. The route step now deletes the report before routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflowing gcell edges, after repair at global route
     - 24
     - 7
   * - router violations
     - 11 on 3 nets
     - 0
   * - WNS at SS, routed, extracted (flow)
     - +27.4 ps
     - +19.4 ps
   * - hold, routed, extracted, worst of SS and FF (flow)
     - +13.5 ps
     - +13.3 ps
   * - cell area, routed
     - 5,323 um2
     - 5,333 um2
   * - die, supply and signal pins of the abstract
     - 135.27 x 68.58 um
     - unchanged, ``map_slice.lef`` identical apart from its header

Open and unchecked
------------------

- Global routing still overflows by one track at 7 edges, so the target of
  no overflow is not met. The junctions carry about 1,060 horizontal wires
  at x = 42 um, most of them bank results on their way to the lane
  multiplexers in the west band (8 x 64 bits), which leaves little room for
  the repair buffers. An OR of the result lanes along the row, as the pair
  stations do at the top, would take about 250 of them out of each junction.
  That is an RTL change.
- Static IR drop was not run after the stack thinning. A rail over
  junction 1 now runs up to 32 um between feeds (straps at 25.57 and
  57.83 um), against 4 um before.
- The stale report may have stopped earlier runs of this record too. Every
  overflow count above was read from the router's own log line
  (``GRT-9010``), not from the report.
