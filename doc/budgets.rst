Slice port budgets
==================

Every data port of ``map_slice`` faces a pair station register at the top.
The op lanes and ``rst_n`` come from station registers over a short wire
across the spine channel, and the result lanes and the partial sum go into
station registers. The scan ports meet the engine's scan ports or the other
slice of the pair. Each budget is a delay outside the slice in ps, counted
from the mean clock arrival at the slice's registers, and the constraints of
both modes (``map_slice_func.sdc``, ``map_slice_shift.sdc``) hold them as
variables at their top. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output carries 4 fF, which stand for the station's last buffer and its
input pins.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - late, func (ps)
     - late, shift (ps)
     - early (ps)
   * - ``op0_*``, ``op1_*``
     - in
     - 380
     - 380
     - 10
   * - ``rst_n``
     - in
     - 300
     - 300
     - 10
   * - ``res0_*``, ``res1_*``
     - out
     - 290
     - 290
     - -20
   * - ``psum_*``
     - out
     - 510
     - 510
     - -10
   * - ``scan_in[3:0]``
     - in
     - 670
     - 4500
     - 40
   * - ``scan_out[3:0]``
     - out
     - 600
     - 4300
     - 0
   * - ``scan_en``
     - in
     - 2500
     - 6000
     - 40

``clk`` has no budget. Its period is 833 ps in ``func`` and 10,000 ps in
``shift``. Late and early budgets are both checked at SS and at FF, since the
slice is signed off against both at each corner.

Basis
-----

The first budgets were set from Liberty figures and estimates before the top
was placed. The routed top exceeded all of them, so we replaced them by what
flat timing measured on the routed top with some room added, and changed the
top's margins until a build met them all (run slice_budgets_measured, builds
A to D). The figures of run release_v1 below show what is left.

- Op lanes, late. The lanes leave the station registers through the hold
  buffers that the top's repair adds for the early bound, and a hold buffer
  added at FF takes about three times its delay at SS. Build A took 336 ps
  against 310, so the budget is 380 ps. Release_v1 takes 264.8 ps.
- Op lanes and ``rst_n``, early. At FF the slices' port registers see the
  clock after their station's registers (at 250.7 to 268.6 ps against 241.5
  to 251.6 ps in release_v1). Padding at the top would lift the FF figure
  but comes back about three times over at SS, so the bound was lowered to
  10 ps instead. Release_v1 gives 19.8 ps on the op lanes and 29.1 ps on
  ``rst_n``.
- ``rst_n``, late. The station's reset copy feeds both slices of the pair
  through a buffer tree. The budget of 300 ps covers 225.3 ps in release_v1.
- Result lanes, late. The valid sets the figure, because it feeds the enable
  of the station's up lane clock gate. The worst pin is ``res0_valid`` or
  ``res1_valid`` in all sessions of release_v1, at 227.6 ps against 290.
- Result lanes, early. At SS the slices' clock arrives up to 10 ps before the
  station's, because the slice's tree is mostly wire, which keeps its delay
  from FF to SS, while the top's tree is mostly cells. The station's
  register then needs the lane held a little past the slice's clock edge,
  which gives a negative early figure (-2.7 ps at SS in release_v1). With
  the bound at -20 ps, the slice's sign-off holds its result lanes at least
  20 ps past its clock at every corner.
- Partial sum. The pair adder in the station takes most of the late budget.
  Build B took 515.1 ps against 510, and the top's pair sum registers then
  got 30 ps more setup margin (see below). Release_v1 takes 481.9 ps. The
  early bound of -10 ps covers 8.0 ps at SS.
- Scan inputs. The west slice of each pair takes its chains straight from
  the engine's ``scan_in`` ports, whose budgets are 330 ps in functional mode
  and 4,000 ps in shift mode. The east slice takes them from the west slice
  across the channel. In release_v1 the top adds 283.6 ps to the port budget
  at the west slices in both modes (613.6 and 4,283.6 ps), and the east
  slices take 253.1 ps. Build A took 646 ps against 600, so the functional
  budget is 670 ps.
- Scan outputs. The east slice drives the engine's ``scan_out`` ports (375 ps
  and 4,000 ps), and the west slice feeds the east one. Release_v1 adds
  176.6 ps to the port budget at the east slices (551.6 and 4,176.6 ps), and
  the west slices take 185.7 ps.
- ``scan_en``. It comes from the engine's port (330 and 4,000 ps) through
  the top's buffer tree, which adds 1,210.2 ps at SS in release_v1
  (1,540.2 and 5,210.2 ps). ``scan_en`` is held by case analysis in both
  modes, so its delay binds no path, but it must still settle within a shift
  cycle.
- The early bounds of the scan ports are those of the first budgets (40, 0
  and 40 ps). The top gives 10.3 ps or more above them.

How the top keeps them
----------------------

The slice's timing views give each port only the time that the slice needs,
which is less than its budget, and the top's repair would spend the
difference. The top's margins (``flow/top_margins.tcl``) therefore add 80 ps
of setup uncertainty on the slices' clock pins and 100 ps on the pair sum
registers, 130 ps once the clock tree stands. Hold into the slices is
repaired with 50 ps of margin beyond the 10 ps of the constraints. More does
not serve, because the hold buffers come back at SS. With 80 ps the op lanes
took 439 ps of their 380 (run slice_budgets_measured, build C).

Measurement
-----------

``make flat-timing`` times both levels' routed netlists with their parasitics,
one session for each mode and corner, and measures at every port of the eight
slices what the top takes outside the slice. That is the time from the station
register's clock pin to the slice pin, and from the slice pin to the station
register's data pin with its setup, late and early at both corners, over all
eight instances in both orientations and both modes. Each figure counts from
the mean of early and late clock arrival at that instance's rising-edge
registers (clock gates and SRAMs left out), as the budget does.

- An input's late figure is its latest arrival at the slice's first cell, and
  its early figure the earliest arrival at the slice pin, which carries the
  top driver's time. The boundary wire thus counts against the budget both
  ways.
- An output's late figure is the period less the setup uncertainty and the
  required time at the slice pin. Its early figure is the hold uncertainty
  less the required time at the cells that the pin drives.
- A late figure passes at most at the late budget and an early figure at
  least at the early budget. Each session fails on a group that does not
  (``budget:GROUP``).

The tables below hold run release_v1. They are condensed from the tables
that ``tests/flat_tables.py`` writes from the sessions' reports. West is the
worst of the four MY instances and east the worst of the four R0 instances.
The margin is that of the worse side, in the mode with the least margin, and
the scan ports, whose budgets differ by mode, show both modes. Both modes
give the same figures on the rows that name no mode.

The slice's own slack is the worst setup (late rows) or hold (early rows)
slack of the paths that start or end at a port of the group in the slice's
sign-off of the same build, with the count of the group's ports seen there.
A dash means that the slice's sign-off has no path at the port, since
``scan_en`` is held by case analysis in both modes.

Operation lane 0 in (``op0_*``)
-------------------------------

The early figure at FF leaves the least margin of all ports, at
``u_slice_l3/op0_operand[18]``.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 380
     - 258.4
     - 264.8
     - 115.2
     - 195.3 (78 of 78 ports)
   * - late, FF
     - 380
     - 106.4
     - 109.6
     - 270.4
     - 309.2 (78 of 78 ports)
   * - early, SS
     - 10
     - 73.2
     - 80.5
     - 63.2
     - 66.8 (78 of 78 ports)
   * - early, FF
     - 10
     - 19.8
     - 22.9
     - 9.8
     - 27.8 (78 of 78 ports)

Operation lane 1 in (``op1_*``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 380
     - 246.8
     - 249.3
     - 130.7
     - 212.7 (78 of 78 ports)
   * - late, FF
     - 380
     - 102.8
     - 104.9
     - 275.1
     - 302.0 (78 of 78 ports)
   * - early, SS
     - 10
     - 83.6
     - 90.2
     - 73.6
     - 59.3 (78 of 78 ports)
   * - early, FF
     - 10
     - 25.5
     - 28.5
     - 15.5
     - 27.0 (78 of 78 ports)

Result lane 0 out (``res0_*``)
------------------------------

The late figure is set by ``res0_valid``.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 290
     - 224.1
     - 220.6
     - 65.9
     - 302.5 (65 of 65 ports)
   * - late, FF
     - 290
     - 125.2
     - 123.3
     - 164.8
     - 416.4 (65 of 65 ports)
   * - early, SS
     - -20
     - 2.5
     - -2.7
     - 17.3
     - 111.8 (65 of 65 ports)
   * - early, FF
     - -20
     - 11.0
     - 8.5
     - 28.5
     - 40.0 (65 of 65 ports)

Result lane 1 out (``res1_*``)
------------------------------

The late figure is set by ``res1_valid``.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 290
     - 227.6
     - 219.4
     - 62.4
     - 275.0 (65 of 65 ports)
   * - late, FF
     - 290
     - 132.7
     - 128.5
     - 157.3
     - 409.6 (65 of 65 ports)
   * - early, SS
     - -20
     - 4.5
     - -0.6
     - 19.4
     - 118.9 (65 of 65 ports)
   * - early, FF
     - -20
     - 10.7
     - 8.4
     - 28.4
     - 41.1 (65 of 65 ports)

Partial sum out (``psum_*``)
----------------------------

The late figure at SS leaves the least margin of the late figures, at
``u_slice_l1/psum_value[41]``.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 510
     - 481.9
     - 477.3
     - 28.1
     - 104.3 (65 of 65 ports)
   * - late, FF
     - 510
     - 283.3
     - 283.2
     - 226.7
     - 201.7 (65 of 65 ports)
   * - early, SS
     - -10
     - 14.0
     - 8.0
     - 18.0
     - 98.5 (65 of 65 ports)
   * - early, FF
     - -10
     - 18.7
     - 15.5
     - 25.5
     - 43.0 (65 of 65 ports)

Reset in (``rst_n``)
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS
     - 300
     - 218.2
     - 225.3
     - 74.7
     - 303.4 (1 of 1 ports)
   * - late, FF
     - 300
     - 91.6
     - 95.3
     - 204.7
     - 401.5 (1 of 1 ports)
   * - early, SS
     - 10
     - 85.5
     - 92.3
     - 75.5
     - 78.9 (1 of 1 ports)
   * - early, FF
     - 10
     - 29.1
     - 32.6
     - 19.1
     - 32.9 (1 of 1 ports)

Scan in (``scan_in[3:0]``)
--------------------------

The west slices set the late figures, since they take the engine's
``scan_in`` ports.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS, func
     - 670
     - 613.6
     - 253.1
     - 56.4
     - 12.3 (4 of 4 ports)
   * - late, SS, shift
     - 4500
     - 4283.6
     - 253.1
     - 216.4
     - 5349.3 (4 of 4 ports)
   * - late, FF, func
     - 670
     - 475.6
     - 128.0
     - 194.4
     - 70.1 (4 of 4 ports)
   * - late, FF, shift
     - 4500
     - 4145.6
     - 128.0
     - 354.4
     - 5407.1 (4 of 4 ports)
   * - early, SS
     - 40
     - 137.0
     - 130.1
     - 90.1
     - 28.9 (4 of 4 ports)
   * - early, FF
     - 40
     - 73.4
     - 64.6
     - 24.6
     - 26.0 (4 of 4 ports)

Scan out (``scan_out[3:0]``)
----------------------------

The east slices set the late figures, since they drive the engine's
``scan_out`` ports.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS, func
     - 600
     - 185.7
     - 551.6
     - 48.4
     - 80.3 (4 of 4 ports)
   * - late, SS, shift
     - 4300
     - 185.7
     - 4176.6
     - 123.4
     - 5547.3 (4 of 4 ports)
   * - late, FF, func
     - 600
     - 90.3
     - 506.0
     - 94.0
     - 142.6 (4 of 4 ports)
   * - late, FF, shift
     - 4300
     - 90.3
     - 4131.0
     - 169.0
     - 5609.6 (4 of 4 ports)
   * - early, SS
     - 0
     - 98.7
     - 24.7
     - 24.7
     - 88.8 (4 of 4 ports)
   * - early, FF
     - 0
     - 45.7
     - 10.3
     - 10.3
     - 41.2 (4 of 4 ports)

Scan enable in (``scan_en``)
----------------------------

Flat timing lifts the case analysis at the end of each session to measure
``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - top takes, west (ps)
     - top takes, east (ps)
     - margin (ps)
     - slice's own slack (ps)
   * - late, SS, func
     - 2500
     - 1518.4
     - 1540.2
     - 959.8
     - -
   * - late, SS, shift
     - 6000
     - 5188.4
     - 5210.2
     - 789.8
     - -
   * - late, FF, func
     - 2500
     - 922.7
     - 927.4
     - 1572.6
     - -
   * - late, FF, shift
     - 6000
     - 4592.7
     - 4597.4
     - 1402.6
     - -
   * - early, SS
     - 40
     - 544.5
     - 533.5
     - 493.5
     - -
   * - early, FF
     - 40
     - 293.4
     - 264.2
     - 224.2
     - -

Findings
--------

No port is outside its budget in release_v1. All nine budget checks pass in
each of the four sessions, and flat timing passes in each, with a worst
setup slack of 28.8 ps at SS in functional mode and a worst hold slack of
6.8 ps at FF. The budgets with the least margin left are:

.. list-table::
   :header-rows: 1

   * - figure
     - margin (ps)
     - worst pin
   * - ``op0`` early, FF
     - 9.8
     - ``u_slice_l3/op0_operand[18]``
   * - ``scan_out`` early, FF
     - 10.3
     - ``u_slice_r0/scan_out[1]``
   * - ``op1`` early, FF
     - 15.5
     - ``u_slice_l2/op1_row[2]``
   * - ``res0`` early, SS
     - 17.3
     - ``u_slice_r0/res0_value[53]``
   * - ``psum`` early, SS
     - 18.0
     - ``u_slice_r3/psum_value[48]``
   * - ``rst_n`` early, FF
     - 19.1
     - ``u_slice_l3/rst_n``
   * - ``psum`` late, SS
     - 28.1
     - ``u_slice_l1/psum_value[41]``
   * - ``scan_out`` late, SS, func
     - 48.4
     - ``u_slice_r3/scan_out[0]``
   * - ``scan_in`` late, SS, func
     - 56.4
     - ``u_slice_l0/scan_in[0]``
   * - ``res1`` late, SS
     - 62.4
     - ``u_slice_l3/res1_valid``

On their late budgets the op lanes keep 115.2 ps or more and ``rst_n``
74.7 ps. ``scan_en`` keeps 224.2 ps or more on all figures. The partial sum
has the least late margin, 28.1 ps at SS, while the slice keeps 104.3 ps of
setup on those ports.

All groups failed the first budgets (op lanes 140 ps, result lanes 100,
partial sum 300) on the routed top of release build 462960d, which took
297 ps of the op lanes' budget and 507 ps of the partial sum's (run
slice_budgets_measured).

The 1.3 GHz grade
-----------------

The grade of release 1.2 keeps the ports and their groups, and holds budgets
of its own in ``constraints/map_slice_1300_func.sdc`` and
``constraints/map_slice_1300_shift.sdc``, which ``signoff/map_slice_1300.toml``
names. They were derived from the grade's routed top, as the Grade note
(section Slice port budgets) tells: the late figures that the top takes at
SS, with room for the slice's own paths at 769 ps. Flat timing of the grade
checks every port against them in both modes at SS and FF, the same way as
above (``make grade-checks``).

The tables below are those that ``tests/flat_tables.py`` wrote for the grade
in run release_v1_2, copied unchanged by ``make doc-tables-1300``. Every
figure passes its budget. The early figures with the least margin are the
scan inputs' at FF, 42.0 ps against an early budget of 40 ps, which the top
reaches through hold buffers that it holds in place, and the op lanes' at FF.

.. include:: generated/grade_1300_budgets.rst
