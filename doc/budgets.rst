Slice port budgets
==================

Every data port of ``map_slice`` faces a pair station register at the top.
The op lanes and ``rst_n`` come straight from station registers over a short
wire across the spine channel, and the result lanes and the partial sum go
straight into station registers. We therefore budget each port from the
station's own timing and leave the rest of the period to the slice. The
budgets are delays outside the slice, in ps, counted from the mean clock
arrival at the slice's registers, and the constraints of both modes
(``map_slice_func.sdc``, ``map_slice_shift.sdc``) hold them as variables at
their top.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries
4 fF, which stand for the station's last buffer and its input pins.

Derivation
----------

The station figures are Liberty lookups at SS (0.63 V, 100 C) and FF, with a
clock slew of 40 ps and 6.5 fF on the station output, which is two slice
inputs and about 10 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - station clock to QN, SDFHx1 RVT, SS
     - 130 ps
     - Liberty, worse edge
   * - station clock to QN, SDFHx1 LVT, FF
     - 51 ps
     - Liberty, better edge
   * - station setup, SDFHx1 RVT, SS
     - 30 ps
     - Liberty
   * - wire from the station to the slice edge
     - 10 ps
     - estimate, about 10 um of M4
   * - OR of the result lanes with those from the south
     - 45 ps
     - estimate, one OR3 at SS
   * - 64-bit pair add
     - 250 ps
     - estimate, until the top's placed timing gives it

- An input's late delay is the station's clock to QN plus the wire
  (130 + 10 = 140 ps). Its early delay is the LVT station at FF less 10 ps
  for a shorter wire (40 ps).
- A result lane's late delay is the wire, the OR and the station setup
  (10 + 45 + 30 = 85 ps), rounded up to 100 ps.
- The partial sum's late delay is the wire, the pair add and the station
  setup (10 + 250 + 30 = 290 ps), rounded up to 300 ps.
- Output early delays are 0. The station hold at FF is about 5 ps and the wire
  covers it, so 0 is the stricter figure.
- A scan input comes from the last flop of the other slice of the pair, across
  the spine channel with one buffer (130 + 70 = 200 ps). A scan output feeds
  that slice or the top's own chain, through the same kind of wire and a
  station setup (60 + 30 = 90 ps, rounded to 100 ps).
- ``scan_en`` is held by case analysis in both modes, so its delay binds
  nothing. It takes the top's port budget of 330 ps, as it arrives from a top
  port through a buffer tree.

The slice keeps 833 - 25 - 140 = 668 ps for an input path into its ingress
register and 833 - 25 - 300 = 508 ps for the path from its partial sum
register to the port, so every budget leaves the slice far more than a
register and a port wire need.

Operation lanes in
------------------

.. list-table::
   :header-rows: 1

   * - ports
     - input max
     - input min
   * - ``op0_valid``, ``op0_kind``, ``op0_defer``, ``op0_bank``, ``op0_row``, ``op0_operand``
     - 140 ps
     - 40 ps
   * - ``op1_valid``, ``op1_kind``, ``op1_defer``, ``op1_bank``, ``op1_row``, ``op1_operand``
     - 140 ps
     - 40 ps

Result lanes out
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - output max
     - output min
   * - ``res0_valid``, ``res0_value``
     - 100 ps
     - 0 ps
   * - ``res1_valid``, ``res1_value``
     - 100 ps
     - 0 ps

Partial sum out
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - output max
     - output min
   * - ``psum_valid``, ``psum_value``
     - 300 ps
     - 0 ps

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - max
     - min
     - note
   * - ``clk``
     - none
     - none
     - the clock, 833 ps in ``func`` and 10,000 ps in ``shift``
   * - ``rst_n``
     - 140 ps in
     - 40 ps in
     - from the station's reset register, like the lanes
   * - ``scan_en``
     - 330 ps in
     - 40 ps in
     - 0 in ``func`` and 1 in ``shift`` by case analysis
   * - ``scan_in[3:0]``
     - 200 ps in
     - 40 ps in
     - from the other slice of the pair
   * - ``scan_out[3:0]``
     - 100 ps out
     - 0 ps out
     - to the other slice of the pair or the top's chain

Open points
-----------

- The OR and pair-add figures are estimates. The top's placed timing of the
  pair station will replace them, and a change there moves only the output
  budgets.
- The budgets are absolute delays, so ``shift`` keeps the same figures at its
  10,000 ps period.
