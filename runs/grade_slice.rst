Grade slice at 769 ps
=====================

The runs that took the slice of the 1.3 GHz grade from synthesis to
sign-off, with ``make GRADE=1300 grade-slice`` at four threads. Each run is
named in ``runs.csv``. The slice's RTL, outline, pins, SRAM row and grid are
those of release 1.0. Synthesis and repair may use SLVT.

grade_slice_a: first build at 769 ps
------------------------------------

Synthesis with SLVT and the first budgets of the grade placed at -9.8 ps,
on the SRAM read of bank 5 into its sum register, with one RVT INVx1 driving
9.3 fF at a slew of 146 ps. Repair at the tree closed it (+20.8 ps).

::

  g_bank[5].u_bank.u_sram.u_sram/rdata_out[6] (fakeregfile_128x64)  239.8
  ...
  rebuffer1729/Y (INVx1_ASAP7_75t_R)   slew 146.2   75.4
  g_bank[5].u_bank.sum_value[13]$_DFF_P_/D                          713.3
  slack (VIOLATED)                                                   -9.8

The global route left 10 gcell edges at the reserve, all in the band above
the SRAM row at the corners of channels 0 and 1, and the gate of 5 stopped
the run. With the gate at 10 the router finished with no violation, at
+22.2 ps setup and +13.7 ps hold in the flow. Sign-off failed electrical on
7 scan enable pins of the partial sum register (321.6 ps against 320) and
passed timing at +24.4 ps setup and +13.3 ps hold. Its IR drop was 0.35%.

grade_slice_b: blockages at the channel mouths
----------------------------------------------

We put partial placement blockages of 30% density at every SRAM corner of a
channel mouth, 4 um wide and 3 um deep, in the bands above and below the
row (Design review, DR-19). The global route then left 3 edges, all at
junction 1. With 8 um wide windows it left 4, at other corners, so the
narrow ones were kept. Sign-off failed two checks:

- electrical: 54 scan enable pins over the limit, worst 365 ps at
  ``u_steer.g_operand[0].u_late_gate.u_icg/SE``, one of 17 enables behind an
  RVT INVx2 of the scan enable tree,
- ir: 0.621% of VSS drop against 0.5, at ``clkbuf_3_5__f_clk`` (30.564,
  17.28), the end of a rail in the halo below bank 1.

grade_slice_c: the scan enable tree
-----------------------------------

The tree is built by placement, and repair never sees its slew, since case
analysis holds ``scan_en`` in both modes. We tried three fixes:

.. list-table::
   :header-rows: 1

   * - change
     - edges at global route
     - worst enable slew, extracted
   * - ``repair_design -case_ports`` after global placement
     - 10
     - not routed
   * - ``repair_design -case_ports`` before legalization
     - 2
     - 399 ps (the estimate read 150 to 212, so nothing was repaired)
   * - every buffer and inverter of the tree raised to x4
     - 9
     - not routed

grade_slice_d: SLVT twins in the scan enable tree
-------------------------------------------------

Every buffer and inverter of the tree became its SLVT twin, which has the
same footprint, and was held against repair. Placement did not move: one
edge at global route, worst enable slew 291 ps. Sign-off passed electrical
but failed ir again, 0.625% on VSS at the same clock buffer. Two trials
from this database decided the fix:

.. list-table::
   :header-rows: 1

   * - blockages
     - edges at global route
     - IR drop (sign-off, power and ir alone)
   * - none
     - 32
     - not run
   * - above the row only
     - 1
     - 0.448%

grade_slice_e: blockages above the row only
-------------------------------------------

SIGNOFF PASS, 28 checks, at +14.8 ps setup and +12.4 ps hold, with one edge
at the reserve at global route.

grade_slice_f: scan output budget from the routed top
-----------------------------------------------------

The first routed tops took 586.0 ps of the scan outputs' budget of 585
(run grade_top_h), while the slice kept 44.0 ps of its own slack there. The
budget became 605 ps, which gives both sides room. The new constraints gave
a new netlist, whose global route leaves 8 edges at the reserve: six at
the corners of channel 1 above the row (x = 49 to 65 um), one above bank 1
and one at the corner of bank 5 below the row. The router ends with no
violation, and the gate is set to that count.

SIGNOFF PASS map_slice_1300, 28 checks:

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  figures: period_ns=0.769 setup_slack_ns=0.017243 hold_slack_ns=0.011239
    power_mw=18.47 cell_area_um2=3084.7 synth_cells=14544

The worst setup path reads bank 0's SRAM (239.8 ps with the doubled late
derate), selects its word and adds it in SLVT cells into ``sum_value[15]``.

.. list-table::
   :header-rows: 1

   * - run
     - placed setup
     - setup, hold (flow)
     - edges
     - sign-off
   * - grade_slice_a
     - -9.8 ps
     - +22.2, +13.7 ps
     - 10
     - FAIL electrical
   * - grade_slice_b
     - -7.3 ps
     - +17.4, +10.3 ps
     - 3
     - FAIL electrical, ir
   * - grade_slice_d
     - -7.3 ps
     - +19.4, +9.7 ps
     - 1
     - FAIL ir
   * - grade_slice_e
     - +39.7 ps
     - +12.3, +12.5 ps
     - 1
     - PASS, +14.8 / +12.4 ps
   * - grade_slice_f
     - +32.2 ps
     - +15.7, +12.8 ps
     - 8
     - PASS, +17.2 / +11.2 ps
