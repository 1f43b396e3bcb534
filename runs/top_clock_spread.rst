Clock spread between stations and slices
========================================

The plan holds the clock arrival at the pair stations' registers and at the
slices' port registers within 30 ps of each other at every corner. Flat
timing of the release build (run flat_timing_first) read 31.9 ps at SS and
28.1 ps at FF. The flow puts one delay buffer ahead of each slice clock pin,
and that buffer had been sized against the flow's own estimate, which takes
a slice's registers at the middle of its view's clock tree table.

Cause
-----

Three parts make up the spread, and the flat reports show each of them:

- The slices' port registers against the slice clock pin. With the release
  slice they arrived 13 to 23 ps after the middle of the view's table at SS,
  and spread over 9.4 ps in one slice. With the slice of this run
  (``build/map_engine/slice_snapshot``, taken from the slice's current
  products) the midway latency from the pin to the port registers is 236 ps
  at SS and 145 ps at FF. The view's table gives 238 and 148 ps at the same
  slew, and the port registers of one slice now lie within 4.7 ps.
- The delay buffer itself. With the LVT ``BUFx2`` on the new slice, the
  slices arrive up to 9 ps after the latest register of station 0 at FF,
  while at SS they sit inside the station's range. Cell delay scales more
  from FF to SS than the slice's wire-heavy tree does, so one buffer cannot
  centre both corners. The west slices arrive about 4 ps after the east ones
  at both corners.
- The stations' own registers. In station 0 at FF the 77 registers behind
  one clock gate arrive at 227.1 to 229.6 ps, and the rest at 240.7 to
  247.0 ps, which sets a floor of about 20 ps under the spread of that pair.
  The other stations were not read register by register.

Fix
---

The delay buffer ahead of each slice clock pin is now the SLVT
``BUFx2_ASAP7_75t_SL``, sized against flat timing. We also tried to narrow
the stations' range with the tree builder's options (``-balance_levels``,
``-max_skew 10``, ``-may_skew 0``). Each gave the same tree to the ps, so
none of them is kept. The layout also carries the tap change of run
top_lvs_wells.

Results
-------

Flat timing (``make flat-timing`` with ``CHECK_BUILD=build/map_engine/flat_products``,
which links the top's products with the slice snapshot), all four sessions
pass:

.. code-block:: text

  flat func SS: setup 9.8 ps, hold 32.0 ps; into slices setup 41.8, hold 125.9; out of slices setup 9.8, hold 125.9; clock spread 24.4 ps; PASS
  flat func FF: setup 211.0 ps, hold 5.4 ps; into slices setup 237.6, hold 44.0; out of slices setup 211.0, hold 51.4; clock spread 26.9 ps; PASS
  flat shift SS: setup 768.7 ps, hold 32.0 ps; into slices setup 5538.8, hold 125.9; out of slices setup 5581.8, hold 125.9; clock spread 24.4 ps; PASS
  flat shift FF: setup 800.5 ps, hold 5.4 ps; into slices setup 5734.6, hold 44.0; out of slices setup 5753.0, hold 51.4; clock spread 26.9 ps; PASS

.. code-block:: text

  SS, midway
  pair  station           slice west        slice east        port registers  spread
  0     394.2 to 418.6    407.5 to 412.1    400.7 to 405.4    354 + 354       24.4
  1     408.0 to 420.3    402.6 to 407.3    396.3 to 400.9    354 + 354       24.0
  2     399.7 to 415.5    398.7 to 403.4    392.0 to 396.7    354 + 354       23.4
  3     403.7 to 417.0    403.4 to 408.1    397.3 to 402.0    354 + 354       19.6
  FF, midway
  0     227.1 to 247.0    248.9 to 254.0    245.4 to 250.5    354 + 354       26.9
  1     236.2 to 248.3    242.6 to 247.7    239.3 to 244.4    354 + 354       12.0
  2     232.7 to 247.3    243.9 to 249.0    240.4 to 245.6    354 + 354       16.3
  3     236.2 to 247.2    248.4 to 253.6    245.3 to 250.4    354 + 354       17.4

.. list-table::
   :header-rows: 1

   * - figure
     - release build, LVT buffer
     - new slice, LVT buffer
     - new slice, SLVT buffer
   * - flat clock spread SS (ps)
     - 31.9
     - 21.1
     - 24.4
   * - flat clock spread FF (ps)
     - 28.1
     - 27.3
     - 26.9
   * - flat setup SS (ps)
     - 7.7
     - 14.9
     - 9.8
   * - flat hold FF (ps)
     - 8.9
     - 6.2
     - 5.4
   * - top setup SS, flow's extracted (ps)
     - 16.9
     - 14.4
     - 9.5
   * - top hold FF, flow's extracted (ps)
     - 8.9
     - 6.2
     - 5.4
   * - top sign-off setup / hold (ps)
     - 31.5 / 8.5
     - not run
     - 18.9 / 4.1
   * - flow's own spread estimate SS / FF (ps)
     - 17.1 / 20.7
     - 28.7 / 22.4
     - 34.1 / 21.7

The worst flat setup path is now the partial sum of ``u_slice_l1`` into the
pair adder of station 1 (9.8 ps at SS), and the worst flat hold is a scan
link inside station 3 (5.4 ps at FF). The top's own sign-off on this layout
(run signoff_top_round3, ``--only
lvs,slack,clocks,electrical,crossings,routing,grid,placement``) passed all
eight checks, with the slices by their views:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 182 s
  PASS  clocks       10 of 10 items passed, 317 s
  PASS  electrical   13 of 13 items passed, 177 s
  figures: ... setup_slack_ns=0.018917 hold_slack_ns=0.004071

Misses and weaknesses
---------------------

- Most of the gain over the release build came with the new slice, not with
  the buffer. The SLVT buffer lowers the worse corner by 0.4 ps only
  (27.3 to 26.9 ps at FF) and costs 3.3 ps at SS. The margin to 30 ps is
  3.1 ps at FF.
- The flow's own estimate (``6_final_clock.txt``) reads 34.1 ps at SS, where
  flat timing reads 24.4 ps. It compares late arrivals at the stations with
  the slices' pins plus the middle of the view's table, which is not what
  flat timing measures. The flow's figure is therefore not a guide, and flat
  timing must be run on every layout.
- The early clock gate branch of station 0 is left as the tree builder made it.
  It is the largest single part of the spread, and the builder's options
  did not move it.
- Top-only hold fell from 8.5 to 4.1 ps in sign-off. It passes, but it is
  under the flow's hold margin of 5 ps, so sign-off's extraction reads
  about 1 ps less than the flow's here too.
- drc, ir, power and the remaining checks were not run on this layout.
- The slice snapshot is the slice build of this run, not the one that the
  release used, and the slice's own sign-off of it had not passed when we
  took it.
