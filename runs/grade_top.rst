Grade top at 769 ps
===================

The runs that took the top of the 1.3 GHz grade from synthesis to flat
timing with every slice port inside its budget, with ``make GRADE=1300
grade-top`` at four threads on the grade's slice of the time. Each is named
in ``runs.csv``. Floorplan, grid, pins and stations are those of release
1.0.

grade_top_a: first build
------------------------

Synthesis met 769 ps by its own estimate (12,718 cells). Placement missed
by 154.2 ps, all on the scan inputs into the farthest west slices:

::

  scan_in[14] (in)                                     339.3
  rebuffer1259, rebuffer212, rebuffer211, rebuffer1328 (BUFx6f to BUFx12f, SLVT)
  scan_repeater_in_14_1 .. 3 (BUFx12f_ASAP7_75t_L)     46.0  51.3  50.5
  load_slew2074, load_slew2073, rebuffer2366           34.8  29.4  29.8
  u_slice_l3/scan_in[2]                                728.9   required 574.8
  slack (VIOLATED)                                    -154.2

Every other path met the period. Global route read -134.6 ps and the stage
stopped. The repeaters were LVT, repair had strung buffers at both ends of
every chain by the estimate's mean layer, and the chains ran from the slice
back up to the port, since each repeater went in on the slice's side of the
one before.

grade_top_b: the scan chains
----------------------------

In order, each measured at placement:

.. list-table::
   :header-rows: 1

   * - change
     - placed setup
   * - SLVT repeaters, chains told M6 and M7, their nets held
     - -55.0 ps, then -30.3 ps on the scan outputs
   * - input repeaters inserted from the port's side, as the outputs are
     - +17.6 ps
   * - the placement's buffers taken out of the input chains
     - +5.0 ps, on the scan outputs
   * - and out of the output chains
     - +49.7 ps

grade_top_c: routed
-------------------

On the slice of run grade_slice_a the top routed at +5.9 ps setup and
+10.2 ps hold in the flow, with no overflow and no router violation. On that
of grade_slice_b sign-off's timing of the top alone read +29.4 ps setup and
+9.2 ps hold.

grade_top_d: flat timing
------------------------

On the slice of run grade_slice_e the top routed at +7.4 and +5.1 ps, and
flat timing failed two checks:

- ``clock:spread``: the slices' port registers came 20 to 45 ps after the
  stations' (44.5 ps at SS, 31.2 at FF against 30). The grade's slice has
  the longer tree (325 ps against 316), so release 1.0's buffer ahead of
  each slice clock pin came too late. The grade has none.
- ``budget:scan_in``: 621.4 ps of 570 at the west slices. Hold repair had
  put four buffers (120 ps at SS) and a BUFx4 of 62 ps at the port ahead of
  the held chain.

grade_top_e to grade_top_k: scan input hold
-------------------------------------------

The scan inputs must stay under 570 ps at SS and above the early budget of
40 ps at FF, and every hold buffer added at FF costs about three times its
delay at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result in flat timing
   * - grade_top_e
     - no slice clock delay, an SLVT port buffer, port nets held
     - clock spread 28.0 and 23.2 ps; scan inputs 610.3 ps, the chain
       without repeaters to ``u_slice_l0`` padded behind a BUFx4 that repair
       had restored
   * - grade_top_f
     - every net from the port on held
     - stopped at global route (-23.9 ps): the buffer kept as the port's
       stood 150 um from the port (231.9 ps of slew), and the top's own
       chains were held by mistake
   * - grade_top_g
     - all chain buffers out, a BUFx12f at each port, the chains held and
       padded in a pass of their own at 15 ps of margin
     - scan inputs' early figure 30.4 ps at FF
   * - grade_top_h
     - the same at 30 ps
     - scan outputs 586.0 ps of 585, every other port inside its budget
   * - grade_top_i
     - the slice of grade_slice_f, scan output budget 605 ps
     - partial sum 537.7 ps of 520
   * - grade_top_j
     - pair sum margins 85 and 95 ps (60 and 70)
     - scan inputs' early figure 31.9 ps at FF
   * - grade_top_k
     - no pass of their own, the port nets free at 50 ps
     - scan inputs 587.1 ps of 570, partial sum early -11.5 ps at SS
       against -10

grade_top_l: all budgets met
----------------------------

The pass of their own at 40 ps of margin. The top routes at +16.8 ps setup
in the flow, with no overflow and no router violation. The flow's hold
report shows the scan input chains 3.3 ps short of its 50 ps margin, which
they are held against. All four flat timing sessions pass, with every port
inside its budget:

::

  flat func SS: setup 15.7 ps, hold 28.4 ps; clock spread 13.9 ps; PASS
  flat func FF: setup 181.7 ps, hold 8.4 ps; clock spread 25.2 ps; PASS
  flat shift SS: setup 709.3 ps, hold 28.4 ps; PASS
  flat shift FF: setup 738.6 ps, hold 8.4 ps; PASS

The thinnest budget is the scan inputs' early figure at FF, 42.0 ps against
40. The flat hold at FF, 8.4 ps, is as thin as release 1.1's.
