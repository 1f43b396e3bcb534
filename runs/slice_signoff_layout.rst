Slice layout sign-off after port buffers and clean routing
==========================================================

We ran the timing and layout groups of sign-off on the routed slice of the
clean routing record (``6_final.def`` and ``6_final.gds``, 0 router
violations), with the project's own design file ``designs/map_slice.json``:

::

  signoff run signoff/map_slice.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
    --out build/signoff_slice_layout -j 4

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 9 s
  PASS  grid         7 of 7 items passed, 16 s
  PASS  routing      6 of 6 items passed, 89 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       7 of 7 items passed, 89 s
  PASS  electrical   13 of 13 items passed, 132 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 132 s
          note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 209 s
  SIGNOFF PARTIAL map_slice (not signed off): 7 passed; not applicable: antenna; ...

No item failed. ``electrical:port_buffers``, which failed on 30 inputs in the
timing sign-off record, passes with the port buffers in.

.. list-table::
   :header-rows: 1

   * - figure
     - timing sign-off record
     - this run
   * - setup slack, func, SS
     - +29.5 ps
     - +21.4 ps
   * - hold slack, func, FF
     - +13.2 ps
     - +13.1 ps
   * - hold slack, func, SS
     - +22.5 ps
     - +31.2 ps
   * - clock latency at SS
     - 240 ps
     - 228 ps
   * - clock skew, port skew
     - 18.9 ps, 7.8 ps
     - 17.7 ps, 4.9 ps
   * - clock slew
     - 31.9 ps
     - 30.4 ps
   * - router violations (sign-off's own check)
     - not run
     - 0
   * - signal wire length
     -
     - 195,042 um
   * - utilization of the core
     -
     - 60.3%

The flow's last figures were +19.4 ps setup and +13.3 ps hold, within 2 ps
of sign-off. Paths through the SRAMs are estimates, because the SRAM has a
typical view only.

Not run
-------

- The other groups, among them function, equivalence, power, static IR drop,
  DRC and LVS. Static IR drop matters here because the grid's rail to strap
  stacks were thinned in this layout.
- Global routing of this layout still has 7 gcell edges one track over the
  reserve (see the clean routing record). Sign-off does not judge it, and
  detailed routing closed them.
