Slice timing sign-off on the routed layout
==========================================

We ran the sign-off groups slack, electrical and clocks on the routed slice
(``6_final.def``, ``6_final.gds``, 11 router violations open). The project has
no ``designs/map_slice.json`` yet, which the slice configuration names, so
``signoff run signoff/map_slice.toml`` stopped with "there is no file
designs/map_slice.json". The run below used a copy of the configuration in
``build/signoff_slice_cfg/`` whose only change is a design file written
there by hand (the slice RTL, ``clk`` at 0.833 ns, ``rst_n`` active low and
synchronous, no bench). Its figures stand until the run is repeated with the
project's own design file.

::

  PASS  slack        36 of 36 items passed, 101 s
        note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
  FAIL  electrical   12 of 13 items passed, 101 s
        fail port_buffers: 30 ports meet logic with no buffer or pad between: op0_bank[0], op0_bank[1], op0_bank[2], op0_defer, op0_kind[0] and 25 more
  PASS  clocks       10 of 10 items passed, 173 s

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after routing
     - sign-off
   * - setup slack, func, SS
     - +27.4 ps
     - +29.5 ps
   * - hold slack, func, FF
     - +13.5 ps (both corners)
     - +13.2 ps
   * - hold slack, func, SS
     -
     - +22.5 ps
   * - clock latency, SS
     -
     - 240 ps
   * - clock skew, port skew
     -
     - 18.9 ps, 7.8 ps
   * - clock slew
     -
     - 31.9 ps

The flow's last slack agrees with sign-off within 3 ps for setup and 0.3 ps
for hold. Paths through the SRAMs are estimates, because the SRAM has a
typical view only.

Failing item
------------

``electrical:port_buffers``: 30 inputs, from ``op0_bank``, ``op0_defer`` and
``op0_kind`` on, drive logic directly. The flow puts no buffer on its ports.
The fix is an input buffer on every port before global placement, which costs
little at these port budgets. It has not been made or run yet.

Not run
-------

Every other group (function, logic, layout, decks, project), and this run on
the project's own design file.
