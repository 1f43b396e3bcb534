Integration notes
=================

``map_engine`` is delivered as one hard block of 290.952 x 320.220 um with every
port on its north edge, facing the core fabric. It runs on one clock and one
reset, and its behaviour at the ports is specified in the Interface document.
These notes say what chip integration receives and what it must provide.

The slice's views are built by ``make handoff-slice`` into
``build/map_slice/handoff/`` (GDS, LEF, Liberty for SS, TT and FF, netlist,
SPEF and the SDC of each mode, with checksums). The top's views are collected by
``make handoff-top`` into ``build/map_engine/handoff/`` in the same way, with
the slices merged into its GDS.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - view
     - contents
     - status
   * - GDS
     - the merged layout of the top with the eight slices
     - built, ``build/map_engine/6_final.gds``
   * - LEF
     - abstract of the top, pins on the north edge, obstructions over the
       whole outline on M1 to M9 except at the pins
     - built by ``make handoff-top``, ``build/map_engine/handoff/``
   * - Liberty, SS, TT and FF
     - timing model of the routed top, one file per corner, each written in a
       session with that corner alone
     - built by ``make handoff-top``, ``build/map_engine/handoff/``
   * - netlist
     - the routed top and the slice module, with scan
     - built, ``6_final.v`` of each level
   * - SPEF
     - parasitics of the top and of the slice, the slice's to be read under
       each slice instance (ASAP7 has one set of RC rules for every corner)
     - built, ``6_final.spef`` of each level
   * - SDC, ``func`` and ``shift``
     - the engine's constraints, one file per mode
     - ``constraints/map_engine_func.sdc`` and ``_shift.sdc``

The Liberty view is for timing the fabric's side of the ports. It leaves out
the paths inside the engine, which the engine's own sign-off covers. For an
exact check of the boundary, time the routed netlists flat with both levels'
SPEF, as we do for the engine itself.

Pins
----

All ports sit on the north edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - place on the north edge
   * - port 0
     - ``req0_valid``, ``req0_ready``, ``req0_data[95:0]``, ``rsp0_valid``,
       ``rsp0_data[79:0]``
     - west half
   * - port 1
     - ``req1_valid``, ``req1_ready``, ``req1_data[95:0]``, ``rsp1_valid``,
       ``rsp1_data[79:0]``
     - east half
   * - clock and reset
     - ``clk``, ``rst_n``
     - center, above the spine
   * - scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - center, beside ``clk``

The pins' exact positions and layers are set by the top's floorplan script;
the top's LEF is the reference.

Clock and reset
---------------

- ``clk`` is the only clock: 0.833 ns in functional mode (``scan_en`` = 0)
  and 10 ns in shift mode (``scan_en`` = 1). The engine has no other clock
  and no generated clock.
- The fabric's side of the request ports (``reqN_valid``, ``reqN_data`` and
  ``reqN_ready``) may take 330 ps of the period, and that of the response
  ports 375 ps. In shift mode every port may take 4 ns.
- The engine's clock tree starts at ``clk``. Its insertion delay will be in
  the Liberty view, and the chip's tree must balance against it.
- ``rst_n`` is asynchronous and active low, and is synchronized inside the
  engine. Its minimum length and the edge at which ``reqN_ready`` rises after
  release are in the Interface document, section Reset.

Ports without ready
-------------------

The response ports have no ready. The fabric must take a response in every
cycle in which ``rspN_valid`` is high, and cannot hold the engine back. Up to
two responses can appear in one cycle, one on each port.

Scan chains
-----------

The engine has twenty chains, shifted by ``clk`` with ``scan_en`` high. Every
scan register is an SDFH, whose only output is inverted, and repair may put
inverters on a chain. A chain therefore inverts when its register count plus
the inverters on its path is odd. ``tests/scan_chains.py`` traces every chain
of the built netlists and prints its length and polarity: chains 0 to 15 hold
1,928 to 1,930 registers and 16 to 19 hold 1,008 each (run
scan_shift_first).

.. list-table::
   :header-rows: 1

   * - chain
     - path from ``scan_in`` to ``scan_out``
   * - 4p + k (p = 0 to 3, k = 0 to 3)
     - ``u_slice_lp`` chain k, then ``u_slice_rp`` chain k
   * - 16 to 19
     - the top's own registers, pair stations included

The chains are stitched in layout, after the first global placement, and
within each slice and within the top the order of registers follows
placement.

Power
-----

The engine's grid ends in an M8 and M9 mesh, to be fed from flip-chip bump
sites 50 um apart for each rail. The specification allows 2% of static IR
drop per rail inside the engine, shared as 0.5% in the slices and 1.5% at the
top, measured from the bump sites. Drop outside the engine is the chip's own.
Each SRAM is counted at 1.2 mW beyond its Liberty power. The sign-off
figures of each level are in ``runs/signoff.csv`` and the run records.
