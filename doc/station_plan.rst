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

Floorplan
---------

The top's floorplan script reads the slice outline from the slice's abstract
(135.270 x 68.580 um) and derives every size below from it, so a new abstract
moves the columns, channels and die with it.

- Slices are placed on a step of 0.432 um across, where sites and M5 tracks
  agree, and 0.048 um up, so that their M4 pins land on the top's M4 tracks.
- The width is fixed by the two columns and the spine. A west margin of 1 um
  rounds up to 1.296 um on the slice step, the spine channel of 18 um rounds to
  18.090 um so that the east column also starts on the step, and the east
  margin of 1 um rounds to 1.026 um on the site. That gives
  1.296 + 135.270 + 18.090 + 135.270 + 1.026 = 290.952 um.
- The height follows from the specification's aspect of about 1.1:1, taller
  than wide. At 1.1 the die would be 320.05 um tall. The south margin
  (2.016 um), four slice heights (274.320 um) and a north band of 40 um take
  316.336 um, so the three plain channels between pairs share 3.71 um. Each
  rounds up to a pair pitch of 69.840 um on the 0.048 um step, a channel of
  1.260 um, well inside the specification's 12 um.
- The die height then rounds up to whole rows of 0.270 um, 320.220 um, which
  leaves a north band of 40.104 um. The aspect is 1.101.
- The core stops two rows (0.540 um) short of the north edge, so that the top's
  M5 straps end there and leave room for the vias of the ports on that edge.
  Where they met, the router left 19 spacing faults (run top_route_first).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - place (um)
     - note
   * - die
     - 290.952 x 320.220
     - aspect 1.101
   * - west column (MY)
     - x 1.296 to 136.566
     - four slices
   * - spine channel
     - x 136.566 to 154.656
     - 18.090 um wide, center line at x 145.611
   * - east column (R0)
     - x 154.656 to 289.926
     - four slices
   * - pair 0
     - y 211.536 to 280.116
     -
   * - pair 1
     - y 141.696 to 210.276
     -
   * - pair 2
     - y 71.856 to 140.436
     -
   * - pair 3
     - y 2.016 to 70.596
     -
   * - north band
     - y 280.116 to 320.220
     - 40.104 um tall
   * - station regions
     - x 137.962 to 149.260, each pair's height
     - the spine less the tap halos and the repeater lane
   * - repeater lane
     - x 149.260 to 153.260, full height
     - trunk and scan repeaters

The legalizer keeps every cell that is not a member out of a region, whatever
the region's type. With station regions across the whole spine, the trunk
repeaters could stand only in the plain channels and the north band, and
repair left gaps of up to 200 um on the long nets. The station regions
therefore stop 4 um short of the east side of the spine, and that lane runs
the full height for repeaters (run top_place_real_views).

Lengths
-------

Every net of a trunk has its pins close to the spine's center line, so we
estimate it with a single-trunk Steiner tree whose trunk runs north and south
along that line ("Rectilinear Steiner tree", section Single-trunk Steiner
trees, with the trunk turned upright). The trunk's length is the distance
between the northmost and the southmost pin, and every pin adds a branch to
the trunk. A branch inside a station region is at most 11.3 um long, the
region's width.

The station places below are the mean heights of each unit's registers in
the routed top of run release_v1, as the wire check reports them. The issue
unit's registers sit at a mean of y 285.0 um, which we take as the spine
head, 4.9 um inside the north band.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - station
     - place, y (um)
     - region
   * - pair 0
     - 248.7
     - y 211.536 to 280.116
   * - pair 1
     - 175.5
     - y 141.696 to 210.276
   * - pair 2
     - 107.3
     - y 71.856 to 140.436
   * - pair 3
     - 44.5
     - y 2.016 to 70.596

- A down lane bit has one source at the spine head and one sink in each
  station, so its tree runs the whole spine: 285.0 - 44.5 = 240.5 um of trunk
  and at most 4 x 11.3 um of branches.
- An up lane bit is a chain of two-pin nets, one between each station and the
  next to the north, so each net is one segment long.
- A pair sum is a two-pin net from its station to the spine head, 36.3 um
  from pair 0 and 240.5 um from pair 3.
- The scan chains of each pair leave the east slice at its west edge and run
  up the repeater lane to the scan outputs at the north edge, up to 300 um.

Segments
--------

A segment is the piece of spine between two neighbouring stations, or between
the spine head and pair 0, and its length is the distance between their
places above. The wire counts are taken from the top's RTL:

- down: 154 bits that every station reads (defer, kind, bank, row and operand
  of both lanes) and 6 valids for each station to the south (two per slice,
  two per pair),
- up: 2 x 65 (valid and value of both lanes) in every segment,
- sums: 65 for each pair to the south,
- other: ``clk``, ``scan_en`` and the engine reset, and the four scan chains
  into and out of each pair to the south (8 wires a pair), which run between
  the north edge and the slices' pins on the spine.

Tracks are counted in the spine channel and in a strip 15 um wide over the
inner edge of each slice column. The channel holds 376 M5 tracks (48 nm pitch)
and 282 M7 tracks (64 nm pitch). The top's M5 straps and the via stacks above
them take about 16 tracks of each, which leaves 360 on M5 and 266 on M7. A
strip over a slice edge has 234 M7 tracks less the via landings on the slice's
M5 straps. The slice's abstract has a strap every 4.032 um, but only those
under a top M8 strap of the same net get a landing, so we count a strip at 190
tracks.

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
     - 36.3
     - M5 channel: down, other
     - 178 + 35
     - 360
     - 59%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 266
     - 73%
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
     - 73.2
     - M5 channel: down, other
     - 172 + 27
     - 360
     - 55%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 266
     - 73%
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
     - 68.2
     - M5 channel: down, other
     - 166 + 19
     - 360
     - 51%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 266
     - 73%
   * -
     -
     -
     - M7 east edge: sum 2
     - 65
     - 190
     - 34%
   * - pair 2 to pair 3
     - 3
     - 62.8
     - M5 channel: down, other
     - 160 + 11
     - 360
     - 48%
   * -
     -
     -
     - M7 channel: up, sum 3
     - 130 + 65
     - 266
     - 73%

The layers in this table are the plan. The router chooses the layers of the
trunks itself, and only the scan output chains are held to M6 and M7, where
their functional path needs the least resistance.

Routed wires
------------

``make station-wires`` runs ``tests/station_wires.tcl`` on the routed top's
database and sorts every net that joins two units into a trunk by the units
at its ends, which it finds from the cells' instance names and the netlist's
connections. A signal is a net from its driver together with the nets behind
every repeater on it.

- down: from the issue unit to a station,
- up: from a station to another station or to a response merge,
- sums: from a station to the sum tree,
- scan: to scan inputs and scan outputs alone, or from a ``scan_in`` port,
- lanes: between a station and its slices,
- clock: each clock net on its own,
- other: every other net between units, ``scan_en`` and the engine reset
  among them.

Cells that the flow added or restructured carry no unit name, so a net's
ends are looked for up to four cells through them. The script fails if a
net between units has no routed wire, if a trunk is empty, or if a station
does not take the down trunk or send on the up and sum trunks. The fault
case ``tests/cases/wires_unroute_down.tcl`` (``make station-wires-fault``)
removes the routing of one down lane, and the check fails on it as it must.

The segment lines are the station places of the Lengths section, so the
segments are 36.3, 73.2, 68.2 and 62.8 um long. Wire is measured along each
shape's centre line less its width, a run along the spine is cut at the
segment lines, and a repeater belongs to the segment that holds it.
Repeaters are the buffers, inverters and hold buffers that belong to no
unit, so the counts include the hold repair's buffers.

On run release_v1 the check passes. No net between units is left without
routed wire, it classes 179 signals as down, 542 as up, 262 as sums and 265
as scan over the whole die, and all four stations take the down trunk and
send on the up and sum trunks. The two tables below are as the script
generated them for the four segments. Its text report also holds the bands
north of the spine head and south of pair 3, which are left out here.

.. list-table::
   :header-rows: 1

   * - segment
     - trunk
     - signals
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M7 (um)
     - repeaters
     - longest signal (um)
     - its repeaters there / in all
   * - spine head to pair 0
     - down
     - 157
     - 181.1
     - 1135.7
     - 669.6
     - 1483.2
     - 1096.7
     - 3003.4
     - 139
     - 76.1
     - 2 / 3
   * -
     - up
     - 175
     - 86.4
     - 916.3
     - 135.2
     - 792.1
     - 215.3
     - 1229.0
     - 9
     - 42.6
     - 1 / 1
   * -
     - sums
     - 257
     - 51.7
     - 2659.5
     - 141.2
     - 2251.7
     - 129.3
     - 2876.3
     - 2
     - 47.6
     - 0 / 2
   * -
     - scan
     - 69
     - 36.0
     - 180.9
     - 74.8
     - 309.3
     - 129.7
     - 1279.4
     - 26
     - 49.5
     - 0 / 4
   * -
     - lanes
     - 267
     - 401.8
     - 639.7
     - 2058.2
     - 372.8
     - 688.6
     - 54.1
     - 58
     - 40.5
     - 2 / 2
   * -
     - clock
     - 53
     - 70.9
     - 169.8
     - 195.1
     - 159.3
     - 66.3
     - 262.3
     - 0
     - 57.0
     - 0 / 0
   * -
     - other
     - 35
     - 136.5
     - 367.0
     - 185.1
     - 436.1
     - 109.4
     - 403.8
     - 30
     - 858.6
     - 15 / 169
   * - pair 0 to pair 1
     - down
     - 160
     - 372.6
     - 3393.7
     - 989.8
     - 3765.5
     - 1361.1
     - 4290.4
     - 227
     - 112.8
     - 1 / 4
   * -
     - up
     - 302
     - 189.1
     - 3453.8
     - 238.2
     - 4068.3
     - 265.7
     - 3078.4
     - 27
     - 86.7
     - 1 / 1
   * -
     - sums
     - 205
     - 233.5
     - 3937.4
     - 541.0
     - 4426.7
     - 580.1
     - 4573.3
     - 196
     - 94.7
     - 1 / 2
   * -
     - scan
     - 47
     - 31.8
     - 110.2
     - 58.8
     - 298.7
     - 165.4
     - 1658.1
     - 46
     - 87.5
     - 1 / 5
   * -
     - lanes
     - 653
     - 1034.4
     - 1439.8
     - 4847.8
     - 822.2
     - 1321.8
     - 54.2
     - 153
     - 43.8
     - 2 / 2
   * -
     - clock
     - 57
     - 126.6
     - 254.0
     - 209.6
     - 184.7
     - 114.6
     - 518.2
     - 0
     - 88.6
     - 0 / 0
   * -
     - other
     - 23
     - 148.3
     - 618.6
     - 129.2
     - 555.2
     - 95.1
     - 281.3
     - 18
     - 862.8
     - 13 / 169
   * - pair 1 to pair 2
     - down
     - 160
     - 210.7
     - 3578.9
     - 700.3
     - 3831.1
     - 492.2
     - 3247.5
     - 167
     - 92.4
     - 2 / 5
   * -
     - up
     - 265
     - 68.3
     - 2712.3
     - 116.3
     - 3111.8
     - 92.8
     - 3424.6
     - 20
     - 85.9
     - 1 / 1
   * -
     - sums
     - 143
     - 181.9
     - 2926.1
     - 316.9
     - 2660.9
     - 292.0
     - 2243.0
     - 81
     - 101.9
     - 2 / 3
   * -
     - scan
     - 27
     - 8.0
     - 44.3
     - 48.7
     - 183.4
     - 49.2
     - 976.5
     - 22
     - 74.4
     - 1 / 4
   * -
     - lanes
     - 672
     - 992.2
     - 1885.3
     - 4425.5
     - 1953.6
     - 1460.5
     - 165.1
     - 141
     - 42.3
     - 2 / 2
   * -
     - clock
     - 52
     - 129.3
     - 195.8
     - 188.8
     - 191.5
     - 86.0
     - 295.0
     - 0
     - 76.2
     - 0 / 0
   * -
     - other
     - 20
     - 140.6
     - 530.7
     - 130.7
     - 392.7
     - 64.6
     - 191.1
     - 26
     - 818.2
     - 18 / 169
   * - pair 2 to pair 3
     - down
     - 163
     - 53.6
     - 2374.1
     - 197.5
     - 2609.0
     - 89.4
     - 2222.0
     - 13
     - 75.0
     - 0 / 3
   * -
     - up
     - 194
     - 38.5
     - 1559.4
     - 39.6
     - 2246.2
     - 22.5
     - 1328.8
     - 1
     - 64.0
     - 1 / 1
   * -
     - sums
     - 74
     - 89.2
     - 1058.8
     - 91.6
     - 1247.4
     - 132.3
     - 1268.9
     - 56
     - 103.2
     - 2 / 3
   * -
     - scan
     - 23
     - 10.4
     - 30.1
     - 8.2
     - 30.1
     - 84.3
     - 555.0
     - 20
     - 77.3
     - 1 / 5
   * -
     - lanes
     - 585
     - 824.4
     - 1730.6
     - 4028.3
     - 1230.6
     - 1144.7
     - 224.2
     - 172
     - 45.3
     - 0 / 0
   * -
     - clock
     - 49
     - 131.3
     - 205.7
     - 167.6
     - 184.5
     - 30.6
     - 267.1
     - 0
     - 64.9
     - 0 / 0
   * -
     - other
     - 10
     - 128.6
     - 309.9
     - 114.9
     - 304.9
     - 71.2
     - 111.7
     - 21
     - 716.0
     - 18 / 169

A trunk's signals are those with wire in the segment, so a station's own up
and sum signals also show a few microns in the segment south of it. The
counts are of the nets that the script classes, not of the RTL's bits, and
were not matched bit by bit against the plan's wire counts. The longest
signal is the one with the most wire in the segment. In each segment it is
``scan_en`` on the other trunk (716.0 to 862.8 um there, 169 repeaters in
all), since that is a buffer tree. The second table splits the same wire by
where it lies, over the west slices, over the east slices, or elsewhere in
the channels and the north band.

.. list-table::
   :header-rows: 1

   * - segment
     - trunk
     - over west slices (um)
     - outside the slices (um)
     - over east slices (um)
   * - spine head to pair 0
     - down
     - 876.8
     - 5104.8
     - 1588.1
   * -
     - up
     - 431.8
     - 2668.4
     - 274.0
   * -
     - sums
     - 696.7
     - 6757.9
     - 655.0
   * -
     - scan
     - 32.0
     - 1696.8
     - 281.1
   * -
     - lanes
     - 0.1
     - 4215.2
     - 0.0
   * -
     - clock
     - 0.0
     - 923.7
     - 0.0
   * -
     - other
     - 0.0
     - 1527.5
     - 110.3
   * - pair 0 to pair 1
     - down
     - 53.3
     - 12437.3
     - 1682.6
   * -
     - up
     - 0.0
     - 11010.1
     - 283.3
   * -
     - sums
     - 860.8
     - 12647.3
     - 783.8
   * -
     - scan
     - 11.4
     - 2193.6
     - 118.0
   * -
     - lanes
     - 0.0
     - 9520.3
     - 0.0
   * -
     - clock
     - 0.0
     - 1407.7
     - 0.0
   * -
     - other
     - 0.0
     - 1778.8
     - 48.8
   * - pair 1 to pair 2
     - down
     - 0.0
     - 12060.8
     - 0.0
   * -
     - up
     - 0.0
     - 9526.1
     - 0.0
   * -
     - sums
     - 0.0
     - 8620.8
     - 0.0
   * -
     - scan
     - 0.0
     - 1304.9
     - 5.1
   * -
     - lanes
     - 0.1
     - 10882.2
     - 0.0
   * -
     - clock
     - 0.0
     - 1086.4
     - 0.0
   * -
     - other
     - 0.0
     - 1450.3
     - 0.0
   * - pair 2 to pair 3
     - down
     - 0.0
     - 7545.6
     - 0.0
   * -
     - up
     - 0.0
     - 5235.0
     - 0.0
   * -
     - sums
     - 0.0
     - 3888.2
     - 0.0
   * -
     - scan
     - 53.7
     - 664.4
     - 0.0
   * -
     - lanes
     - 0.1
     - 9165.7
     - 17.0
   * -
     - clock
     - 0.0
     - 986.8
     - 0.0
   * -
     - other
     - 0.0
     - 1041.2
     - 0.0

Layers against the plan
-----------------------

The router did not keep to the planned layers.

- The trunks are spread over the three north-south layers. In each segment
  M3 carries 15 to 34% of the down, up and sum wire, M5 20 to 43% and M7 25
  to 40%, and M2, M4 and M6 the rest. The plan counted no M3 tracks.
- North of pair 1 the down lanes cross the slices, where the top has only M6
  and M7, although the plan has them on M5 in the channel. Between the
  spine head and pair 0 they lay 876.8 um over the west slice and 1,588.1 um
  over the east one, a third of their wire there, and M7 carries 3,003.4 um
  of them against 1,483.2 um on M5. Between pair 0 and pair 1 they lay
  1,682.6 um over the east slice.
- The up lanes, planned on M7 in the channel, lay 431.8 um over the west
  slice and 274.0 um over the east one next to the spine head, and 283.3 um
  over the east slice between pair 0 and pair 1.
- The plan puts sums 0 and 1 over the west edge and sum 2 over the east edge.
  The routed sums use both edges north of pair 1 (696.7 and 655.0 um in the
  first segment, 860.8 and 783.8 um in the second), and from pair 1 south
  they run in the channel alone.
- From pair 1 south the down, up and sum trunks stay off the slices. Only
  the scan chains and a few lane wires cross them there.
- The scan chains keep to M7 for 64 to 77% of their wire, as the flow holds
  the scan output chains to M6 and M7.
- The trunks keep one station per pair and no repeater stations. The
  repeaters are buffers and inverters, up to 227 on the down lanes and 196
  on the sums in one segment (pair 0 to pair 1).

None of this changes the latencies, which are counted in cycles and fixed by
the pipeline, one station per pair. Nor does it cost the trunks their slack,
as the next section shows. The segment next to the spine head holds the most
wire over the slices, yet the down lanes of station 0, which end there, keep
410.9 ps of setup at SS, and the sums of station 0 hold by 15.6 ps at FF,
the tightest trunk hold, on the shortest of the sum buses. Whether the
planned layers alone would have held the trunks was not measured.

Slack
-----

The figures below are flat timing of run release_v1: both levels' routed
netlists, the top's parasitics and each slice's own parasitics under its
instance, one session for each mode and corner (``make flat-timing``). The
tables show hold as the constraints state it, without the flow's repair
margins. A segment shows the worst path of its trunk to or from any station
that it serves, so a path to station 3 counts in all four segments.

- down: from the issue unit's registers to the data pins of the station's
  registers and clock gates,
- up: from the station's registers to the data pins of the response merges,
- sums: from the station's registers to the data pins of the sum tree,
- reset: from the engine reset registers to the station's data pins,
- scan: through the scan inputs of the pair's west slice and the scan
  outputs of its east slice, which connect to the engine's scan ports.

Scan inputs of registers are left out of the data pins, so that a chain that
happens to join two units does not stand in for a trunk. Each trunk has a
path at each station in both modes. The table combines the two tables that
``tests/flat_tables.py`` generates, one for each mode. Hold is the same in
both modes, so it is given once.

.. list-table::
   :header-rows: 1

   * - segment
     - trunk
     - setup SS, func (ps)
     - setup SS, shift (ps)
     - hold SS (ps)
     - setup FF, func (ps)
     - setup FF, shift (ps)
     - hold FF (ps)
   * - spine head to pair 0
     - down
     - 160.6
     - 9327.6
     - 74.1
     - 503.4
     - 9670.4
     - 28.0
   * -
     - up
     - 101.2
     - 9268.2
     - 87.8
     - 471.7
     - 9638.7
     - 31.2
   * -
     - sums
     - 150.4
     - 9317.4
     - 50.3
     - 464.9
     - 9631.9
     - 15.6
   * -
     - reset
     - 137.2
     - 9304.2
     - 105.0
     - 438.7
     - 9605.7
     - 69.1
   * -
     - scan
     - 83.0
     - 5580.0
     - 98.1
     - 223.8
     - 5763.1
     - 42.7
   * - pair 0 to pair 1
     - down
     - 160.6
     - 9327.6
     - 88.9
     - 503.4
     - 9670.4
     - 31.3
   * -
     - up
     - 101.2
     - 9268.2
     - 173.7
     - 471.7
     - 9638.7
     - 75.4
   * -
     - sums
     - 150.4
     - 9317.4
     - 101.6
     - 464.9
     - 9631.9
     - 41.2
   * -
     - reset
     - 137.2
     - 9304.2
     - 143.4
     - 438.7
     - 9605.7
     - 88.8
   * -
     - scan
     - 83.0
     - 5580.0
     - 124.2
     - 223.8
     - 5763.1
     - 67.4
   * - pair 1 to pair 2
     - down
     - 160.6
     - 9327.6
     - 113.5
     - 503.4
     - 9670.4
     - 45.1
   * -
     - up
     - 101.2
     - 9268.2
     - 247.0
     - 471.7
     - 9638.7
     - 120.3
   * -
     - sums
     - 150.4
     - 9317.4
     - 171.9
     - 464.9
     - 9631.9
     - 78.0
   * -
     - reset
     - 210.6
     - 9377.6
     - 246.6
     - 454.0
     - 9621.0
     - 150.2
   * -
     - scan
     - 83.0
     - 5580.0
     - 150.0
     - 223.8
     - 5763.1
     - 78.5
   * - pair 2 to pair 3
     - down
     - 160.6
     - 9327.6
     - 116.1
     - 503.4
     - 9670.4
     - 47.2
   * -
     - up
     - 101.2
     - 9268.2
     - 313.7
     - 471.7
     - 9638.7
     - 159.6
   * -
     - sums
     - 156.1
     - 9323.1
     - 218.3
     - 464.9
     - 9631.9
     - 109.3
   * -
     - reset
     - 215.8
     - 9382.8
     - 266.4
     - 465.7
     - 9632.7
     - 164.6
   * -
     - scan
     - 96.5
     - 5593.5
     - 157.8
     - 223.8
     - 5764.4
     - 79.2

The down, up, sum and reset trunks meet setup at SS in functional mode by
101.2 ps or more, and the scan trunk by 83.0 ps, so no segment needs a
repeater station, and the spare cycles of the latency limits stay unused.
Setup falls with distance along the spine, from 410.9 ps at station 0 to 160.6
ps at station 3 on the down lanes and from 396.0 to 101.2 ps on the up lanes.
The tightest hold on a trunk is 15.6 ps at FF, on the sums into the tree, and
it grows toward the south.

The tightest paths are not on the trunks. Inside ``u_slice_l0`` an SRAM read
into a bank adder has 28.8 ps of setup at SS. The worst hold at FF, 6.8 ps,
is at the engine's output ``rsp0_data[68]``, from its response register
against the clock of the register that the engine's port budgets count from
(``u_slice_r1/u_reset.sweep_row[4]``). Between registers the worst hold at
FF is 10.3 ps, on a scan link inside ``u_slice_r3``.

The station and slices of each pair exchange the lanes and the pair sum
across the slice edge. Setup is at SS and hold at FF, in functional mode.

.. list-table::
   :header-rows: 1

   * - pair
     - station to slice, setup SS (ps)
     - station to slice, hold FF (ps)
     - slice to station, setup SS (ps)
     - slice to station, hold FF (ps)
   * - 0
     - 361.0
     - 64.1
     - 137.2
     - 66.0
   * - 1
     - 365.3
     - 67.1
     - 136.2
     - 62.0
   * - 2
     - 351.2
     - 67.2
     - 136.4
     - 61.2
   * - 3
     - 361.0
     - 64.8
     - 140.0
     - 58.0

Clock at the stations
---------------------

Each slice clock pin is fed early by the slice's own tree delay, which its
timing view gives as a table (min and max clock tree path). One SLVT
``BUFx2`` ahead of each slice clock pin then aligns the slices' port
registers with the stations. The buffer is sized against flat timing, which
reads the clock at the slices' port registers themselves: the registers that
a slice's ports reach or are driven from (354 in each slice, ``scan_en`` left
out), each taken midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - stations' registers (ps)
     - slices' port registers (ps)
     - worst spread in a pair (ps)
   * - SS
     - 411.1 to 425.0
     - 408.0 to 428.9
     - 17.8 (pair 3)
   * - FF
     - 241.5 to 251.6
     - 250.7 to 268.6
     - 24.8 (pair 3)

These figures are from flat timing of run release_v1. The west slices arrive
6.3 to 6.7 ps after the east ones at SS and 3.2 to 3.3 ps after them at FF.
Taken at the early or the late arrival alone, the worst spread is 23.1 and
26.5 ps at FF.

The 1.3 GHz grade
-----------------

The grade of release 1.2 keeps the floorplan, the station places, one
station a pair and the trunks of this plan, at a period of 769 ps. Its top
has no delay buffer ahead of the slice clock pins: at 769 ps the grade's tree
alone keeps the spread inside the plan's 30 ps, as the clock table below
shows (Grade note, section What changed).

Slack
~~~~~

Flat timing of the grade in run release_v1_2, in the same way as above
(``make grade-checks``). The tables are those that ``tests/flat_tables.py``
wrote for the grade, one for each mode, copied unchanged by
``make doc-tables-1300``. The least setup slack of a trunk is the scan
trunk's, 69.6 ps at SS in func; the least hold slack is the sum trunk's at
FF, 25.2 ps, into the sum tree.

.. include:: generated/grade_1300_segments.rst

Clock at the stations
~~~~~~~~~~~~~~~~~~~~~

Flat timing of the grade in run release_v1_2, taken midway between the early
and late arrival of each register.

.. list-table::
   :header-rows: 1

   * - corner
     - stations' registers (ps)
     - slices' port registers (ps)
     - worst spread in a pair (ps)
   * - SS
     - 430.9 to 448.9
     - 432.2 to 444.6
     - 13.9 (pair 3)
   * - FF
     - 246.8 to 257.7
     - 259.1 to 271.9
     - 25.2 (pair 3)

At FF the slices' port registers arrive 12 to 15 ps after the stations', so
the spread at FF is 4.8 ps inside the plan's 30 ps, about as in release 1.1.
Taken at the early or the late arrival alone, the worst spread at FF is 23.4
and 27.0 ps.

Routed wires
~~~~~~~~~~~~

The station wire check on the grade's routed top in run release_v1_2 passes:
no net between units is left without routed wire, it classes 179 signals as
down, 564 as up, 263 as sums and 268 as scan, and all four stations take the
down trunk and send on the up and sum trunks. The tables are those that
``tests/station_wires.tcl`` wrote, copied unchanged by
``make doc-tables-1300``: wire by layer and repeaters, then wire by region.

.. include:: generated/grade_1300_wires_layers.rst

.. include:: generated/grade_1300_wires_regions.rst

Open points
-----------

- The spread between stations and slices is 24.8 ps at FF, 5.2 ps inside the
  plan's 30 ps. It depends on each build's tree and slice, so flat timing
  must be run again on every layout that the figures above are taken from.
- The routed layers differ from the plan's, as above. The plan's track
  count covers M5 and M7 in the channel only and was not checked against the
  routed top.
