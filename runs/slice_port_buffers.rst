Slice port buffers
==================

Sign-off of the first routed slice failed one electrical item, because the
flow put no buffer on the ports:

::

  FAIL  electrical   12 of 13 items passed, 101 s
        fail port_buffers: 30 ports meet logic with no buffer or pad between: op0_bank[0], op0_bank[1], op0_bank[2], op0_defer, op0_kind[0] and 25 more

Fix
---

Global placement now starts with a buffer on every port but ``clk``, which
the clock tree drives:

- ``buffer_ports -inputs -outputs`` buffers the lanes, the results, the
  partial sum and ``rst_n``. It chose BUFx3_ASAP7_75t_L.
- ``scan_en`` is held at 0 by case analysis in the functional SDC, so
  ``buffer_ports`` leaves it out. It gets the same buffer by ``insert_buffer``,
  and repair builds its tree behind that buffer.
- The scan ports have no connection until the chains are stitched after the
  first global placement. The stitch script now runs each chain in and out
  through a buffer of the same master.

Before the second global placement every port buffer is placed in the row
nearest its pin, east of the endcap, and held there (FIRM). It is released
for repair and legalization afterwards, and all port buffers carry
``dont_touch``. The placement step fails if a port other than ``clk`` has no
buffer of its own, and reports the farthest buffer from its pin.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ports with a buffer of their own
     - 0 of 361
     - 361 of 361
   * - farthest port buffer from its pin
     -
     - 1.84 um (``4_place_port_buffers.txt``)
   * - WNS at SS after detailed placement
     - +38.8 ps
     - +39.6 ps
   * - cell area after detailed placement
     - 5,033 um2
     - 5,058 um2
   * - ``electrical:port_buffers``
     - FAIL, 30 ports
     - see the layout sign-off record

The figures after the change come from the final run of the routing record
(slice route to zero violations), which also moved the SRAM row and changed
the power grid.

The port check of the placement step was seen to fail once: on a copy of
the global placement with the buffer of ``op0_valid`` taken out and its load
joined to the port, the detailed placement step stopped with

::

  Error: slice_place.tcl, 158 port buffers: op0_valid has 2 connections and no buffer of its own

That edit was made by hand in a scratch folder and is not kept as a test
case.

The equivalence check of the placed netlist with the port buffers passes
(``make equiv-slice``, scan_en held at 0), and so does the floorplan check.
