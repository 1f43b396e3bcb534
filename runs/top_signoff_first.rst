Top sign-off, first whole run
=============================

We ran the whole sign-off of ``map_engine`` on the release build of commit
96464df (2026-12-23, twelve cores, 29 minutes), after the slice had passed its
own whole run on the same GDS and RTL, and recorded its figures in
``runs/signoff.csv``. It passed 28 checks and failed one, gate simulation.

::

  PASS lef: build/map_engine/map_engine.lef
  PASS lib: build/map_engine/map_engine_slow.lib
  PASS lib: build/map_engine/map_engine_typical.lib
  PASS lib: build/map_engine/map_engine_fast.lib
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 22 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 26 s
  PASS  placement    4 of 4 items passed, 34 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  crossings    3 of 3 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  parasitics   3 of 3 items passed, 79 s
  PASS  electrical   13 of 13 items passed, 80 s
  PASS  slack        36 of 36 items passed, 80 s
  PASS  corners      11 of 11 items passed, 81 s
  PASS  grid         7 of 7 items passed, 129 s
  PASS  coverage     3 of 3 items passed, 164 s
  PASS  rtl          6 of 6 items passed, 172 s
  PASS  macros       7 of 7 items passed, 172 s
  PASS  bench        14 of 14 items passed, 173 s
  FAIL  gatesim      0 of 22 items passed, 175 s
  PASS  routing      6 of 6 items passed, 208 s
  PASS  power        3 of 3 items passed, 229 s
  PASS  constrained  19 of 19 items passed, 252 s
  PASS  clocks       10 of 10 items passed, 252 s
  PASS  exceptions   3 of 3 items passed, 252 s
  PASS  sdc          22 of 22 items passed, 253 s
  PASS  lvs          7 of 7 items passed, 326 s
  PASS  ir           2 of 2 items passed, 331 s
  PASS  mutants      2 of 2 items passed, 514 s
  PASS  drc          3 of 3 items passed, 1027 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL map_engine (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Gate simulation
---------------

Every run failed from the third random start, on the same RTL assertion:

::

  fail synth/test=latency,seed=2: fails from seed3: %Error: slice_steer.sv:192:
  Assertion failed in map_engine_tb.dut.u_u_slice_r1.u_steer.g_bank[6]

At the top, sign-off simulates the slices as their RTL inside the top's
netlist. The bank-claim check in ``slice_steer`` was armed at the first edge
at which the slice's own reset register read low. From a random start that
register, and the station and synchronizer registers ahead of it, hold random
values, so a random low armed the check while the pair stations still held
random valids, and the check's premise (the issue unit's guarantee of one
access per bank per cycle) did not hold yet. The same RTL had passed gate
simulation on an earlier netlist, whose random starts happened not to show
it.

Commit 2b906dd arms that check only after six consecutive low reset edges,
one more than the five that the random registers ahead of it can show before
a high one, so the low run must include the real reset. The check feeds only
assertions and the netlists are unchanged.

Other figures: setup +52.7 ps and hold +6.1 ps over every mode and corner,
static drop 1.28% on VDD and 1.29% on VSS against the top's 1.5% share, 144.7
mW on the workload, 12,542 synthesized cells of the top's own. DRC ran on 198
of the die's 990 windows, as the command draws them. Not judged here: flat
timing, which our own script covers (setup +24.1 ps, hold +6.8 ps, clock spread
26.3 ps at SS and 26.7 ps at FF on the same build).
