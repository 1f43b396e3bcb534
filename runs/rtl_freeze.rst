RTL freeze
==========

We froze the RTL at commit 7fa5f28, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

What the freeze rests on:

- every bench run passes on the RTL, and mutants (28 of 30 and 20 of 20) and
  coverage pass at both levels
- the slice passed its whole sign-off on this RTL (run slice_signoff_pass)
- the top reached GDS on it, and its own runs called for no RTL change: the
  misses left at the top are in the layout (run top_lvs_wells, run
  top_clock_spread)
- two layout runs asked whether the RTL should change, and we left it as it
  is: the slice's global route overflows by a few edges at the SRAM
  junctions, where ORing the bank results along the row would cut about 250
  wires from each junction, and the detailed router closes those edges
  without it (run slice_route_clean)

Outlines
--------

The outlines are fixed with the RTL. The slice's follows from its real cell
area at 56% utilization and 2:1, the top's from the slice's abstract and the
aspect of about 1.1:1.

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - die area (um2)
     - aspect
   * - ``map_slice``
     - 135.270
     - 68.580
     - 9,277
     - 1.97:1, short edge on the spine
   * - ``map_engine``
     - 290.952
     - 320.220
     - 93,168
     - 1.101:1, taller than wide

``tests/check_targets.py`` holds both outlines, and ``make check-targets``
fails if either moves.
