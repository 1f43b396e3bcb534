Untied n-wells in the slices at the top
=======================================

The release sign-off of the top (commit bcadd1f) failed one lvs item, the
well check, while the slice's own sign-off passed it on the same slice GDS:

.. code-block:: text

  FAIL  lvs          6 of 7 items passed
        fail wells: 3224 n-wells reach no tap (fill every row): 222.291,217.746 um,
        222.291,271.206 um, 222.291,195.426 um, 222.291,195.966 um, 222.291,205.686 um and 3219 more

Cause
-----

The x of 222.291 um is the center line of the east column (x 154.656 to
289.926 um), but the first five places only happened to be east. We read the
release GDS again with the same rule (every n-well shape must touch the
n-well of a tap) and found all 3224 wells inside the slices, 403 in each of
the eight, in both columns. Orientation and offset of the merged slice were
not the cause. The slice cell in the GDS is placed exactly as in the
database, and its wells and taps move together.

The check knows a tap only by the masters that the top's own database
places. The slice's taps are ``TAPCELL_ASAP7_75t_R``, while the top's tap
loop picked the last ``*_R`` well tap of the kit,
``TAPCELL_WITH_FILLER_ASAP7_75t_R`` (3160 of them). The sign-off export lists
only that tap master for the top, so the slices' own taps were taken as
plain cells and every slice well read as untied. With
``TAPCELL_ASAP7_75t_R`` added to the top's masters the same reading of the
release GDS finds no untied well.

Fix
---

The top's floorplan now places the slice's own tap cell,
``TAPCELL_ASAP7_75t_R``, by name, as taps and end caps. It is two sites wide
instead of three, so the tap area falls from 138.2 to 92.1 um2 with the same
3160 taps. The top floorplan check gained the item ``taps:master``, which
reads the tap masters of the slice's DEF and fails if the top places any tap
that the slice does not use. The case ``top_tap_filler`` swaps the top's taps
back to the filler tap in a copy of the placed DEF, and
``make check-top-floorplan-fault`` requires the item to fail on it.

The top was laid out again from synthesis against a copy of the slice's
products (``build/map_engine/slice_snapshot``, checksums in that folder),
because the slice's build folder was being rebuilt at the time.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - after the fix
   * - top tap master
     - TAPCELL_WITH_FILLER_ASAP7_75t_R
     - TAPCELL_ASAP7_75t_R
   * - taps and end caps
     - 3160, 138.2 um2
     - 3160, 92.1 um2
   * - untied n-wells (lvs wells)
     - 3224
     - 0
   * - lvs items passed
     - 6 of 7
     - 7 of 7
   * - taps:master in the floorplan check
     - (no such item)
     - PASS, and FAIL on the case top_tap_filler

The figures after the fix are from the sign-off run signoff_top_round3
(``--only lvs,slack,clocks,electrical,crossings,routing,grid,placement``),
in which all eight checks passed:

.. code-block:: text

  PASS  lvs          7 of 7 items passed, 255 s
        note: traced to their pins, and not checked inside: map_slice

Not checked
-----------

- The layout of that run also carries the clock change of run
  top_clock_spread.
- drc was not run on the new layout. The release run failed it on two
  rules of the top's supply grid (M6.W.2, 598 markers, and V7.M7.EN.1, 6
  markers, in 198 of 990 windows), which this change does not touch.
- The rule itself is sign-off's. Our reading of the release GDS used the same
  layers and masters, and served only to find the cause.
