Release build of 8862b14 (release 1.2)
=======================================

Run release_v1_2 is the release build of release 1.2: a clean clone of
commit 8862b14 beside the locked files, with ``build/`` linked to an empty
folder, running one command.

::

  taskset -c 3-14 make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10

It exited 0 after 1 h 34 min 19 s of wall time, and its largest process
peaked at 9.3 GB of resident memory (``/usr/bin/time -v``).

Run release_v1_2a
-----------------

An earlier run of the same command on the same commit, in a clone of its
own, exited 2 after 1 h 21 min 54 s (9.6 GB at most). Every step before the
model passed: the nine checksums, the derived edit, the four sign-offs, the
coverage and mutants of the 1.0 top, and every own check of release 1.1 and
of the grade. The model step stopped at its tool check, since the machine
had no rumur yet:

.. code-block:: text

  model: rumur not found (Debian package rumur)
  make[1]: *** [model/model.mk:38: model-tool] Error 1
  FAILED: model

rumur 2025.02.02, the version of the earlier model runs, was installed from
Debian's packages, and run release_v1_2 ran the whole command again from an
empty build. The README now names rumur as needed by ``make signoff`` too.

Release 1.0 and the ECO
-----------------------

Release 1.0 was rebuilt at both levels, and all nine files of
``eco/release_1.0.sha256`` matched. The edit of release 1.1 was derived
again, equalled ``eco/index_unit_edit.tcl``, and was applied.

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
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PARTIAL map_engine (not signed off): 2 passed; not run: lock, design, bench, ... (coverage and mutants only)
  figures: setup_slack_ns=0.017243 hold_slack_ns=0.011239 power_mw=18.47 period_ns=0.769    (map_slice_1300)
  figures: setup_slack_ns=0.04938 hold_slack_ns=0.009651 power_mw=159.69 period_ns=0.769    (map_engine_1300)

The two 1.2 GHz configurations passed as in run release_v1_1, and their
figures equal that run's. The grade's figures equal those that runs
grade_slice_f and grade_top_l recorded with ``--record``. The 1.0 top's
configuration ran coverage and mutants only (``SIGNOFF PARTIAL``, 2 passed),
since its files equal run release_v1's, which signed it off whole.

.. list-table::
   :header-rows: 1

   * - figure of the grade
     - slice
     - top
   * - setup at SS
     - +17.2 ps
     - +49.4 ps
   * - hold at FF
     - +11.2 ps
     - +9.7 ps
   * - power
     - 18.47 mW
     - 159.69 mW
   * - cells synthesized
     - 14,544
     - 12,654
   * - cell area
     - 3,084.7 um2
     - 2,691.3 um2

Own checks
----------

Release 1.1 (the 1.0 slice and the top after the ECO), then the grade:

.. code-block:: text

  hand-off checks passed: build/handoff
  every hand-off fault case failed its check
  flat func SS: setup 6.6 ps, hold 29.8 ps; ... clock spread 17.8 ps; PASS
  flat func FF: setup 224.3 ps, hold 7.2 ps; ... clock spread 24.8 ps; PASS
  flat shift SS: setup 773.4 ps, hold 29.8 ps; ... clock spread 17.8 ps; PASS
  flat shift FF: setup 802.3 ps, hold 7.2 ps; ... clock spread 24.8 ps; PASS
  PASS wires:routed: 0 nets between units without a routed wire
  PASS slvt:assembled: 1473 of 182770 cells SLVT, 0.8%, target 35% at most
  PASS ir:summed: 1.70% (0.40% slice, 1.29% top), target 2.0% at most
  check_targets: all targets met
  scan shift: exit 0, last line: SCAN SHIFT PASS    (slice, 4 chains)
  scan shift: exit 0, last line: SCAN SHIFT PASS    (top, 20 chains)
  PASS fa_latency_cycles 13 (at most 16)
  PASS sr_latency_cycles 15 (at most 19)
  PASS shared_sum_latency_cycles 13 (at most 16)
  netlist-latency-fault: the check failed on both edited logs, as it must
  four-state run: exit 0, last line: BENCH PASS
  model issue_stage: pass, 167796 states, 10977972 rules fired, 158 s
  model bank_pipeline: pass, 129841 states, 635396 rules fired, 16 s
  (the seven fault runs of the models each caught by their named property)

  hand-off checks passed: build/handoff_1300
  every hand-off fault case failed its check
  flat func SS: setup 15.7 ps, hold 28.4 ps; ... clock spread 13.9 ps; PASS
  flat func FF: setup 181.7 ps, hold 8.4 ps; ... clock spread 25.2 ps; PASS
  flat shift SS: setup 709.3 ps, hold 28.4 ps; ... clock spread 13.9 ps; PASS
  flat shift FF: setup 738.6 ps, hold 8.4 ps; ... clock spread 25.2 ps; PASS
  PASS wires:routed: 0 nets between units without a routed wire
  PASS slvt:map_slice: 4300 of 20274 cells SLVT, 21.2%, target 35% at most
  PASS slvt:map_engine: 1303 of 17150 cells SLVT, 7.6%, target 35% at most
  PASS slvt:assembled: 35703 of 179342 cells SLVT, 19.9%, target 35% at most
  PASS ir:summed: 1.85% (0.42% slice, 1.43% top), target 2.0% at most
  check_targets: all targets met
  scan shift: exit 0, last line: SCAN SHIFT PASS    (slice, 4 chains, 965 flops at most)
  scan shift: exit 0, last line: SCAN SHIFT PASS    (top, 20 chains)
  PASS fa_latency_cycles 13 (at most 16)            (routed netlist, 769 ps)
  PASS sr_latency_cycles 15 (at most 19)
  PASS shared_sum_latency_cycles 13 (at most 16)
  netlist-latency-fault: the check failed on both edited logs, as it must
  PASS ... +test=workload ... +test=deferral_chain  (all 12 bench runs at 769 ps)
  four-state run: exit 0, last line: BENCH PASS

Every fault case failed its check as it must: the hand-off's cut Liberty
and GDS without the slice, flat timing without one slice's parasitics and
with a partial-sum budget of 0 ps, the station wires without one down lane,
the SLVT share with every slice cell swapped to SLVT and the summed IR drop
with the slice at its limit, and the latency check on two edited logs.

What was not run
----------------

- The 1.0 top's configuration as a whole: its GDS, DEF and netlists equal
  those of run release_v1, which signed it off.
- The issue-stage model for the grade, whose sources are release 1.1's; the
  model ran once, on those sources.
