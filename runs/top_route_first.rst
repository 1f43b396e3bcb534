First clock tree, route and GDS of the top
==========================================

These runs took the placed top through the clock tree, global and detailed
routing, fill and GDS (``make gds-top``), against the slice's routed views,
and then through the top-only timing sign-off (``make timing-top``: slack,
electrical and clocks). The slices enter only by their views, so every slack
here is top-only timing.

Cause
-----

The first runs failed for five reasons, one after the other.

- The first tree left the slices' port registers up to 50 ps ahead of the
  station registers at SS. The tree builder balances a slice clock pin
  against the shortest path of the slice's own tree (its view's
  min_clock_tree_path) and prices the clock wires lower than extraction.
- After the tree, the reset input missed its bound by 19 ps. Its input delay
  used the mean register arrival as reference pin, which adds about 480 ps of
  tree latency to the port, and ``-ignore_clock_latency`` on the bound does
  not take that off.

  .. code-block:: text

                           330.0  817.3 ^ input external delay
                            0.7  818.1 ^ u_reset.u_sync.chain[0]$_DFF_P_/D
                          833.0  833.0   max_delay
                                 -19.1   slack (VIOLATED)

- The router left 19 faults (cut spacing on V4, end-of-line keep-out and
  shorts on M5) where north-edge port pins met the ends of the top's M5
  straps at the die edge.
- Slew repair on global routes buffered 2,845 nets into and over the slices
  "for sharper edges", which no limit asks for. Its small buffers put 150 ps
  on a partial sum path and took setup at global route to -51 ps, past the
  flow's gate of -20 ps, so detailed routing did not start.
- The first sign-off found three ports with logic straight behind them
  (``req1_valid``, ``rst_n``, ``scan_out[3]``), which fails electrical
  port_buffers.
- With hold repaired to 0 ps outside the slices, sign-off read 1.7 ps on a
  scan input at FF where the flow read 2.6 ps.

Fix
---

- One small buffer (BUFx2) ahead of each slice clock pin, inserted after the
  tree. Two of them overshot: the slices then ran 35 ps behind the stations.
- The reset's input delay is set against the clock itself in both modes'
  constraints. It only gives the port an arrival for its bound.
- The core stops two rows short of the north edge, so the M5 straps end
  0.54 um below the port pins. Keep-outs in the pin placer did not serve,
  since a pin group must be contiguous.
- No slew repair on global routes. The extracted top shows no slew,
  capacitance or fanout violation without it.
- The scan output repeater nets are held to M6 and M7 at global route.
- ``buffer_ports`` after timing-driven placement, with the repairs told to
  keep the port buffers.
- Hold elsewhere is repaired to 5 ps.
- Hold into the slices is repaired to 30 ps beyond the constraints' 10 ps, by
  a clock uncertainty on the slices' clock pins in the flow alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS (ps)
     - routed WNS (ps)
     - routed hold (ps)
     - overflow
     - router faults
     - spread SS / FF (ps)
   * - one delay buffer, first tree
     - -19.1 (reset bound)
     -
     -
     - 0
     -
     - 61.6 / 32.6 at global route
   * - two delay buffers
     - 4.1
     - -12.0
     - 1.0
     - 0
     - 19
     -
   * - edge pins clear of the straps, slew repair on global routes
     - -51.0
     -
     -
     - 0
     -
     -
   * - no slew repair on global routes, two delay buffers
     - -12.3
     - -9.2
     - 10.1
     - 0
     - 0
     - 34.8 / 36.7
   * - one delay buffer
     - 11.5
     - 7.5
     - 7.7
     - 0
     - 0
     - 23.3 / 27.2
   * - port buffers, current RTL
     - 6.7
     - 6.0
     - 8.8
     - 0
     - 0
     - 26.2 / 29.8
   * - scan repeaters aimed at the lane
     - 15.6
     - 28.9
     - 2.6
     - 0
     - 0
     - 16.9 / 20.6
   * - hold repaired to 5 ps outside the slices
     - 14.2
     - 16.9
     - 8.9
     - 0
     - 0
     - 17.1 / 20.7

Routed figures are from the flow's own extraction with hold into the slices
at the 30 ps margin (``5_2_route_summary.txt``, ``6_final_clock.txt``). The
final top has 17,809 top cells (4,032 flops, 35 clock gates, 5,298 buffers,
7.1% SLVT), 2,737.5 um2 of cells in 15,454.5 um2 of rows (17.7%, 18.6% with
taps), no global route overflow and no router faults. The GDS merges the
slice's own GDS, and the SRAM cell stays empty, as the kit has no layout for
it. The floorplan check passes on the routed DEF as well, with no signal wire
above M7 and none below M6 inside a slice.

The worst setup paths of the routed top, from the flow's extraction:

.. code-block:: text

   u_slice_l3/scan_in[1] (map_slice)                                    1086.72 1069.82  16.90 (MET)
   scan_out[13] (output)                                                 794.35  768.89  25.46 (MET)
   g_pair[1].u_station.pair_sum_value[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1140.68 1105.73  34.95 (MET)
   u_slice_l3/scan_in[2] (map_slice)                                    1060.97 1025.44  35.53 (MET)

The top-only sign-off (``make timing-top``) on the run with the port buffers
gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 226 s
   figures: period_ns=0.833 setup_slack_ns=0.026128 hold_slack_ns=0.008363

and on the final layout (build/signoff_top_timing):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 109 s
           note: timed by the project's Liberty views as given, not flat: map_slice
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  clocks       10 of 10 items passed, 223 s
   figures: period_ns=0.833 setup_slack_ns=0.031507 hold_slack_ns=0.008483

Setup at SS is 31.5 ps and hold at FF 8.5 ps in the functional mode, setup in
the shift mode 777.1 ps. The clock has 382 ps of latency at SS, 30.8 ps of
skew, 11.3 ps of port skew and 31.6 ps of slew.

Not checked
-----------

- Flat timing with the slices' parasitics. Hold into the slices rests on
  their views and the 30 ps margin.
- The clock spread between stations and slices moved between 17 and 35 ps at
  SS over these runs. It is read again from each run's report, and no check
  fails the flow on it.
- DRC, LVS, antennas, the power grid and IR drop of the top were not run.
  The levels and views checks need the slice's own signed-off run.
- The slice's GDS came from its routed run, which still had router faults at
  SRAM pins when it was merged.
