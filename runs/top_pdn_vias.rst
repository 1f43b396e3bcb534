Via stacks of the top's supply grid
===================================

The top's grid joins its own M5 straps, and the M5 straps of the eight
slices, to the M8 and M9 mesh by via stacks through M6 and M7. M6 and M7
carry no supply straps, so over a slice the landings of these stacks are
their only supply shapes. The release sign-off of the top failed drc on two
rules, both inside these stacks:

.. code-block:: text

  FAIL  drc          3 of 5 items passed, 1739 s
        fail rule/M6.W.2: 598 of 'Max. vertical width of M6 : 640nm' at (120.30, 304.80) in map_engine,
        (120.49, 310.20) in map_engine, (174.30, 304.80) in map_engine and 595 more; stock blocks have none
        fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at
        (18.07, 213.58) in map_engine, (14.03, 213.58) in map_engine, (10.00, 213.58) in map_engine and 3 more;
        stock blocks have none
        note: the deck ran on 198 of the die's 990 windows; --seed draws others

Cause
-----

Each stack took as many rows of cuts as its landing could hold. Under a
full M8 strap (1.2 um) that was 15 rows at a pitch of 0.08 um, which leaves
an M6 pad 1.174 um tall, against the 0.64 um that M6 allows in the vertical
direction. All 3461 full stacks and the 66 stacks of 12 rows broke M6.W.2, and
the sign-off saw 598 of them in the windows it checked.

The slices' M5 straps begin 1.057 um (VSS) and 1.071 um (VDD) above each
slice's lower edge, so the M8 straps at that edge cross them only in part. This leaves 66
landings each of 0.273, 0.647 and 0.993 um. The via rule of V7 gives M7 no
enclosure, so a V7 cut is enclosed only by the M7 of the V6 array beneath it,
which reaches 11 nm past its own end cuts. The V6 array therefore needs 22 nm
more height than the V7 array for the same rows. On the 0.273 and 0.993 um
landings V7 took one row more than V6 (4 over 3 and 13 over 12), and its
end cuts had no M7 beyond them:

.. code-block:: text

  M7 (18.050,212.608;18.082,213.600)  via7_8_120_993_13_1_80_80, no enclosure
  M7 (18.050,212.637;18.082,213.571)  via6_7_120_993_12_1_80_80
  V7 (18.050,213.568;18.082,213.600)  top cut, flush with the M7 end

The deck's form of V7.M7.EN.1 depends on which cuts of an array the checked
region holds. On the whole release GDS it marks none of these cuts, while
in a sign-off window that holds only the upper part of an array it marks the
top cut. This is why the sign-off found only 6.

Fix
---

Both connects from M5 to M8 in ``flow/top_pdn.tcl``, the top grid's and the
slice grid's, now read ``-cut_pitch {0.08 0.082} -max_rows 8``:

- Eight rows keep the M6 pad of a stack at 0.628 um (the V5 array) and
  0.606 um (the V6 array).
- At a row pitch of 0.082 um, V6 and V7 get the same rows on every short
  landing (3, 8 and 8), so each V7 end cut keeps 11 nm of M7. The cut
  spacing on V5, V6 and V7 grows from 48 to 50 nm. The column pitch and the
  M8 to M9 connect (0.114 um) are unchanged.

The grid step now reads every stack after the grid is built and fails on an
M6 pad over 0.64 um or on a V7 array with more rows than the V6 array under
it. Run on a copy of the script with the old settings (15 rows, pitch
0.08), it stopped the stage as intended:

.. code-block:: text

  stack at VDD 285252 61800: M6 pad 1174 dbu tall
  stack at VDD 285252 73064: 4 V7 rows over 3 V6 rows
  via stacks: 3900 checked, 7668 faults

Eight-row stacks raised the drop of VDD. On the first layout of this run,
which still had the top's M5 straps at 10.8 um, the sign-off read 1.73% on
VDD (12.1 mV at ``clkbuf_leaf_1__04185_``, 168.588, 317.25 um) and 1.29% on
VSS. To tell the grid from the new placement, we rebuilt only the grid on
that layout's database and solved VDD again with the sign-off's own script:

.. list-table::
   :header-rows: 1

   * - grid on the first layout of this run
     - VDD drop
   * - M5 at 10.8 um, 15-row stacks (the old grid)
     - 1.51%
   * - M5 at 10.8 um, 8-row stacks
     - 1.73%
   * - M5 at 5.4 um, 8-row stacks
     - 1.28%

Even the old grid read 1.51% on that placement. The worst cells sit in the
top rows at the north edge, up to 9 um past the last VDD strap on M8
(310.2 um), and reach it along M5. The top's M5 straps therefore now stand
5.4 um apart instead of 10.8, which doubles the top grid's stacks from 293
to 534. The grid change moved placement and routing, so the whole top was
laid out again from the grid step (``make gds-top``), against the slice
snapshot, whose checksums match build/map_slice.

Results
-------

We checked the two rules on the top's GDS with a reduced copy of the
sign-off deck (``build/map_engine/drc_stack/stack.drc``, whole die, no
windows). It holds M6.W.2 and V7.M7.EN.1 as the deck writes them, and a form
of our own that asks for 11 nm of M7 on both ends of every V7 cut along one
axis, which does not depend on windows:

.. code-block:: text

  release GDS:  M6.W.2=3527 V7.M7.EN.1=0 V7.M7.EN.1.both_ends=264
  this run:     M6.W.2=0 V7.M7.EN.1=0 V7.M7.EN.1.both_ends=0

The 264 are the two end cuts of each of the 132 short arrays. A copy with all
the deck's rules from M5 to M9 found on the new GDS only the rules that the
sign-off counts as stock (M5.S.5, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2), as
on the release GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - before, layout of run top_clock_spread
     - after
   * - M6.W.2, sign-off markers
     - 598
     - not run
     - 0
   * - V7.M7.EN.1, sign-off markers
     - 6
     - not run
     - 0
   * - via stacks from M5 to M8
     - 3659, 3461 of them with 15 rows
     - 3659, 3461 of them with 15 rows
     - 3900, none over 8 rows
   * - tallest M6 pad (um)
     - 1.174
     - 1.174
     - 0.628
   * - static drop VDD, sign-off
     - 1.26% (8.84 mV)
     - not run
     - 1.28% (8.93 mV)
   * - static drop VSS, sign-off
     - 1.15% (8.03 mV)
     - not run
     - 1.29% (9.04 mV)
   * - top setup SS / hold FF, flow's extracted (ps)
     - 16.9 / 8.9
     - 9.5 / 5.4
     - 45.2 / 6.8
   * - flat setup SS / hold FF (ps)
     - 7.7 / 8.9
     - 9.8 / 5.4
     - 24.1 / 6.8
   * - flat clock spread SS / FF (ps)
     - 31.9 / 28.1
     - 24.4 / 26.9
     - 26.3 / 26.7
   * - top sign-off setup / hold (ps)
     - 31.5 / 8.5
     - 18.9 / 4.1
     - 52.7 / 6.1
   * - router violations
     - 0
     - 0
     - 0
   * - top cells, cell area (um2)
     - not read
     - 18237, 2791.7
     - 17636, 2726.3

The drop figures are from sign-off run signoff_top_ir (``--only power,ir``,
power 144.7 mW), which passed both rails. Flat timing (``make flat-timing``
with ``CHECK_BUILD=build/map_engine/flat_products``) passed all four
sessions:

.. code-block:: text

  flat func SS: setup 24.1 ps, hold 29.6 ps; ... clock spread 26.3 ps; PASS
  flat func FF: setup 216.5 ps, hold 6.8 ps; ... clock spread 26.7 ps; PASS
  flat shift SS: setup 768.1 ps, hold 29.6 ps; ... clock spread 26.3 ps; PASS
  flat shift FF: setup 800.2 ps, hold 6.8 ps; ... clock spread 26.7 ps; PASS

The sign-off run signoff_top_round4 (``--only drc,lvs,grid,routing,slack``)
passed all five checks on this layout. drc found neither rule in its 198
windows, and nothing beyond the stock rules:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 82 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  routing      6 of 6 items passed, 201 s
  PASS  lvs          7 of 7 items passed, 287 s
  PASS  drc          3 of 3 items passed, 1387 s
        note: the deck ran on 198 of the die's 990 windows; --seed draws others
        note: 71638 markers lie in 14 rules that stock blocks break too, and are not judged
  figures: wire_length_um=2.626e+05 period_ns=0.833 setup_slack_ns=0.052666 hold_slack_ns=0.006111

Misses and weaknesses
---------------------

- The pitch of 0.082 um matches the V6 and V7 rows only for the landing
  heights that this floorplan makes. A move of a slice or of the M8 straps
  can bring the mismatch back. The check in the grid step stops the flow if
  it does.
- The deck's form of V7.M7.EN.1 reads clean on the whole release GDS, so a
  whole-die run of the deck alone would not have found this fault. Only the
  form of our own in the reduced deck shows it everywhere.
- The grid comparison above rebuilt the grid on a routed database and left
  out the shorts that new straps make with signal wires. It served only to
  rank the grids. The figures of the final layout come from its own
  sign-off run.
- VSS rose from 1.15% on the release build to 1.29%, and VDD stands at
  1.28%, which leaves 0.21 points of the 1.5% share. The layout of run
  top_clock_spread was never measured for drop. The old grid read 1.51% on
  the first layout of this run, which points to placement for most of the
  rise, but that is one placement only.
- Current density was not judged, since the kit gives no limits.
- Hold on the flat netlist is 6.8 ps at FF, and the flat clock spread 26.7
  ps leaves 3.3 ps to the plan's 30 ps.
- drc ran on 198 of the 990 windows, as every sign-off of the top does. The
  other windows were read only by the reduced deck, for the stack rules.
- clocks, electrical, crossings, placement, antenna and the remaining checks
  of a whole sign-off were not run on this layout.
- Equivalence of the new placed netlist (``make equiv-top``) was not run.
