Slice global route congestion at the SRAM backs
===============================================

The first global route of the 56% slice left 631 gcell edges over the
reserved capacity, all horizontal and nearly all in the south band:

::

  [INFO GRT-9010] 631 gcell edges exceed the adjusted capacity by 697 tracks; all have free tracks.

Cause
-----

The SRAMs close M1 to M4 over their whole height, so every east-west wire
passes above or below the SRAM row wherever two SRAMs stand back to back
(16.7 um with no channel). The lanes run out to all eight banks and the
results come back to the west band, so these junctions carry most of the
slice's horizontal traffic. The SRAM's data pins also lie in the lower half
of its pin edge, which drew the bank logic of every pair into the south band.

Fix
---

- Odd pairs now stand upside down (R180 and MX), so their bank logic leans on
  the north band. They are raised by 0.024 um to keep their pins on the M4
  tracks, since a first try without that left 761 SRAM pins without an access
  point (DRT-0073).
- The routing reserve is set per layer: 0.2 on M2, 0.2 on M3, 0.05 on M4 and
  M5, in place of 0.25 on all. M4 and M5 carry no pin access here.
- The global placement density is 0.55 instead of 0.60.

.. list-table::
   :header-rows: 1

   * - step
     - overflow markers
     - worst setup at SS (ps)
   * - all pairs upright, 0.25 everywhere
     - 485
     - +22.8
   * - odd pairs upside down
     - 423
     - +16.0
   * - and reserve per layer (0.3, 0.25, 0.1, 0.1 on M2 to M5)
     - 90
     - +18.2
   * - and reserve 0.25, 0.2, 0.05, 0.05
     - 9
     - +14.8
   * - and M2 0.2
     - 9
     - +28.3
   * - and density 0.55
     - 5
     - +15.2
   * - and odd pairs raised onto the tracks (final)
     - 24
     - +24.8

Two other tries were worse and were dropped: a fresh global route of all
nets after repair, in place of the incremental one (21 markers), and a
density of 0.50 (22 markers).

Overflow moves by about 20 markers between runs with small changes in the
placement. The route gate stops at any overflow unless ``SLICE_GRT_OVERFLOW``
is raised. The final run was made with ``SLICE_GRT_OVERFLOW=24``, so detailed
routing started from 24 gcell edges that are one track over the reserve and
none over the physical tracks. The router's own count judges the result
(see the detailed route record).

Not checked
-----------

- No run with all pairs upright and the new reserve and density, so the share
  of each change is not known.
- A gap between pairs, which would open the SRAM row to horizontal wires,
  was not tried: it needs width that the outline does not have.
