Station plan
============

The spine joins the north band to the four pairs of slices. Three trunks run
along it. The down lanes leave the issue unit's launch registers at the spine
head and reach the down registers of all four pair stations in one cycle. The
up lanes leave each station's lane registers, are ORed into the lanes of the
stations to the north, and arrive at the response merges. Each pair sum runs
from its station's pair adder to the sum tree as a bus of its own. Every
trunk has exactly one station per pair and no repeater stations, which is what
the latencies of the plan assume.

Geometry
--------

The coordinates come from the top's floorplan script with the slice's planned
outline (145.044 x 72.630 um). The die is 310.662 x 345.870 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - place (um)
     - note
   * - spine channel
     - x 146.340 to 164.592
     - 18.252 um wide, center line at x 155.466
   * - north band
     - y 305.622 to 345.870
     - 40.248 um tall
   * - spine head
     - (155.5, 315.6)
     - 10 um inside the north band, where the launch registers sit
   * - pair 0 station
     - (155.5, 269.3)
     - station region y 232.992 to 305.622
   * - pair 1 station
     - (155.5, 192.3)
     - station region y 156.000 to 228.630
   * - pair 2 station
     - (155.5, 115.3)
     - station region y 79.008 to 151.638
   * - pair 3 station
     - (155.5, 38.3)
     - station region y 2.016 to 74.646

A station region spans its pair's full height and the spine channel less the
tap halos (15.5 um wide). A station is placed at the region's center in this
plan. The first placement agrees to within 9 um (mean places of the station
registers at y 269.6, 192.3, 116.1 and 45.9), and it put the issue unit's
registers at a mean of (155.9, 316.7), next to the spine head taken here. Tree
levels 2 and 3 are held in a region of the north band above the spine head,
and their registers came to a mean of (161.1, 318.5).

Lengths
-------

Every net of a trunk has its pins close to the spine's center line, so we
estimate it with a single-trunk Steiner tree whose trunk runs north and south
along that line ("Rectilinear Steiner tree", section Single-trunk Steiner
trees, with the trunk turned upright). The trunk's length is the distance
between the northmost and the southmost pin, and every pin adds a branch to
the trunk. A branch inside a station region is at most 7.7 um long. With the
pins nearly in one column, such a tree exceeds the half perimeter of the pins'
bounding box, below which no rectilinear tree can go, by the branches alone,
so the estimate is within a few percent of the shortest tree.

- A down lane bit has one source at the spine head and one sink in each
  station, so its tree runs the whole spine: 315.6 - 38.3 = 277.3 um of trunk
  and at most 4 x 7.7 um of branches.
- An up lane bit is a chain of two-pin nets, one between each station and the
  next to the north, so each net is one segment long.
- A pair sum is a two-pin net from its station to the spine head. Sums that
  run over a slice's inner edge add two jogs of about 17 um each.

Segments
--------

A segment is the piece of spine between two neighbouring stations, or between
the spine head and pair 0. The wire counts are taken from the top's RTL:

- down: 154 bits that every station reads (defer, kind, bank, row and operand
  of both lanes) and 6 valids for each station to the south (two per slice,
  two per pair),
- up: 2 x 65 (valid and value of both lanes) in every segment,
- sums: 65 for each pair to the south,
- other: ``clk``, ``scan_en`` and the engine reset, and the four scan chains
  into and out of each pair to the south (8 wires a pair). The top's own
  chains add at most a few more.

Tracks are counted in the spine channel and in a strip 15 um wide over the
inner edge of each slice column. The channel has 380 M5 tracks (48 nm pitch)
and 285 M7 tracks (64 nm pitch). Two pairs of M5 supply straps stand in the
channel and take about 16 M5 tracks, and the via stacks above them block about
16 M7 tracks, which leaves 364 on M5 and 269 on M7. A strip over a slice edge
has 234 M7 tracks less the via landings on the slice's M5 straps. Those
landings are not known until the slice's abstract exists, so a strip is
counted at 190 tracks here.

Layers are assigned so that no layer in any segment is over about 70% full:

- down lanes and the other wires on M5 in the channel, where the stations
  tap them,
- up lanes and the pair 3 sum on M7 in the channel,
- pair sums 0 and 1 on M7 over the inner edge of the west column, and pair
  sum 2 over the inner edge of the east column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 24 10 12 20

   * - segment
     - stations served
     - length (um)
     - layer and trunk
     - wires
     - tracks
     - fill
   * - spine head to pair 0
     - 0 to 3
     - 46.3
     - M5 channel: down, other
     - 178 + 35
     - 364
     - 59%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 269
     - 72%
   * -
     -
     -
     - M7 west edge: sums 0, 1
     - 130
     - 190
     - 68%
   * -
     -
     -
     - M7 east edge: sum 2
     - 65
     - 190
     - 34%
   * - pair 0 to pair 1
     - 1 to 3
     - 77.0
     - M5 channel: down, other
     - 172 + 27
     - 364
     - 55%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 269
     - 72%
   * -
     -
     -
     - M7 west edge: sum 1
     - 65
     - 190
     - 34%
   * -
     -
     -
     - M7 east edge: sum 2
     - 65
     - 190
     - 34%
   * - pair 1 to pair 2
     - 2 and 3
     - 77.0
     - M5 channel: down, other
     - 166 + 19
     - 364
     - 51%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 269
     - 72%
   * -
     -
     -
     - M7 east edge: sum 2
     - 65
     - 190
     - 34%
   * - pair 2 to pair 3
     - 3
     - 77.0
     - M5 channel: down, other
     - 160 + 11
     - 364
     - 47%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 269
     - 72%

North of pair 0 the trunk carries 603 wires, against 633 usable tracks in the
channel alone. This is the case of the design review's DR-11, and the edge
strips take the 195 wires that the channel cannot hold at a workable fill.
The channel's M7 is the fullest layer, at 72% in every segment. If routing
shows congestion there, the pair 3 sum moves to the east strip, which then
holds at most 130 wires (68%).

Slack
-----

The slack columns are placement estimates and will be replaced by flat timing
with both levels' parasitics. They come from the first placement of the top
(``make place-top``, report ``3_place_segments.txt``), which ran with a
stand-in for the slice's views: the planned outline and pin order, and a
timing view with 200 ps of clock to output at SS. The trunk paths start and end
at the top's own registers, so the stand-in moves them only through placement.
Setup is at SS and hold at FF, both with estimated parasitics and an ideal
clock, and hold is before any repair. A segment shows the worst path of its
trunk to or from any station that it serves.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - segment
     - trunk
     - stations
     - worst slack SS (ps), estimate
     - worst slack FF (ps), estimate
   * - spine head to pair 0
     - down
     - 0 to 3
     - 166.5
     - 37.8
   * -
     - up
     - 0 to 3
     - 151.5
     - 50.2
   * -
     - sums
     - 0 to 3
     - 175.6
     - 47.3
   * - pair 0 to pair 1
     - down
     - 1 to 3
     - 166.5
     - 37.8
   * -
     - up
     - 1 to 3
     - 151.5
     - 103.8
   * -
     - sums
     - 1 to 3
     - 175.6
     - 78.4
   * - pair 1 to pair 2
     - down
     - 2 and 3
     - 166.5
     - 37.8
   * -
     - up
     - 2 and 3
     - 151.5
     - 154.9
   * -
     - sums
     - 2 and 3
     - 175.6
     - 122.4
   * - pair 2 to pair 3
     - down
     - 3
     - 166.5
     - 41.6
   * -
     - up
     - 3
     - 151.5
     - 196.4
   * -
     - sums
     - 3
     - 175.6
     - 195.7

Every trunk meets setup at SS by more than 150 ps, so no segment needs a
repeater station, and the spare cycles of the latency limits stay unused.
The pair 3 sum is the longest two-pin net of the spine (about 270 um from
pair 3 to the sum tree), and its slack depends most on how the repairs buffer
it. A trial of the placement step without the second timing repair, after the
last slew repair, left it 38 ps short.

Hold is counted at the data inputs of the far registers and clock gates, not
at their scan inputs, so that a scan chain that happens to join two units
does not stand in for the trunk.

Open points
-----------

- The flow does not route yet, and the fill figures are counts of wires
  against tracks. A trial global route of the same placement (M2 to M7, a
  quarter of each layer held back) ended with one track of overflow, on M4 at
  the north edge beside the port 0 response pins, and none in the spine.
- Hold at FF is with an ideal clock. The clock tree, the slice's insertion
  delay and the 30 ps margin against the slice's views decide it later.
