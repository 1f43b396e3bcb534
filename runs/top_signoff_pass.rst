Top sign-off, passing run
=========================

After commit 2b906dd armed the slice's steering check only once the top's
reset has arrived (run top_signoff_first), we rebuilt both levels from commit
462960d in a clean release build. The slice's layout came out byte for byte
as before (the check feeds only assertions), and the slice passed its whole
sign-off again (27 checks). The top's whole run then passed every check:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 31 s
  PASS  placement    4 of 4 items passed, 38 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  crossings    3 of 3 items passed, 55 s
  PASS  parasitics   3 of 3 items passed, 77 s
  PASS  electrical   13 of 13 items passed, 78 s
  PASS  slack        36 of 36 items passed, 79 s
  PASS  corners      11 of 11 items passed, 79 s
  PASS  equiv        6 of 6 items passed, 93 s
  PASS  bench        14 of 14 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  grid         7 of 7 items passed, 96 s
  PASS  macros       7 of 7 items passed, 148 s
  PASS  rtl          6 of 6 items passed, 184 s
  PASS  clocks       10 of 10 items passed, 223 s
  PASS  constrained  19 of 19 items passed, 223 s
  PASS  exceptions   3 of 3 items passed, 223 s
  PASS  sdc          22 of 22 items passed, 224 s
  PASS  gatesim      22 of 22 items passed, 228 s
  PASS  routing      6 of 6 items passed, 248 s
  PASS  power        3 of 3 items passed, 271 s
  PASS  lvs          7 of 7 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 419 s
  PASS  ir           2 of 2 items passed, 440 s
  PASS  drc          3 of 3 items passed, 963 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Gate simulation now passes all 22 items, from the three random starts and
from all ones, on the synthesized and the final netlist. The figures equal
those of run top_signoff_first and stand in ``runs/signoff.csv``: setup
+52.7 ps and hold +6.1 ps over every mode and corner, 144.7 mW on the
workload, 12,542 synthesized cells of the top's own.

What the run does not judge, and where it is covered: flat timing across both
levels, by our own script (run flat_timing_96464df and its repeat on this
build); antenna rules, which the kit does not have; and LVS devices, since
ASAP7 has no LVS deck and the check traces metal and vias to the cells' pins.
DRC ran on the windows the command draws, not on the whole die.
