First flat timing of the engine
===============================

The engine is timed flat with both levels' routed netlists and parasitics:
the top's ``6_final.v`` and ``6_final.spef``, and the slice's ``6_final.v``
linked in place of its timing view, with the slice's ``6_final.spef`` read
under each of the eight instances (``read_spef -path u_slice_xx``). The
layouts are those of the release build of commit ece7d91 (2026-12-23), copied
unchanged into ``build/own_checks/release`` with their checksums. We ran
``make flat-timing CHECK_BUILD=build/own_checks/release``, one session for
each mode (func, shift) and corner (SS, FF) with that corner's cell Liberty
and the SRAM's typical view, and the top's constraints of the mode with a
propagated clock. The SRAM gets the slice constraints' doubled derate, which
the top's constraints cannot reach.

Every loaded driver is annotated (830 open FAx1 outputs aside), every cell
other than fillers and taps has a Liberty cell, and ``check_setup`` is empty
in all four sessions.

Results
-------

::

  flat func SS: setup 7.7 ps, hold 26.4 ps; into slices setup 7.7, hold 117.6; out of slices setup 35.4, hold 109.1; clock spread 31.9 ps; FAIL (1)
  flat func FF: setup 208.7 ps, hold 8.9 ps; into slices setup 238.5, hold 45.3; out of slices setup 208.7, hold 52.7; clock spread 28.1 ps; PASS
  flat shift SS: setup 777.5 ps, hold 26.4 ps; into slices setup 5504.7, hold 117.6; out of slices setup 5583.3, hold 109.1; clock spread 31.9 ps; FAIL (1)
  flat shift FF: setup 804.0 ps, hold 8.9 ps; into slices setup 5735.5, hold 45.3; out of slices setup 5750.7, hold 52.7; clock spread 28.1 ps; PASS

No slack is negative in either mode or corner. Both failing sessions fail
on the clock spread alone.

.. list-table::
   :header-rows: 1

   * - figure
     - slice alone, sign-off
     - top alone, sign-off
     - flat
   * - setup, func, SS
     - +21.4 ps
     - +31.5 ps
     - +7.7 ps (a port path), +19.4 ps between registers
   * - hold, func, FF
     - +13.1 ps
     - +8.5 ps
     - +8.9 ps
   * - setup inside a slice, SS
     - +21.4 ps
     -
     - +19.4 ps
   * - hold inside a slice, FF
     - +13.1 ps
     -
     - +13.3 ps

The worst flat setup path is the scan chain input ``scan_in[13]`` into
``u_slice_l3`` (functional mode, 330 ps input budget):

.. code-block:: text

    330.0  747.6 ^ input external delay
     40.6 1109.9 ^ u_slice_l3/scan_in1_buffer/Y (BUFx3_ASAP7_75t_L)
      0.0 1137.1 ^ u_slice_l3/u_ingress1.lane_operand[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                 7.7   slack (MET)

The port budgets count from the register nearest the mean clock arrival.
Flat, that register is picked among the slices' registers too (at SS
``u_slice_r2/u_lane0.u_collect.delay_value[21]$_DFF_P_/CLK``), so port paths
are measured against another reference than in the top-only sign-off, and
this one reads 9.2 ps less than the flow's top-only figure (16.9 ps). Between
registers the tightest setup path is an SRAM read into a bank adder
(``u_slice_l0/g_bank[1]``, 19.4 ps), 2.0 ps less than the slice alone. The
tightest hold is the scan link ``u_sum_tree.arrival_value[64]`` to
``[14]`` at the top (8.9 ps at FF), the same path and figure as the flow's
top-only timing.

Across the slice boundary the worst paths are:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup into a slice, SS
     - 7.7 ps
     - ``scan_in[13]`` to ``u_slice_l3/u_ingress1.lane_operand[62]`` (SI)
   * - setup out of a slice, SS
     - 35.4 ps
     - ``u_slice_l1/u_replica_add.psum_value[0]`` to ``g_pair[1].u_station.pair_sum_value[50]``
   * - hold into a slice, FF
     - 45.3 ps
     - ``g_pair[3].u_station.g_lane[1].defer_q`` to ``u_slice_l3/u_ingress1.lane_defer``
   * - hold out of a slice, FF
     - 52.7 ps
     - ``u_slice_r1/u_lane1.res_value[46]`` to ``g_pair[1].u_station.g_lane[1].value_q[46]``

The top repaired hold into the slices to 30 ps beyond the constraints
against the views, and flat timing reads 45.3 ps there at FF. The worst path
between each pair's station and slices is in the station plan.

Failing item: clock spread
--------------------------

The plan holds the clock arrival at the stations' registers and the slices'
port registers within 30 ps of each other at every corner. The port
registers are those that a slice's ports reach or are driven from over any
timing arc (354 in each slice, ``scan_en`` left out), and each register is
taken midway between its early and late arrival.

.. code-block:: text

  pair  station           slice west        slice east        port registers  spread
  0     369.4 to 384.9    391.9 to 401.3    384.3 to 393.6    354 + 354       31.9
  1     375.9 to 388.6    394.3 to 403.6    386.3 to 395.6    354 + 354       27.7
  2     368.5 to 381.8    383.6 to 393.0    376.6 to 386.0    354 + 354       24.5
  3     368.0 to 374.5    389.6 to 399.0    382.7 to 392.1    354 + 354       31.0
  FAIL clock:spread: worst spread in a pair 31.9 ps midway between early and late (27.4 early, 37.1 late), target 30.0 at most

At FF the worst pair reads 28.1 ps (31.0 ps late). The flow's report of the
same layout (``6_final_clock.txt``) reads 17.1 ps at SS and 20.7 ps at FF,
because it takes each slice's port registers at the middle of the view's
clock tree table. Its station figures are late arrivals and agree with the
flat late arrivals exactly, but flat timing puts the slices' port registers
13 to 23 ps later than that middle at SS in every slice. In every pair the
slices' port registers arrive later than most of the station's registers,
and the delay buffer ahead of each slice clock pin (25 to 30 ps at SS) is the
part of the tree that was sized against the views. It has not been changed,
and the flow's spread must be measured against flat timing before it is.

Checks of the check
-------------------

``make flat-timing-fault`` drops the parasitics of ``u_slice_r3``
(``tests/cases/flat_drop_spef.tcl``). The session fails as it must:

.. code-block:: text

  FAIL parasitics:annotated: 19997 loaded drivers without parasitics (u_slice_r3 19894 top 103), 107 in part, 834 open outputs left out

Without those parasitics setup reads 13.0 ps where it read 7.7 ps, so the
slice's own parasitics move the result. A missing product file stops the
session at the read and fails the target.

Not checked
-----------

- The parasitics are the flow's own extraction (one RC set in ASAP7), not
  sign-off's, and couplings are taken as grounded capacitance.
- Paths through the SRAMs are estimates, since the SRAM has a typical view
  only.
- Slew, capacitance, fanout and pulse width were not checked flat.
- The trunk table of the station plan is taken in functional mode only,
  because shift mode leaves no path on the trunks' data inputs.
