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

The station places below are the mean places of each unit's registers in the
routed top. The issue unit's registers sit at a mean of (146.5, 283.4), which
we take as the spine head, 3.3 um inside the north band. The response merges
sit at (145.6, 295.9) and tree levels 2 and 3 at (145.4, 289.9).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - station
     - place (um)
     - region
   * - pair 0
     - (143.4, 248.8)
     - y 211.536 to 280.116
   * - pair 1
     - (143.5, 178.7)
     - y 141.696 to 210.276
   * - pair 2
     - (143.5, 109.1)
     - y 71.856 to 140.436
   * - pair 3
     - (143.5, 43.6)
     - y 2.016 to 70.596

- A down lane bit has one source at the spine head and one sink in each
  station, so its tree runs the whole spine: 283.4 - 43.6 = 239.8 um of trunk
  and at most 4 x 11.3 um of branches.
- An up lane bit is a chain of two-pin nets, one between each station and the
  next to the north, so each net is one segment long.
- A pair sum is a two-pin net from its station to the spine head, 35 um from
  pair 0 and 240 um from pair 3.
- The scan chains of each pair leave the east slice at its west edge and run
  up the repeater lane to the scan outputs at the north edge, up to 300 um.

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
     - 34.6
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
     - 70.1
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
     - 69.6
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
     - 65.5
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
trunk itself, and only the scan output chains are held to M6 and M7, where
their functional path needs the least resistance. The routed top has no
global route overflow and no router violations (run top_route_first), so the
plan was not forced on the router. Wire by layer in each segment was not
measured.

Slack
-----

The figures below are flat timing of run top_clock_spread: both levels'
routed netlists, the top's parasitics and each slice's own parasitics under
its instance, one corner a session, in functional mode (``make
flat-timing``). Setup is at SS and hold at FF. The flow repairs hold into the
slices to 30 ps beyond the constraints' 10 ps and every other hold check to
5 ps, but the table shows hold as the constraints state it, without those
margins. A segment shows the worst path of its trunk to or from any station
that it serves.

The trunks run from register to register inside the top, so flat timing
reads them as the top-only timing of the same layout does. Shift mode has no
path on the trunks' data inputs and is not in the table.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - segment
     - trunk
     - stations
     - worst slack SS (ps)
     - worst slack FF (ps)
   * - spine head to pair 0
     - down
     - 0 to 3
     - 121.9
     - 35.6
   * -
     - up
     - 0 to 3
     - 112.8
     - 35.5
   * -
     - sums
     - 0 to 3
     - 106.8
     - 21.4
   * - pair 0 to pair 1
     - down
     - 1 to 3
     - 121.9
     - 45.0
   * -
     - up
     - 1 to 3
     - 112.8
     - 87.1
   * -
     - sums
     - 1 to 3
     - 106.8
     - 51.5
   * - pair 1 to pair 2
     - down
     - 2 and 3
     - 121.9
     - 47.8
   * -
     - up
     - 2 and 3
     - 112.8
     - 117.6
   * -
     - sums
     - 2 and 3
     - 106.8
     - 76.4
   * - pair 2 to pair 3
     - down
     - 3
     - 121.9
     - 48.2
   * -
     - up
     - 3
     - 112.8
     - 162.6
   * -
     - sums
     - 3
     - 106.8
     - 115.3

Every trunk meets setup at SS by more than 100 ps, so no segment needs a
repeater station, and the spare cycles of the latency limits stay unused. The
tightest paths are not on the trunks. The partial sum of ``u_slice_l1`` into
the pair adder of station 1 has 9.8 ps at SS, and a scan link inside station
3 holds by 5.4 ps at FF. Inside a slice, an SRAM read into a bank adder is
the tightest setup path (24.1 ps).

The station and slices of each pair exchange the lanes and the pair sum
across the slice edge. Every one of these paths holds by more than 44 ps at
FF.

.. list-table::
   :header-rows: 1

   * - pair
     - station to slice, setup SS (ps)
     - station to slice, hold FF (ps)
     - slice to station, setup SS (ps)
     - slice to station, hold FF (ps)
   * - 0
     - 360.2
     - 46.5
     - 29.4
     - 78.5
   * - 1
     - 369.2
     - 46.2
     - 9.8
     - 63.6
   * - 2
     - 344.9
     - 46.3
     - 37.0
     - 70.8
   * - 3
     - 365.3
     - 44.0
     - 34.8
     - 66.0

Hold is counted at the data inputs of the far registers and clock gates, not
at their scan inputs, so that a scan chain that happens to join two units
does not stand in for the trunk.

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
     - 394.2 to 420.3
     - 392.0 to 412.1
     - 24.4 (pair 0)
   * - FF
     - 227.1 to 248.3
     - 239.3 to 254.0
     - 26.9 (pair 0)

These figures are from run top_clock_spread. In station 0 at FF, the
registers behind one clock gate arrive 11 to 20 ps before the rest of the
station's registers, and that range alone sets most of the spread there (the
other stations were not read register by register). The west slices
arrive about 4 ps after the east ones.

Open points
-----------

- The spread between stations and slices is 26.9 ps at FF in flat timing,
  3.1 ps inside the plan's 30 ps. The flow's own estimate from the views
  (``6_final_clock.txt``) reads 34.1 ps at SS where flat timing reads
  24.4 ps, so it is no guide, and flat timing (``make flat-timing``) must be
  run again on every layout that the figures above are taken from.
- The early clock gate branch in station 0 is left as the tree builder
  made it. Narrowing it would give the spread the most room.
