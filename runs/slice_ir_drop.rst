Slice static IR drop
====================

The slice grid has M1 and M2 rails on every row boundary and VDD and VSS
straps on M5 at a 4.032 um pitch, which are the supply pins of the abstract.
A rail reaches its strap through a stack of V2, V3 and V4 cuts. The slice's
share of the specification's static drop is 0.5% per rail, and sign-off feeds
each net over its 33 M5 pin shapes, at the workload's power with 1.2 mW added
to each SRAM.

Sign-off of the routed slice (SRAM pin edge and lane band records) failed
this check on both rails:

::

  fail drop/VDD: 0.89071 % (at most 0.5), 6.23 mV at _25762_ (104.598, 65.07)
  fail drop/VSS: 0.81529 % (at most 0.5), 5.71 mV at clkbuf_6_25__f_clk (105.867, 65.34)

Cause
-----

The drop map (``ir/VDD.voltage.csv`` of that run) showed single rails at
5 to 6 mV across whole junctions, with their neighbours below 1 mV. The DEF
gave the reason. The lane band thinning had left each band rail a stack at
every other strap pair only, and none over a junction but on the outermost
rail. The VDD rail at y = 65.07 um had stacks at x = 25.76 and 58.02 um and
nothing between, so 32 um of rail (M1 and M2 in parallel, about 28 ohm/um)
fed the cells over junction 1. The same held for 24 um over junctions 2 and
3, and in the bottom band. The rail at y = 15.66 um, the last one below the
row, had no cut at all over the SRAMs, because pdngen treats it as inside the
SRAM halo.

Two smaller causes stood at about 2.4 mV. At the back of bank 0 the west band
rows end at the halo, and the strap pair at x = 9.44 and 9.64 um lies inside
it, so the last 3.5 um of each rail hung from one stack, with a BUFx12f clock
buffer at its end. The channel rows have the same kind of stub at both ends,
against the SRAM pin edges.

Fix
---

The M4 pad of a stack is what the lanes could not afford, so the fix brings
the current to fewer stacks without adding M4 in the congested places:

- An M3 strap, 0.09 um wide, runs under every M5 strap across each lane band
  and joins the V2 cut, which now stays on every band rail. M3 carries no
  lanes. Every rail is then fed at every strap pair.
- The band stacks (V3 and V4) stay on every fourth rail of a net, staggered
  from strap to strap. Over a junction they stay only beyond 8 um from the
  row and 2 um from the junction's ends, where global routing had overflowed.
- A band rail without a V2 cut under an M3 strap gets one.
- Rails that end at an SRAM back, and those beside its halo, are drawn on M2
  to the strap of their net in the halo and get a stack there (139 rails,
  all at bank 0).
- The halo rails in the channels keep the alternating stacks of before. With
  every stack there, global routing overflowed 22 gcell edges at the channel
  corners, and with junction stacks from 4 um, 12 edges.

The drop of each variant was first judged with our own run of
analyze_power_grid on the regridded DEF, with the instance powers of the
sign-off run. On the unchanged layout it gave the sign-off figures exactly.
It could not see new cells, such as the clock buffer at the final worst
place, and read 0.23% and 0.21% on the final layout.

Straps, supply pins, outline and signal pins are unchanged (``map_slice.lef``
has the same 33 M5 rectangles a net). The change is in the grid script alone.

Results
-------

Sign-off runs ``signoff_slice_ir`` (before) and ``signoff_slice_round4``
(after, with slack, clocks, electrical, routing, grid, placement, power and
ir, all passing):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - static drop, VDD
     - 0.891% (6.23 mV)
     - 0.430% (3.01 mV)
   * - static drop, VSS
     - 0.815% (5.71 mV)
     - 0.399% (2.80 mV)
   * - place of worst drop
     - band over junction 3
     - channel row start, x = 83.65 um
   * - power (sign-off)
     - 16.75 mW
     - 16.72 mW
   * - overflowing gcell edges after repair
     - 7
     - 3
   * - router violations
     - 0
     - 0
   * - setup at SS (sign-off)
     - +21.4 ps
     - +26.4 ps
   * - hold at FF (sign-off)
     - +13.1 ps
     - +6.4 ps
   * - cell area, routed (flow)
     - 5,333 um2
     - 5,397 um2

Open and unchecked
------------------

- Both rails pass the slice's 0.5%, but not with the margin that we aimed for
  (0.35%). The worst drop now sits on a channel row stub: a BUFx12f clock
  buffer (``clkbuf_2_1_0_clk``, 23 uW) 0.6 um from the start of a channel
  row, 2.5 um of rail from the first strap at x = 86.18 um. No strap offset
  at this pitch leaves every channel stub under 3.2 um, and the strap in the
  halo lies 1.2 um from the SRAM pin edge, where an M4 pad would block the
  pin tracks. Closing it needs an extra strap pair in each channel (new
  supply pins) or a keep-out for clock buffers at the row ends. Neither was
  tried.
- Hold at FF fell from +13.1 to +6.4 ps with the new placement, so it is met
  with less margin than before. The worst path is the same bank forwarding
  path as in the flow.
- Overflow moved between 1 and 27 edges for small changes of the grid, as
  placement moves with it. The final run has 3, so the gate
  ``SLICE_GRT_OVERFLOW=7`` was not needed, but the target of no overflow is
  not met and the default of 0 would still stop this layout.
- The comments of the grid script were reflowed after the signed-off layout
  was built. The flow was then run again from the floorplan, and gave the
  same ``6_final.def`` and ``6_final.v`` byte for byte.
- Current density was not judged (ASAP7 states no limit). DRC, LVS,
  equivalence and the remaining sign-off checks were not run on this layout.
- The SRAM power is the Liberty figure plus the 1.2 mW of the specification,
  so both drop figures are estimates.
