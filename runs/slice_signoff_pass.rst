Slice sign-off, first pass
==========================

We ran the whole sign-off of map_slice on the release build of commit
7134912 (2026-12-23, six cores), after the static drop fix of run
slice_ir_drop. It is the first run that gives SIGNOFF PASS at the slice level.
The run took 8 min 55 s and wrote the figures to runs/signoff.csv.

The verdict lines of the run:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 13 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  lvs          7 of 7 items passed, 87 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  parasitics   3 of 3 items passed, 108 s
  PASS  electrical   13 of 13 items passed, 108 s
  PASS  corners      11 of 11 items passed, 108 s
  PASS  slack        36 of 36 items passed, 108 s
  PASS  rtl          6 of 6 items passed, 110 s
  PASS  crossings    2 of 2 items passed, 114 s
  PASS  routing      6 of 6 items passed, 174 s
  PASS  macros       7 of 7 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 239 s
  PASS  exceptions   3 of 3 items passed, 261 s
  PASS  clocks       10 of 10 items passed, 261 s
  PASS  constrained  19 of 19 items passed, 261 s
  PASS  sdc          20 of 20 items passed, 262 s
  PASS  bench        14 of 14 items passed, 399 s
  PASS  power        3 of 3 items passed, 477 s
  PASS  gatesim      22 of 22 items passed, 496 s
  PASS  drc          3 of 3 items passed, 499 s
  PASS  ir           2 of 2 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 532 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS map_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +26.4 ps
   * - hold slack, worst mode and corner
     - +6.4 ps
   * - static drop, VDD and VSS
     - 0.430% and 0.399% (limit 0.5%)
   * - power on the workload
     - 16.7 mW
   * - synthesized cells
     - 14,649
   * - cell area
     - 3,094 um2
   * - die
     - 135.27 x 68.58 um (9,277 um2)
   * - mutants
     - caught at the bars (two survivors, see the top's run)

Notes of the run that matter: paths that touch the SRAM rest on its typical-only
Liberty view, the SRAM's power is its Liberty figure plus 1.2 mW, and ASAP7 has
no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without
extracting devices. Antenna is not applicable, since the kit has no antenna rules.
