Slice port budgets measured against the routed top
==================================================

The slice's port budgets had been set from estimates before the top was
placed. Flat timing now measures, for every port group, what the routed top
takes outside the slice: late at SS and early at FF, from the station
register's clock pin to the slice pin and from the slice pin to the station
register's data pin with its setup, counted from the mean clock arrival at
the slice's registers, over all eight slices and both modes. A port where
the top takes more than its budget, or arrives before the budget's early
bound, fails the flat timing (``budget:GROUP``).

Findings on the earlier budgets
-------------------------------

On the release build of 462960d every group failed: the top took 297 ps of
the op lanes' late budget of 140, 221 of rst_n's 140, 250 of the result
lanes' 100, 507 of the partial sum's 300, 594 of the scan inputs' 200 (4264
in shift mode), 546 of the scan outputs' 100 (4171) and 1705 of scan_en's
330, and the op lanes arrived 32 ps after the slices' clock at FF, against
an early bound of 40. Flat setup and hold passed all the same, because the
slice did not use the time that its budgets left outside it, and the top's
repair, which reads the slice's views, spent the difference.

Iterations
----------

Each row is a build from an empty folder, then flat timing in both modes at
SS and FF. Budgets are late / early in ps.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - A
     - budgets from the figures above with margin (op 310 / 40, rst_n
       300 / 40, res 290 / 0, psum 510 / -10, scan_in 600 / 40, scan_out
       600 / 0, scan_en 2500 / 40); the top keeps the budgets by setup
       margins on the slices' clock pins (80 ps) and the pair sum
       registers (100 ps), and 50 ps of hold margin into the slices
     - op lanes late 336 of 310, west scan input 646 of 600; the rest
       within budget
   * - B
     - op 380, scan_in 670; the slice outline frozen in the floorplan
       script, since the new netlist sized the core three site columns
       wider, which would have moved the whole top
     - op1 early 19.3 at FF (bound 40), rst_n early 31.6 (40), result lane
       early -4.4 at SS (0), partial sum late 515.1 (510), clock spread
       35.1 ps at FF in the farthest pair (30 at most)
   * - C
     - top only: hold margin 80 ps, 30 ps more on the pair sum registers
       once the tree stands, the farthest pair's slices fed through
       ``BUFx6f`` in place of ``BUFx2``
     - partial sum within budget (481.9); op lanes late 439 of 380 and
       rst_n 334 of 300, because hold buffers added at FF take about three
       times their delay at SS; spread 34.7 ps; the top's own hold at FF
       -14.0 ps. Only the pair sum margin is kept
   * - D
     - op and rst_n early bound 10, result lanes' -20, pair sum margin of
       C, hold margin 50, ``BUFx2`` on every slice
     - all four sessions pass; every budget met

The early bounds were lowered, not met by padding at the top, because the
slices' port registers see the clock 10 to 25 ps after their station's at
FF and up to 10 ps before it at SS: the slice's own tree is mostly wire,
which keeps its delay from FF to SS, while the top's tree is mostly cells.
Padding that lifts the FF figure comes back three times over at SS. A
result lane's early figure at SS falls below zero for the same reason. The
slice's sign-off now holds its result lanes at least 20 ps after its own
clock at every corner, which covers it.

Clock spread of the farthest pair
---------------------------------

Build B's farthest pair was 35.1 ps at FF and 17.8 at SS. Flat timing on
that build, with each pair's two slice clock buffers swapped for another
cell, gave the spread of that pair (ps):

.. list-table::
   :header-rows: 1

   * - cell ahead of the slice clock pins
     - SS
     - FF
   * - ``BUFx2_ASAP7_75t_SL`` (the flow's)
     - 17.8
     - 35.1
   * - ``BUFx3_ASAP7_75t_SL``
     - 21.1
     - 32.7
   * - ``BUFx4f_ASAP7_75t_SL``
     - 21.9
     - 32.1
   * - ``BUFx6f_ASAP7_75t_SL``
     - 23.4
     - 31.0
   * - ``BUFx12f_ASAP7_75t_SL``
     - 21.2
     - 32.5
   * - ``BUFx2_ASAP7_75t_L``
     - 18.8
     - 36.9

No single cell brought that pair under 30 ps at FF, since every cell's
delay roughly doubles from FF to SS while the pair needed 5 ps less at FF
and no more than 12 ps less at SS. Build C took ``BUFx6f`` and still read
34.7 ps, because its other changes moved the tree. Build D, with the new
slice of its budgets, read 24.8 ps at FF and 17.8 at SS with ``BUFx2`` on
every slice. The spread therefore depends on each build's tree and slice,
and the margin that D leaves, 5.2 ps, is what this design has; the flat
timing of each release judges it again.

Results of build D
------------------

.. code-block:: text

  flat func SS: setup 28.8 ps, hold 29.8 ps; into slices setup 83.0, hold 157.8; out of slices setup 104.1, hold 98.1; clock spread 17.8 ps; PASS
  flat func FF: setup 223.8 ps, hold 6.8 ps; into slices setup 266.1, hold 64.1; out of slices setup 223.8, hold 42.7; clock spread 24.8 ps; PASS
  flat shift SS: setup 773.4 ps, hold 29.8 ps; into slices setup 5580.0, hold 157.8; out of slices setup 5646.1, hold 98.1; clock spread 17.8 ps; PASS
  flat shift FF: setup 802.3 ps, hold 6.8 ps; into slices setup 5763.1, hold 64.1; out of slices setup 5765.8, hold 42.7; clock spread 24.8 ps; PASS

Worst figure of each group over all slices and both modes, in ps (late at
SS, early at FF unless marked; functional mode for the scan ports):

.. list-table::
   :header-rows: 1

   * - group
     - late budget
     - top takes
     - early bound
     - top gives
   * - op lanes
     - 380
     - 264.8
     - 10
     - 19.8
   * - ``rst_n``
     - 300
     - 225.3
     - 10
     - 29.1
   * - result lanes
     - 290
     - 227.6
     - -20
     - -2.7 at SS
   * - partial sum
     - 510
     - 481.9
     - -10
     - 8.0 at SS
   * - scan inputs
     - 670
     - 613.6
     - 40
     - 64.6
   * - scan outputs
     - 600
     - 551.6
     - 0
     - 10.3
   * - ``scan_en``
     - 2500
     - 1540.2
     - 40
     - 264.2

The slice of build D routes with 5 gcell edges one track over the reserve
at global route (the gate in the Makefile follows it) and ends with no
router violation; its routed setup slack is 13.2 ps and hold 10.3 ps in the
flow's own timing.
