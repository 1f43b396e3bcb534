Verification runs of release 1.1
================================

These runs tested the patched bench, reference model and issue-stage model
of release 1.1 before the ECO's layout existed, each in a build folder of
its own, with the patches applied by ``make eco-sources``. Each section is
named after its run.

tb_eco
------

The patched bench on the patched RTL, built as ``make bench`` builds it
(with the SRAM read-enable check), every run at 0.833 ns: 12 of 12 pass, in
2.65 s together.

.. code-block:: text

  FIGURE ops_per_cycle 1.9943
  FIGURE fa_latency_cycles 13
  FIGURE sr_latency_cycles 15
  FIGURE shared_sum_latency_cycles 13

In ``+test=errors_config``, 18 SUM_LOOKUPs changed type between acceptance
and issue. The simulator's own four-state run was not part of this run.

tb_eco_on_v10, tb_eco_v10, tb_v10_committed
-------------------------------------------

- tb_eco_on_v10, the patched bench on the 1.0 RTL: 11 of 12 runs fail, and
  ``deferral_chain``, which sends no SUM_LOOKUP, passes. The first mismatch
  is the status 3 check: ``port 0: reserved status 3 returned at edge 239
  with tag 45``.
- tb_eco_v10, the 1.0 bench on the 1.1 RTL: ``errors_config`` fails
  (``answered at edge 239, 13 edges after acceptance (under 15)``, ``expected
  NOT_PERCPU, got OK``) and ``mixed`` fails on the slot rule (``port 0
  issued tags 138 and 140 in one cycle 320``).
- tb_v10_committed, the 1.0 bench on the 1.0 RTL: 12 of 12 pass.

Throughput of the workload run: 1.9943 on 1.1 and on 1.0 with the patched
traffic (where the 1.0 run fails on status 3), and 1.9952 on both with the
1.0 traffic. The goal is 1.984.

signoff_eco_function
--------------------

``signoff run signoff/map_engine_eco.toml --only design,bench,coverage,mutants``:

.. code-block:: text

  PASS  design    14 of 14
  PASS  coverage  lines 100% (530 of 530), branches 100% (158 of 158)
  PASS  bench     15 of 15
  PASS  mutants   all 28 of 30 caught; control 20 of 20
  SIGNOFF PARTIAL

The survivors are 16 and 18, the same as in release 1.0. Nothing is
uncovered, so no coverage is excluded for status 3.

eco_faults, signoff_fault_check
-------------------------------

eco_faults applied each ``tests/cases/eco_*.patch`` to a fresh copy and ran
sign-off's build of the bench. Each failed at least one run:

.. list-table::
   :header-rows: 1

   * - patch
     - runs failing
     - first failure
   * - eco_kind_dropped
     - 11
     - workload, assertion ``sum_together``
   * - eco_kind_inverted
     - 11
     - workload, assertion ``lane_once``
   * - eco_not_percpu
     - 11
     - workload, reserved status 3 returned
   * - eco_all_slices
     - 11
     - workload, assertion ``lane_once``
   * - eco_second_bank
     - 1
     - sweep, answered one cycle late (latency 14, expected 13)
   * - eco_sum_any_map
     - 11
     - workload, assertion ``sum_together``
   * - eco_kind_stage2
     - 11
     - workload, assertion ``lane_once``
   * - eco_range_skipped
     - 3
     - latency, expected RANGE, got OK

With the RTL's assertions left out, the bench's port checks still caught all
eight. signoff_fault_check ran the eight as ``[[fault]]`` entries of a
scratch copy of the ECO configuration: faults 8 of 8.

model_eco
---------

The patched issue-stage model, run as ``make model`` runs it:

.. code-block:: text

  issue_stage          pass, 167,796 states, 10,977,972 rules fired, 135 s
  OLD_CONFIG_RULE=1    request starves at the issue stage, 166,347 states, 108 s
  BUBBLE_FLIPS=1       request starves at the issue stage, 130,992 states, 71 s
  FAULT=1              two responses in one cycle of a port, 28,732 states, 4 s
  FAULT=2              operation issued with a stale descriptor, 12,363 states, 1 s
  FAULT=3              two responses in one cycle of a port, 52,326 states, 6 s

A first version, in which a SUM_LOOKUP that enters as shared could take any
bank, passed with 227,220 states in 244 to 284 s, too close to the limit of
300 s, so such a request now takes bank 0. The fault runs stop at the first
error that a thread finds, so their state counts vary from run to run.
