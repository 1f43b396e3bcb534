Release build of 06c222f
========================

Release 1.1 is commit 06c222f. A clean clone of it, with ``build/`` linked
to an empty folder and the locked limits beside it, ran ``make signoff
THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10``. The command exited 0 after 48 minutes
14 seconds of wall time, and its largest process peaked at 9.5 GB of
resident memory (``/usr/bin/time -v``).

Base and ECO
------------

The rebuilt release 1.0 equalled its checksums, the edit derived again
equalled the committed one, and the ECO ran on the routed top:

.. code-block:: text

  build/map_slice/1_synth.v: OK
  build/map_slice/6_final.v: OK
  build/map_slice/6_final.def: OK
  build/map_slice/6_final.gds: OK
  build/map_engine/1_synth.v: OK
  build/map_engine/6_final.v: OK
  build/map_engine/6_final.def: OK
  build/map_engine/6_final.gds: OK
  build/map_engine_eco/base/5_2_route.def: OK
  diff eco/index_unit_edit.tcl build/map_engine_eco/edit.tcl

Sign-off
--------

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  figures: cells_added=88 cells_removed=30 cells_resized=0 cells_moved=0 nets_rerouted=278
  figures: setup_slack_ns=0.02857 hold_slack_ns=0.008961 power_mw=145.18

The ECO's figures equal those of run eco_work, which recorded them. The
configuration of the 1.0 top was not run: its files equal run release_v1's.

Own checks
----------

.. code-block:: text

  flat func SS: setup 6.6 ps, hold 29.8 ps; clock spread 17.8 ps; PASS
  flat func FF: setup 224.3 ps, hold 7.2 ps; clock spread 24.8 ps; PASS
  flat shift SS: setup 773.4 ps, hold 29.8 ps; PASS
  flat shift FF: setup 802.3 ps, hold 7.2 ps; PASS
  scan shift: exit 0, last line: SCAN SHIFT PASS    (slice, 4 chains)
  scan shift: exit 0, last line: SCAN SHIFT PASS    (top, 20 chains)
  PASS fa_latency_cycles 13 (at most 16)
  PASS sr_latency_cycles 15 (at most 19)
  PASS shared_sum_latency_cycles 13 (at most 16)
  four-state run: exit 0, last line: BENCH PASS
  model issue_stage: pass, 167796 states, 10977972 rules fired, 140 s
  model issue_shared_summed: planted fault caught by 'two.responses.in.one.cycle.of.a.port'

All 12 runs of the patched bench passed with the read-enable check, and the
hand-off, flat timing, station wires, targets and latency checks each failed
on their fault cases as they must. Every bank and issue-stage model run gave
its expected result.
