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
