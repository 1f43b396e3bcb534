Release 1.1 ECO in the working build
====================================

The working build held a copy of run release_v1's build of release 1.0. On
it make ran the steps of release 1.1: ``eco-check-base`` (all nine
checksums equal), ``eco-edit``, ``eco-gds``, then sign-off on the ECO's
configuration and the own checks, as ``make signoff`` runs them, with the
sources of f7502fc.

Derivation
----------

The first edit, a copy of the whole new cone of each changed register input,
took 375 gates and removed 179. Reusing the routed nets whose function each
patch needs, and patching at the register inputs with a select over 1.0's
own next state, brought it to 104 gates. The ECO stage then routed clean,
but the flow's own report missed setup by 68.8 ps at ``op_banks`` of port 1,
behind the decode of ``op_bank``'s next state (an INVx1, an AND3x1 and an
AO22x1 in RVT, 137 ps). With SLVT patch gates it was 3.2 ps short. Folding
the decode into one AO32 gate, ``(old & !shared) | (op_bank == b)``, gave
the final 88 gates and 30 removed, and the report's worst slack came back to
release 1.0's 5.8 ps, which lies on a pair-sum path.

.. list-table::
   :header-rows: 1

   * - edit
     - new gates
     - removed
     - worst setup, flow's report at SS
   * - cone copies
     - 375
     - 179
     - not laid out
   * - patches, RVT gates
     - 104
     - 30
     - -68.8 ps
   * - patches, SLVT gates
     - 104
     - 30
     - -3.2 ps
   * - patches, decode folded into AO32
     - 88
     - 30
     - +5.8 ps

Sign-off
--------

.. code-block:: text

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        9 of 9 items passed
  PASS  faults       8 of 8 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: cells_added=88 cells_removed=30 cells_resized=0 cells_moved=0 nets_rerouted=278
  figures: setup_slack_ns=0.02857 hold_slack_ns=0.008961 power_mw=145.18
  SIGNOFF PASS map_engine_eco: 31 passed; not applicable: antenna, rebuilt, record

The first full run failed only ``record``, for want of the ECO's rows in
``runs/signoff.csv``. The run with ``--record`` wrote them. The top's worst
setup path is now ``g_port[0].u_index.op_slices[7]``, through the ECO's
gates, at 29.5 ps in sign-off's report.

Own checks
----------

.. code-block:: text

  flat func SS: setup 6.6 ps, hold 29.8 ps; clock spread 17.8 ps; PASS
  flat func FF: setup 224.3 ps, hold 7.2 ps; clock spread 24.8 ps; PASS
  flat shift SS: setup 773.4 ps, hold 29.8 ps; PASS
  flat shift FF: setup 802.3 ps, hold 7.2 ps; PASS
  PASS fa_latency_cycles 13 (at most 16)
  PASS sr_latency_cycles 15 (at most 19)
  PASS shared_sum_latency_cycles 13 (at most 16)
  scan shift: exit 0, last line: SCAN SHIFT PASS
  model issue_stage: pass, 167796 states, 10977972 rules fired, 137 s

The hand-off and its fault cases, the flat timing fault cases, the latency
check's fault case, the station wires, the targets and all 12 bench runs
passed. The four-state run of the patched bench failed on f7502fc: its last
line was the simulator's count of one more warning like that of row 505,
a summary that it prints after BENCH PASS once a fourth foreach names a fixed outer
index with its loop variable. Commit 06c222f rewrote the new loop as a plain
for loop, and the run then ended on BENCH PASS.

Not run here: the slice's sign-off and scan shift (the slice is release
1.0's, run release_v1) and the fault cases of the station wires and the
targets.
