Release 1.5: the release run
============================

Run release_v1_5 is one ``make signoff`` from a clean clone of 2081b3d,
the closure of the six-bank derivative, with ``build/`` linked to an empty
folder:

::

  taskset -c 0-10 make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=4

It ran on eleven CPUs while the reset tap mend was built and signed off on
the other four, so its wall time is no guide to an idle machine. The clone
lay outside the folder with the locked files, and every verdict lists lock
as not applicable; ``signoff lock`` on the same commit beside the locked
files passed (0 of 110 files changed).

What it showed is in the Release note, section Release 1.5: the checksums
of releases 1.0 and 1.3 matched, sign-off passed on the eight
configurations that finished, and the derivative's figures equal those of
its closure runs (b6_signoff_slice_f, b6_signoff_top_d, b6_checks_d). The
session's end stopped it after about 5 h 35 min, with the sign-off of
``map_engine_1300_metal_eco`` in DRC, the top dry run's sign-off, and the
derivative's own checks at the bench still going.

It failed ``make model`` in release 1.1's line:

::

  four-state run: exit 0, last line: BENCH PASS
  model: rumur not found (Debian package rumur)
  make[2]: *** [model/model.mk:38: model-tool] Error 1
  FAILED: model

The machine had been replaced since the last release run and rumur was not
installed. It was installed (Debian's 2025.02.02-1) while the run went on,
before the derivative's line reached its six-bank model. A release run
must start with rumur installed.

Run release_v1_5b: the same command on the mend
-----------------------------------------------

The derivative as closed at 2081b3d carries the reset fault of DR-34, so
the second release run took 34c09e9, which carries the mend, from a clean
clone beside the locked files (``signoff lock``: 0 of 110 locked files
changed), with rumur installed and ``build/`` linked to an empty folder:

::

  taskset -c 0-14 make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=4

on fifteen CPUs. The layouts of every release, release 1.0 to the
derivative, and their views took 27 minutes before the four sign-off lines
started. The checksums of release 1.0 (9 of 9) and release 1.3 (8 of 8)
matched, and the mended tops came out byte for byte as in the build that
was signed off for the mend (``6_final.v``, ``6_final.def`` and
``6_final.gds`` of ``map_engine_1300_metal_eco`` and ``map_engine_b6``,
and the derivative's slice GDS). Three slices passed sign-off, with lock
applicable this time:

::

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was stopped after 1 h 55 min (exit 143), with the derivative's slice
and three tops in sign-off. Beside it, the kernel's out-of-memory killer
had ended a sign-off run of release 1.4's mended top in its fault cases
(run reset_signoff_top14_b), and from the slices' times the spare base's
line, which signs off release 1.4's top after the base's top and own
checks, would have ended past the session. The mended tops were signed off
in their own build instead (run record ``runs/reset_taps.rst``). The
release run stays to be made, alone on the machine, from the session's
start.
