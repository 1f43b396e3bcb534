Slice global route overflow at the junction mouths
==================================================

The slice's global route ends with 3 gcell edges one track over the
routing reserve, and the flow lets detailed routing start with them
(``SLICE_GRT_OVERFLOW=3``). The router then finishes without a violation
(runs slice_route_clean and slice_ir_drop). We read the congestion map of
the release build of 462960d to find the cause, and tried one change at it.

Where the overflow sits
-----------------------

The route of the clock-tree database, before repair, and the final route
after repair each leave three horizontal edges over the reserve. All six lie
within 5 um of the SRAM row and within 1 um of a junction mouth, where a
junction of back-to-back SRAMs opens into a channel:

::

  before repair (5_cts database, flow settings)
    capacity:23 usage:23  (63.84, 52.44) - (64.41, 53.01)   junction 2, west mouth, north band
    capacity:17 usage:17  (63.84, 54.15) - (64.41, 54.72)   junction 2, west mouth, north band
    capacity:16 usage:17  (94.62, 17.10) - (95.19, 17.67)   junction 3, west mouth, in the halo
  after repair (5_1_grt)
    capacity:20 usage:21  (49.59, 12.54) - (50.16, 13.11)   junction 1, east mouth, south band
    capacity:21 usage:22  (48.45, 13.68) - (49.02, 14.25)   junction 1, east mouth, south band
    capacity:21 usage:22  (48.45, 15.39) - (49.02, 15.96)   junction 1, east mouth, south band

The router's own line is ``3 gcell edges exceed the adjusted capacity by 3
tracks; all have free tracks``, so the edges are over the 20% reserve of M2
and the 5% of M4, not over the real tracks.

What crosses there
------------------

The 64 nets through the three final edges are not local wiring. Most run
from x = 26 um to x = 60 to 100 um: the operand registers of bank 1, the
select trees of the replica adder and of the result lanes, and their repair
buffers. Cell placement at the mouth is not dense. Over the 4 um of band
next to the row the cells cover:

.. list-table::
   :header-rows: 1

   * - window
     - cell area share
     - pins per um2
   * - junction 1, east mouth, south band
     - 37.0%
     - 21.3
   * - junction 1, whole length, south band
     - 42.9%
     - 23.3
   * - channel 1, south band
     - 44.4%
     - 22.9
   * - junction 3, south band
     - 65.9%
     - 24.5

The replica adder's cells have their median at x = 34 um and the result
lanes' tail reaches x = 60 um, so the results of banks 2 to 7 converge on
junction 1 and its east mouth is the last place where they can turn towards
the row. The cause is therefore through-traffic at the mouths, not a lack
of room for the cells there, and a placement density limit there would not
remove it.

Change tried
------------

The M2 and M3 reserve is kept for the pin access of standard cells. The halo
round each SRAM has no rows, so we gave the halos their full M2 and M3
capacity (a region adjustment of 0 over each SRAM and its 2 um halo), which
would let the wires that turn round the SRAM corners use those tracks.

.. list-table::
   :header-rows: 1

   * - global route
     - edges over the reserve, before repair
     - after repair
     - setup at SS after repair
   * - flow as released (462960d)
     - 3
     - 3
     - +12.0 ps
   * - full capacity in the SRAM halos
     - 32
     - 17
     - +14.9 ps

The router took the new halo tracks for detours and crowded the band edges
next to them, so the change made the overflow worse and was not kept.

What stays open
---------------

The row ``slice_route_overflow`` stays in the pending list with its figure of
3 edges, one track each, and the gate stays at 3. The detailed router closes
these edges in every run so far (no violation in runs slice_route_clean,
slice_ir_drop and slice_signoff_pass). A fix at the cause would move the
select trees of the replica adder and the result lanes so that fewer results
cross junction 1, which needs placement guidance for those units that the
frozen outline and RTL leave room for but which was not tried.
