Release 1.1
===========

Release 1.1 of Battambang-MAP carries out a SUM_LOOKUP of a valid shared
map as a LOOKUP of its word, where release 1.0 answered NOT_PERCPU
(Interface, Status codes). The change is an ECO on the routed top of release
1.0: the slice, every placed cell of the top, the clock tree, the pins and
the outline are those of 1.0, and the ECO note (``doc/eco.rst``) describes
the edit.

What was run
------------

In run eco_work the release 1.0 build of run release_v1 was the base, and
make took it through every step of ``make signoff`` for release 1.1:

- the comparison of the base with ``eco/release_1.0.sha256``: all nine
  files equal,
- synthesis of the patched 1.1 RTL with the locked synthesis script, the
  edit derived again and found equal to ``eco/index_unit_edit.tcl``, the ECO
  stage, and the locked finish script on the ECO's folder,
- sign-off on the ECO's configuration, with ``--record``,
- every own check on the design after the ECO: the hand-off of the slice and
  of the top after the ECO and its fault cases, flat timing in both modes at
  SS and FF with the slice budgets and spine segments and its fault cases,
  the spine's routed wires, the targets, scan shift through the top's
  chains, the three latencies by the patched bench on the routed netlist and
  the check's fault case, every run of the patched bench with the
  read-enable check, the four-state run, and ``make model`` on the patched
  issue-stage model.

.. code-block:: text

  SIGNOFF PASS map_engine_eco: 31 passed; not applicable: antenna, rebuilt, record

The four-state run first failed on the bench of f7502fc: the simulator
printed a summary of its foreach warnings after the bench's BENCH PASS line.
Commit 06c222f rewrote the one new loop, and the run then passed. The
slice's sign-off, its scan shift and the fault cases of the station wires
and the targets were not run again in eco_work, since the slice is release
1.0's (run release_v1).

The clean-checkout ``make signoff`` of 06c222f, run release_v1_1, had not
ended when this note was written. Until it passes, release 1.1 is not
recorded as signed off.

The ECO's ``[frozen]`` check kept ports, clock tree, pins, pin order,
outline, placement and the wires of M8 and M9, with cells_moved 0,
cells_added 88, cells_removed 30 (each listed) and nets_rerouted 278.
``equiv`` proved the routed netlist equal to the 1.1 RTL as synthesized, and
``rtl`` compared it with that RTL. The eight faults planted in the changed
logic each failed the bench.

What stays open
---------------

Everything that release 1.0 left open stands, with these changes:

- Run release_v1_1 must pass before release 1.1 is signed off.
- Setup margin at SS fell where the ECO's gates sit: the worst flat setup
  slack is 6.6 ps and the top's 28.6 ps, both at the index units' changed
  register inputs (72.6 ps at the top in 1.0).
- Hold at FF is 7.2 ps flat, 9.0 ps at the top and 10.3 ps in the slice.
- The bench's second-bank fault shows only as a one-cycle wait and only the
  ``sweep`` run catches it, and random traffic seldom meets a map that
  changes type (Verification notes, Release 1.1).

Release 1.0
===========

Release 1.0 of Battambang-MAP is commit 8209a33, built by run release_v1. It
holds both levels, the slice ``map_slice`` and the top ``map_engine``, from
RTL to GDS, with their sign-off configurations, the benches, the flow and the
own checks.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 SIGNOFF_JOBS=10`` (run release_v1). That one
command rebuilt both levels to GDS, ran the sign-off command on the slice
and then the top, and then every own check:

- ``make handoff`` and its fault cases: both levels' views collected with
  checksums and checked,
- flat timing in both modes at SS and FF with every slice's parasitics, the
  slice port budgets and the spine segments, and its two fault cases,
- the spine's routed wires and its fault case,
- the targets that sign-off does not measure and their fault cases,
- scan shift through every chain of both levels,
- both latencies by the bench on the routed netlist,
- every bench run with the SRAM read-enable check, and the four-state reset
  run.

Both levels gave SIGNOFF PASS, the slice with 29 checks and the top with 30,
and every own check passed. ``signoff run --release`` was then run on both
levels of the same build, and both passed its bars (SIGNOFF PASS, 29 and
30 checks). Run release_v1 gives the verdict lines, the own
checks' result lines, the wall time and peak memory, and the five worst hold
paths of each level at FF.

What is delivered
-----------------

``make handoff`` writes the views of both levels into ``build/handoff/``:
GDS (the top's with the eight slices merged), LEF abstracts, Liberty at SS,
TT and FF, netlists, SPEF and the SDC of each mode, with ``SHA256SUMS``. The
Integration notes list each view and its limits.

What stays open
---------------

- The slice's global route leaves 5 gcell edges one track over the routing
  reserve at the SRAM junctions, which the flow lets through. The detailed
  router ends with no violation (``signoff/pending``, run
  slice_grt_overflow_halo).
- Timing through the SRAMs rests on the kit's typical-only SRAM view at
  every corner, and their power on that view plus 1.2 mW each.
- Sign-off's DRC covers the windows that it draws, 36 of the slice's 98 and
  198 of the top's 990, and ASAP7 has no LVS device deck. Neither the rest
  of the dies nor the devices were checked.
- Hold at FF is 6.8 ps flat, 9.6 ps at the top and 10.3 ps in the slice.
- Sign-off's mutant draws leave survivors that no port can see, and the
  top's draw counts the SRAM read-enable survivor that only ``make bench``
  catches (Verification notes, Mutants that the ports cannot see). A run's
  random traffic also depends on the simulator's start values.
- The clock spread between stations and slices, 24.8 ps at FF against 30,
  depends on each build's tree and slice, so flat timing must judge every
  new layout again.

Commits after this one change documents only, unless they go through
``make signoff`` again before the README names their figures.
