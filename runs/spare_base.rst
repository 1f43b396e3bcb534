Spare base
==========

The runs that built the spare base of release 1.3 at both levels, with
``make spare-slice`` and ``make spare-top`` at four threads. The base is the
grade's flow with the spare step after each level's floorplan
(``flow/spares.tcl``). Each run is named in ``runs.csv``.

spare_slice_a: band clusters at mid-band
----------------------------------------

Two earlier starts stopped at placement on faults of the spare step, which
were fixed before this run. The first placed spare flops over the supply
straps' via stacks to the M2 rails, and the placement check refused 8 of them
(blocked layers), so the step now counts those stacks as taken. The second
left every spare flop's clock pin open, since the step tied only pins of
signal type and CLK is of clock type, and the stage's check of the
constraints stopped on 23 unclocked flops and the 21 scan inputs behind them.

With 23 clusters, the north and south band clusters at mid-band, synthesis
gave the grade's netlist (14,544 cells) and global placement +36.3 ps. After
legalization the slice read -89.0 ps: a cone of bank 5's add that global
placement had left on the junction of two SRAMs was split between channels 2
and 3. Global route left 10 gcell edges at the reserve, 8 of them in the
halo column beside bank 2 at channel 2's south mouth, and the gate of 8
stopped the run.

::

  capacity:21 usage:22   (49.59, 9.12) - (50.16, 9.69)
  capacity:19 usage:20   (49.59, 10.83) - (50.16, 11.40)
  ...
  capacity:21 usage:22   (49.59, 17.10) - (50.16, 17.67)
  overflow markers 10, stop above 8

spare_slice_b: band clusters by the die's edge
----------------------------------------------

The band clusters moved to 5 um from the die's edge, which frees the rows
beside the SRAM row where the lanes from the channels turn into the bands.
Placement read +14.3 ps, and global route left 2 edges, both at channel 2's
north mouth as in the grade. The router ended with no violation at +11.1 ps
setup and +11.3 ps hold.

The spare report then failed reach for four kinds: the port buffers along
the west edge, near y = 20 and 49 um, were up to 20.71 um from a TIEHI
(20.41 um from a NAND2, 20.36 from a NOR2, 20.14 from an OAI22), between the
one west cluster at mid-height and the band clusters.

spare_slice_c: two west clusters
--------------------------------

The west band got a cluster at a quarter and at three quarters of the SRAM
row's height, 24 clusters and 384 cells in all.

.. list-table::
   :header-rows: 1

   * - run
     - placed setup
     - global route setup
     - edges
     - routed setup, hold (flow)
     - worst reach
   * - spare_slice_a
     - -89.0 ps
     - +12.2 ps
     - 10
     - not routed
     - not measured
   * - spare_slice_b
     - +14.3 ps
     - +1.6 ps
     - 2
     - +11.1, +11.3 ps
     - 20.71 um
   * - spare_slice_c
     - +21.5 ps
     - +8.3 ps
     - 2
     - +11.6, +9.6 ps
     - 19.84 um

Sign-off of spare_slice_c gave SIGNOFF PASS map_slice_1300_spare, 29
checks, first with ``--record`` and then as the top's levels check reads it:

::

  figures: setup_slack_ns=0.028025 hold_slack_ns=0.009699 power_mw=18.493
    cell_area_um2=3086.9 synth_cells=14544 bench_ops_per_cycle=1.9943
  drop/VDD 0.27 % (at most 0.5)

The worst setup path at sign-off is bank 6's SRAM read into
``sum_value[39]``, a path of the kind that set the grade's slice.

spare_top_a: plain clusters in the spine
----------------------------------------

The first top, on the slice of spare_slice_b, had 44 clusters: 12 plain ones
in the north band, 18 control clusters from x = 75 to 200 um and 14 plain
ones in the spine. It routed at +5.7 ps setup and +1.8 ps hold in the flow.
The spare report failed reach for all seven control kinds: 45 to 55 of the
1,324 control-unit cells were beyond 25 um, the issue unit's lane registers
and the response merges beside the stations in the spine (up to 225 um from
a control cluster) and 8 cells of index unit 0 at x = 68 to 73 um.

spare_top_b: control clusters in the spine
------------------------------------------

The spine clusters became control clusters and the control band starts at
x = 60 um: 46 clusters, 1,132 cells, 252 of them SLVT. On the slice of
spare_slice_c the top placed at +66.4 ps, global route had no overflow at
+34.9 ps, and the router ended with no violation at +15.9 ps setup and -1.7
ps hold in the flow, whose hold report mixes the corners' clock latencies as
the grade's did (-3.3 ps there). Every item of the spare report passed, the
worst reach 24.30 um for the plain kinds and 21.71 um for the control kinds.

The first sign-off of spare_top_b passed every check but ``levels``, which
read the slice's run before that was recorded, and ``record``:

::

  figures: setup_slack_ns=0.046526 hold_slack_ns=0.006437 power_mw=160.38
    synth_cells=12679 cell_area_um2=2968.7 bench_ops_per_cycle=1.9943

Flat timing of both routed levels passed in all four sessions: setup +26.8
ps at SS and hold +5.9 ps at FF, the clock spread between a pair's station
and its slices' port registers 29.9 ps at SS against the target of 30 (the
grade had 13.9 ps), and the west slices' scan inputs take 569.8 ps of their
570 ps budget in ``func`` at SS (548.5 in the grade); the base's trim
stage later brought that to 558.2 ps (run spare_top_e, ``runs/metal_dry.rst``). In pairs 0 and 1 the
stations' registers are clocked up to 24 ps after the slices' port
registers.
