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
