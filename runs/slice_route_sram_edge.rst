Slice detailed route at the SRAM pin edges
==========================================

The first detailed route of the 56% slice ended with 449 violations that no
longer fell:

::

  [WARNING DRT-9910] 449 violations are left after 5 rounds; this layout does not close.

Cause
-----

408 of them lay at two pin edges (x = 50.2 and 81.0 um), all on M4 and V4,
between the write mask net of one SRAM and the SRAM's supply pins. The SRAM
leaves its outer 0.1 um of M4 open. Its signal pins reach 0.024 um into the
SRAM and its supply pins start at 0.048 um. With one tie for all 64 mask pins,
the router joined neighbouring mask pins by a wire along that strip, against
the ends of the supply pins.

Fix
---

The floorplan closes that strip on M4 with an obstruction from 0.024 to
0.048 um inside each pin edge, so every pin is reached from the channel.
A second try with the obstruction from 0.034 um, to leave line ends more room,
was no better (13 violations, 3 nets) and cost 22 ps of setup.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - WNS at SS (ps)
     - hold (ps)
   * - shared mask tie, no obstruction
     - 449
     - +21.9
     - +10.9
   * - obstruction 0.024 to 0.048 um (final)
     - 11
     - +27.4
     - +13.5
   * - obstruction 0.034 to 0.048 um
     - 13
     - +5.6
     - +11.6

Open
----

The final route keeps 11 violations on 3 nets (``_04852_``, ``_05033_``,
``_05013_``), at pins of banks 0 and 2 beside the ends of the SRAM's supply
pins: end-of-line and corner spacing to VDD or VSS, and a 1 nm touch of the
new obstruction. The slice is therefore not DRC clean. Left to try: rerouting
those nets alone, or separate ties for the mask pins next to the supply pins.
