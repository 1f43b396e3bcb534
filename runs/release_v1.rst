Release build of 8209a33
========================

Release 1.0 is commit 8209a33. A clean clone of it, with
``build/`` linked to an empty folder and the locked limits beside it, ran
``make signoff THREADS=4 SIGNOFF_JOBS=10``. The command exited 0 after 30
minutes 28 seconds of wall time, and its largest process peaked at 9.2 GB
of resident memory (``/usr/bin/time -v``). It rebuilt both levels from RTL
to GDS, ran sign-off on the slice and then on the top, and then every own
check.

Its layout is identical to that of the earlier clean build of b47a7b2, which
also passed ``make signoff`` (35 minutes 29 seconds, 8.7 GB). The two
commits differ only in the bench run ``deferral_chain``, which kills two of
the slice's mutant survivors (Verification notes).

Sign-off
--------

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``map_slice``
     - ``map_engine``
   * - setup slack, SS
     - 12.3 ps
     - 72.6 ps
   * - hold slack, FF
     - 10.3 ps
     - 9.6 ps
   * - die
     - 135.270 x 68.580 um, 9,276.8 um2
     - 290.952 x 320.220 um, 93,168.6 um2
   * - cells, synthesized / routed
     - 14,731 / 20,485
     - 12,634 / 18,832
   * - static IR drop, VDD / VSS
     - 0.40% / 0.38% (at most 0.5%)
     - 1.28% / 1.29% (at most 1.5%)
   * - power
     - 16.8 mW
     - 145.1 mW with the eight slices
   * - DRC windows
     - 36 of 98, 0 violations
     - 198 of 990, 0 violations
   * - mutant survivors
     - 18, 98, 102, 103
     - 16, 18

The slice's and the top's IR drops add to 1.68% on each rail, inside the 2%
of the whole engine.

``signoff run --release`` on the same build, with ``--out`` folders of its
own so that the top's levels check still reads the slice's run. Both
levels pass the release bars:

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

  hand-off checks passed: build/handoff
  every hand-off fault case failed its check
  flat func SS: setup 28.8 ps, hold 29.8 ps; into slices setup 83.0, hold 157.8; out of slices setup 104.1, hold 98.1; clock spread 17.8 ps; PASS
  flat func FF: setup 223.8 ps, hold 6.8 ps; into slices setup 266.1, hold 64.1; out of slices setup 223.8, hold 42.7; clock spread 24.8 ps; PASS
  flat shift SS: setup 773.4 ps, hold 29.8 ps; into slices setup 5580.0, hold 157.8; out of slices setup 5646.1, hold 98.1; clock spread 17.8 ps; PASS
  flat shift FF: setup 802.3 ps, hold 6.8 ps; into slices setup 5763.1, hold 64.1; out of slices setup 5765.8, hold 42.7; clock spread 24.8 ps; PASS
  0 of 4 sessions failed
  FAIL parasitics:annotated: 21179 loaded drivers without parasitics (u_slice_r3 21052 top 127), 127 in part, 526 open outputs left out   (fault case, must fail)
  FAIL budget:psum: output late 0, early -10 ps; taken west late 481.9, ...                                                                (fault case, must fail)
  PASS wires:routed: 0 nets between units without a routed wire
  FAIL wires:routed: 1 nets between units without a routed wire: {_01753_ (down)}                                                          (fault case, must fail)
  check_targets: all targets met
  FAIL slvt:map_slice: 13651 of 20485 cells SLVT, 66.6%, target 35% at most                                                                (fault case, must fail)
  scan shift: exit 0, last line: SCAN SHIFT PASS     (slice, 4 chains, 965 flops at most)
  scan shift: exit 0, last line: SCAN SHIFT PASS     (top, 20 chains, 1,930 flops at most)
  PASS fa_latency_cycles 13 (at most 16)             (routed netlist)
  PASS sr_latency_cycles 15 (at most 19)
  PASS   0.05 s  +test=deferral_chain +seed=12       (and the other 11 bench runs, with the read-enable check)
  four-state run: exit 0, last line: BENCH PASS

The worst flat hold, 6.8 ps at FF, is at the engine output
``rsp0_data[68]``, against the clock of the register that the engine's port
budgets count from. Between registers the worst flat hold is 10.3 ps, inside
``u_slice_r3``.

Hold at FF
----------

The five worst hold paths of each level in its own sign-off, functional mode
at FF. The skew is the capture clock's arrival less the launch clock's at
their clock pins as the report gives them, late against early, and then less
the reconvergence pessimism that the report credits back.

.. code-block:: text

  level       slack    skew     less CRPR   path
  map_engine   9.6 ps  +35.4 ps  +2.9 ps    u_sum_tree.half_value[64] -> u_sum_tree.half_value[83]
  map_engine  10.3 ps  +36.5 ps  +15.6 ps   g_pair[3].u_station.pair_sum_value[12] -> g_pair[3].u_station.g_lane[1].value_q[8]
  map_engine  10.5 ps  +35.9 ps  +9.6 ps    g_pair[2].u_station.g_lane[0].operand_q[12] -> g_pair[2].u_station.g_lane[0].value_q[50]
  map_engine  10.7 ps  +35.6 ps  +9.3 ps    g_pair[2].u_station.g_lane[0].operand_q[31] -> g_pair[2].u_station.g_lane[0].value_q[51]
  map_engine  11.0 ps  +31.6 ps  +10.6 ps   g_pair[0].u_station.g_lane[1].value_q[20] -> g_pair[0].u_station.g_lane[1].operand_q[49]
  map_slice   10.3 ps  +23.7 ps  +13.5 ps   g_bank[3].u_bank.data_zero_old -> u_steer.hold_row[0]
  map_slice   10.7 ps  +27.0 ps  +16.8 ps   g_bank[5].u_bank.result_value[46] -> g_bank[5].u_bank.sum_value[45]
  map_slice   10.8 ps  +27.6 ps  +17.4 ps   g_bank[5].u_bank.result_value[42] -> g_bank[5].u_bank.sum_value[42]
  map_slice   11.1 ps  +25.9 ps  +15.7 ps   g_bank[5].u_bank.result_value[32] -> g_bank[5].u_bank.sum_value[33]
  map_slice   11.4 ps  +27.0 ps  +16.8 ps   g_bank[5].u_bank.result_value[45] -> g_bank[5].u_bank.sum_value[47]

All ten are scan links (``SI`` pins) between neighbouring registers behind
different clock gates or leaf buffers. The margin sits in the few picoseconds of
real skew between branches of the tree, and in the hold buffers that repair
added to 5 ps (top) and 15 ps (slice) in the flow's own timing.

What was not run
----------------

Sign-off's DRC ran on its drawn windows only, and ASAP7 has no LVS device
deck. The SRAMs have a typical view alone, which every corner uses.
