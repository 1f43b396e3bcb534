Integration notes
=================

``map_engine`` is delivered as one hard block of 290.952 x 320.220 um with every
port on its north edge, facing the core fabric. It runs on one clock and one
reset, and its behaviour at the ports is specified in the Interface document.
These notes say what chip integration receives and what it must provide.

Hand-off
--------

``make handoff`` writes the views of the slice and of the top, taken from the
routed build, into ``build/handoff/``, with one folder for each level and a
``SHA256SUMS`` file that covers both. It then checks them as described in
Checking the views below. The top's GDS already holds the eight slices, so a
chip that places the engine as one block needs only ``map_engine/``. The
slice's views serve flat timing of the two netlists and anyone who has to look
inside a slice.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file in ``build/handoff/``
     - contents
   * - GDS
     - ``map_slice/map_slice.gds``, ``map_engine/map_engine.gds``
     - the routed layout of each level with the kit's cell layouts. In the
       top's GDS the slice cell is placed eight times, the west column flipped
       about the vertical axis (MY) and the east column in R0.
   * - LEF abstract
     - ``map_slice/map_slice.lef``, ``map_engine/map_engine.lef``
     - the slice in R0, 135.27 x 68.58 um, signal pins on M4 at the west
       edge, supply pins on its M5 straps, and M1 to M5 obstructed over the
       whole outline. The top, 290.952 x 320.220 um, signal pins on M5 at the
       north edge, supply pins on its M9 straps, and M1 to M9 obstructed over
       the outline except one pitch around every pin.
   * - Liberty, SS, TT and FF
     - ``map_slice/map_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``, and
       the same three for ``map_engine``
     - the timing model of the routed level at one corner per file: SS at
       0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. Each
       library is named for its corner (``map_engine_slow`` and so on) and
       was written in a session that loaded that corner's cells alone.
   * - netlist
     - ``map_slice/map_slice.v``, ``map_engine/map_engine.v``
     - the routed netlist of each level, scan included. The top instantiates
       ``map_slice`` eight times.
   * - SPEF
     - ``map_slice/map_slice.spef``, ``map_engine/map_engine.spef``
     - the parasitics of each level's own nets. For flat timing the slice's
       SPEF is read under each of the eight slice instances.
   * - SDC
     - ``map_*_func.sdc``, ``map_*_shift.sdc``, ``map_*_view.sdc``
     - the constraints of each level for functional and shift mode, and the
       copy of the functional file from which the Liberty views were written.
       That copy leaves out ``set_driving_cell`` and ``set_case_analysis``,
       so the views carry both modes and no driver of their own.

The views have these limits:

- The Liberty views hold the paths that cross the boundary of their level and
  nothing inside it. The engine's own sign-off covers the inner paths. For an
  exact check of the boundary, time the routed netlists flat with both levels'
  SPEF, as we do for the engine itself.
- The kit's SRAM (``fakeregfile_128x64``) has one Liberty view, at the typical
  corner, and it serves every corner. Timing through an SRAM at SS or FF is
  therefore an estimate, in the views and in sign-off alike.
- The kit has no layout for the SRAM, so its cell is empty in both GDS files.
- ASAP7 has one set of RC extraction rules, so the one SPEF of each level
  serves every corner.
- Sign-off's DRC covers the windows that the command draws, 36 of the
  slice's 98 and 198 of the top's 990 in run release_v1, not the whole die.
  The rest of each die was not checked.
- ASAP7 has no LVS device deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.

The per-level targets ``make handoff-slice`` and ``make handoff-top`` still
collect each level's views into ``handoff/`` in that level's build folder.

Checking the views
------------------

``make handoff`` runs ``make check-handoff`` on the folder that it wrote, and
``make check-handoff`` can be run again on its own. Every check runs even after
one fails, prints its PASS, FAIL, WAIVED and NOTE lines, and keeps its log in
``build/handoff_checks/logs/``. The target fails if any check failed or could
not read its file. The checks run in OpenROAD, OpenSTA and Python (KLayout's
module) on the files in the folder, and the die of each level is read from
its routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - rule
     - script
   * - ``sums``
     - every file matches ``SHA256SUMS``
     - make
   * - ``lef:size``
     - the LEF's size equals the routed die
     - ``tests/check_views.tcl``
   * - ``pins:layer``, ``pins:edge``
     - every signal pin of the slice on M4 at the west edge, every signal pin
       of the top on M5
     - ``tests/check_views.tcl``
   * - ``ports:lef``, ``ports:lib``
     - the LEF and each Liberty view have exactly the netlist's port bits, with
       the netlist's directions
     - ``tests/check_views.tcl``
   * - ``lib:arcs``
     - in each Liberty view, every input has setup and hold arcs from ``clk``
       and every output a clock-to-output arc from ``clk``
     - ``tests/check_views.tcl``
   * - ``lib:corner``
     - with a 20 ps input slew and a 4 fF load, every slice output arrives
       later at SS than at TT, and later at TT than at FF
     - ``tests/check_views.tcl``
   * - ``gds:merge``, ``gds:instances``, ``gds:empty``
     - the slice cell in the top's GDS has the slice GDS's extent, shapes by
       layer and placed cells, it is placed once for each ``map_slice``
       instance of the top's netlist, and no cell is empty except the SRAM's
     - ``tests/check_views.py``
   * - the top's own view checks
     - every top signal pin on the north edge and clear of obstructions,
       obstructions within the outline and closing 95 to 100% of each metal
       layer, and the arcs and corner order of the top's Liberty views
     - ``flow/top_views.tcl``

Two ports lack an arc that the rule asks for, and the check prints each as a
waiver. ``clk`` is the clock and has period and pulse-width checks instead of
setup and hold. The top's ``rst_n`` has a setup arc but no hold arc, because it
is asynchronous, enters the three-register synchronizer, and its hold is a
false path in the top's constraints.

``make handoff-fault`` shows that the checks refuse a bad view. Each case in
``tests/cases/`` breaks one file in a copy of the folder whose other files link
to the good ones, and the check must fail on the item named.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - case
     - fault
     - must fail
   * - ``slice_pin_north.sed``
     - ``op0_valid`` of the slice's LEF moved to the north edge
     - ``pins:edge``
   * - ``slice_turn_port.sed``
     - ``res0_valid`` of the slice's LEF made an input
     - ``ports:lef:direction``
   * - ``slice_drop_port.sed``
     - ``op0_valid`` removed from the slice's FF view
     - ``ports:lib:fast:missing``
   * - ``slice_slow_as_fast.sed``
     - the slice's SS view given as its FF view
     - ``lib:corner:fast``
   * - ``slice_no_setup.sed``
     - the setup arc of ``op1_valid`` in the slice's SS view made
       non-sequential
     - ``lib:arcs:slow``
   * - ``top_pin_m4.sed``
     - ``clk`` of the top's LEF put on M4
     - ``pins:layer``
   * - ``top_wide.sed``
     - the top's LEF widened to 300 um
     - ``lef:size``
   * - ``top_drop_pin.sed``
     - ``rsp1_valid`` removed from the top's LEF
     - ``ports:lef:missing``
   * - ``top_lib_cut.sed``
     - the top's TT view cut short
     - ``lib:read``
   * - ``top_gds_no_slice.py``
     - the slice cell emptied in the top's GDS
     - ``gds:merge``
   * - ``top_gds_seven_slices.py``
     - one slice placement removed from the top's GDS
     - ``gds:instances``

No case yet breaks a view for ``pins:shape``, ``gds:empty`` or the ``extra``
halves of ``ports:lef`` and ``ports:lib``, so these items have not been seen to
fail.

To collect and check the views of another routed build, point
``TOP_SLICE_DIR``, ``TOP_VIEW_PRODUCTS`` and ``TOP_VIEW_OUT`` at it, set
``HANDOFF`` to a new folder, and set ``HANDOFF_VIEW_STEPS`` to the view targets
that should run first. Left empty, the views are taken as they are.

Boundary timing
---------------

The slice views carry each slice port's own timing, but the boundary between
the levels is judged by flat timing of both routed netlists. ``make
flat-timing`` reads the top's netlist and SPEF, the slice's netlist, and the
slice's SPEF under each of the eight instances, and runs one session for each
mode (``func``, ``shift``) and corner (SS, FF) with that corner's cells
alone. Each session checks setup and hold across the boundary, the clock
spread between each pair's station and slices (30 ps at most), every slice
port group against its budget, and the trunks of each spine segment. Its
reports go to ``build/own_checks/flat_timing/``, with the tables of the
budgets and station plan notes. ``CHECK_BUILD`` points it at another build
folder that holds ``map_slice/`` and ``map_engine/``.

- The Slice port budgets note gives each port group's budget beside what the
  routed top takes outside the slice, and the margin left.
- The Station plan note gives each spine segment's trunks, their routed wire
  by layer (``make station-wires`` reads it from the routed top), and their
  slack at both corners.

A chip that changes the top, or places the slice elsewhere, must keep every
slice port inside its budget and run flat timing again, since the views
cannot show the clock spread or the budgets' early bounds.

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

Every signal pin is on M5. The exact positions are set by the top's floorplan
script, and the top's LEF is the reference.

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
