Reset tap mend
==============

A reset that sync1 takes low at one edge, which a legal pulse of three
edges gives when its first and last edge resolve high, was not a full reset
in release 1.4 and the derivative as closed: ready rose again inside the reset and the clear
sweep, and both ports took a request there (Design review, DR-34). Since
commit 628a9d8 the ready registers stay clear while sync2 or sync3 is low
(Plan, section Reset). The mend is part of release 1.4's sources, which the
derivative takes, and ``+test=reset_minimum`` checks it at the end of both
``resets`` runs.

- Release 1.4's top takes it as a second metal-only edit of two spare gates,
  applied with release 1.4's edit to the base's top in one stage (Spare
  note, section Reset tap mend on release 1.4's top): 12 spares used, 39
  nets routed again, no cell added, removed, moved or resized.
- The derivative's top takes it from RTL. Its slice is byte for byte that
  of the closure at 2081b3d, signed off again since its bench holds the
  new test.

Both changed tops, and the derivative's slice for its bench with the new
test, were signed off again in one build, which a clean clone of 34c09e9
rebuilt byte for byte (run record ``runs/reset_taps.rst``; run
release_v1_5b in ``runs/release_v1_5.rst``):

.. code-block:: text

  SIGNOFF PASS map_slice_b6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS map_engine_1300_metal_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS map_engine_b6: 30 passed; not applicable: frozen, antenna, rebuilt, record

Each ran with ``--record``, which writes the run's figures to
``runs/signoff.csv`` in place of comparing them, so record is listed as not
applicable. The derivative's slice's figures did not move. Its top, built
again from the mended netlist (11 more synthesized cells), moved from +43.1
to +29.6 ps of setup at SS, on a path from an index unit into the issue
unit's lane pairs, and from +9.5 to +6.1 ps of hold at FF, at a pair
station's scan input; its IR drop stays 1.157%. Release 1.4's mended top
kept its figures within a picosecond (setup +46.4 ps at SS, hold +6.4 ps
at FF, IR drop 1.43%) and passed frozen (10 of 10) and its ten fault
cases.

.. list-table::
   :header-rows: 1

   * - top
     - sign-off, setup at SS / hold at FF
     - flat, setup at SS / hold at FF
     - clock spread, SS / FF
   * - release 1.4 (release_v1_4)
     - +46.6 / +6.4 ps
     - +26.8 / +7.4 ps
     - 29.9 / 15.7 ps
   * - release 1.4, mended (reset_signoff_top14_d, reset_checks_g)
     - +46.4 / +6.4 ps
     - +26.8 / +7.4 ps
     - 29.9 / 15.7 ps
   * - derivative at 2081b3d (release_v1_5)
     - +43.1 / +9.5 ps
     - +3.1 / +9.6 ps
     - 25.6 / 21.9 ps
   * - derivative, mended (b6_reset_signoff_top_d, reset_checks_h)
     - +29.6 / +6.1 ps
     - +16.0 / +7.0 ps
     - 23.2 / 24.1 ps

Every own check passed on both mended tops (runs reset_checks_g and
reset_checks_h): flat timing in both modes at SS and FF with every slice
port inside its budget, station wires, scan shift through 4 slice and 20
top chains, the latencies on the routed netlist (13, 15 and 13 cycles, at
769 ps and at 833 ps), the bench with the read-enable check and the new
test, the four-state run, the targets, the hand-off views, each with its
fault cases; on release 1.4's top also the moved paths and the spare
report over both edits, and on the derivative's both spare reports, both
floorplan checks, the reach count and the six-bank model.

The test's weaknesses are listed in the Verification notes, section Minimum
reset. The tree keeps release 1.4's own stage and changed paths
(``core0-eco`` and ``core0-paths`` in ``tools/release_1_4.mk``) outside the
build and CI: release 1.4 as released builds at 1430989, and the
derivative without the mend at 2081b3d.

Release 1.5
===========

Release 1.5 of Battambang-MAP is not yet released. The derivative as
closed at 2081b3d holds the reset fault of DR-34, so the release is to be
made on a commit that carries the reset tap mend (above). Its first
release run, release_v1_5 on 2081b3d, did not pass as a whole, and the
second, release_v1_5b on 34c09e9, was stopped (below). It is a derivative at the planned memory: six banks a slice,
48 SRAMs and the specification's own capacity, with release 1.4's function
synthesized from RTL, at 1.2 GHz in outlines of 7,298.6 um2 (slice) and
75,179.1 um2 (top), both goals of its locked limits (Derivative note,
``doc/derivative_b6.rst``). Releases 1.0 to 1.4 are built beside it
unchanged.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=4`` on eleven CPUs (run
release_v1_5, ``runs/release_v1_5.rst``). That one command:

- rebuilt releases 1.0 to 1.4 as for release 1.4, matched the nine
  checksums of release 1.0 and the eight of release 1.3, and applied the
  1.4 edit to a copy of the base's top,
- built both levels of the derivative from synthesis to GDS and views,
- ran sign-off on the four slices and the five tops in four lines side by
  side, and coverage and mutants on the 1.0 top's configuration,
- ran every own check on the design after the 1.1 ECO, on the grade, on the
  base with its dry runs, on the 1.4 top, and on the derivative: flat
  timing in both modes at SS and FF with its budgets and station plan,
  station wires, scan shift through 4 slice and 20 top chains, the
  latencies on the routed netlist at 833 ps, the bench with the read-enable
  check, the four-state run, the targets, the hand-off in
  ``build/handoff_b6``, both spare reports and both floorplan checks with
  their fault cases, the reach count and the six-bank model.

The clone lay outside the folder that holds the locked files, so sign-off
found no lock to compare and lists lock as not applicable in every verdict;
``signoff lock`` on a clone of the same commit beside the locked files
passed (0 of 110 locked files changed). The checksums of release 1.0 (9 of
9) and release 1.3 (8 of 8) matched. Eight configurations passed
sign-off:

.. code-block:: text

  SIGNOFF PASS map_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_b6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_1300_spare: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_eco: 31 passed; not applicable: lock, antenna, rebuilt
  SIGNOFF PASS map_engine_b6: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The derivative at sign-off and in flat timing gave the figures of its
closure runs: slice setup +19.4 ps at SS and hold +13.7 ps at FF, top
+43.1 and +9.5 ps, IR drop 0.443% in the slice and 1.157% at the top,
throughput 1.9943 and latencies 13, 15 and 13 cycles; flat setup +3.1 ps at
SS and hold +9.6 ps at FF, clock spread 25.6 ps at SS and 21.9 ps at FF,
every session passed.

The run fails as a whole. Release 1.1's line ends with ``make model``, and
rumur, which the README lists among the tools needed, was not installed on
the machine: ``model: rumur not found (Debian package rumur)``. rumur was
installed while the run went on, before the derivative's line reached its
own six-bank model. The session's end then stopped the run after about
5 h 35 min, with sign-off of ``map_engine_1300_metal_eco`` in DRC, the
derivative's own checks at the bench and the top dry run's sign-off still
going, so those have no verdict and the run no exit code. Release 1.1's
line had passed every own check but the model, and the grade's line every
one; the spare base's line and the derivative's were still running.

The second run, release_v1_5b, made the same command from a clean clone of
34c09e9, which carries the mend, beside the locked files and with rumur
installed, on fifteen CPUs (``runs/release_v1_5.rst``). The layouts of
every release and their views took 27 minutes; the checksums of release
1.0 (9 of 9) and 1.3 (8 of 8) matched again, and both mended tops came out
byte for byte as in the build that was signed off for the mend. It was
stopped after 1 h 55 min with ``map_slice``, ``map_slice_1300`` and
``map_slice_1300_spare`` signed off (SIGNOFF PASS, 29 passed each, lock
applicable): from the slices' times, the spare base's line, which signs
off release 1.4's top only after the base's top and its own checks, would
have ended past the session, and the run's memory left no room for the
mended tops' own sign-off beside it. A release run needs the machine to
itself, from the session's start.

What is delivered
-----------------

The derivative's hand-off is ``build/handoff_b6/``: GDS, LEF, Liberty at
each corner, netlist, SPEF and constraints of both levels, with
``SHA256SUMS``. The earlier releases' are as for release 1.4.

What stays open
---------------

Everything that release 1.4 left open stands, with these for release 1.5:

- A release run on the mended commit that passes as a whole.
- The slice's global route leaves 3 gcell edges at the routing reserve at
  bank 1's north-west corner (row ``b6_slice_route_overflow``); the router
  ends with no violation.
- Thin margins: the slice's IR drop 0.443% of 0.5%; at 2081b3d flat setup
  +3.1 ps at SS and ``psum``'s early figure 0.8 ps inside its budget, and
  on the mended top +16.0 ps and 12.0 ps (``op0``'s early figure at FF,
  run reset_checks_h).
- The bench at six banks needs the patches of ``b6/`` (the locked bench's
  sweep tables hold 64 banks), and the issue-stage model runs at six banks
  with one slice (Verification notes, section Release 1.5).

Release 1.4
===========

Release 1.4 of Battambang-MAP is commit 1430989, built by run release_v1_4.
Only core 0, the control core, may write the descriptor table: a CONFIG
whose core field is 1 to 15 answers CONFIG_REJECTED with a value of 0 and
writes nothing, whatever its operand (Interface, Descriptor table). The
change is made in metal alone on the routed and filled top of release 1.3,
with ten spare gates of its control clusters, and the slices are the base's
(Spare note, section Release 1.4). Releases 1.0 to 1.3 are built beside it
unchanged.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=4`` (run release_v1_4,
``runs/release_v1_4.rst``). That one command:

- rebuilt releases 1.0 to 1.3 as for release 1.3, and matched the nine
  checksums of release 1.0 and the eight of release 1.3
  (``eco/release_1.3.sha256``: synthesized and final netlists, DEF and GDS
  of the base's slice and top),
- copied the base's routed top, synthesized the patched RTL, derived the
  edit again from the copy and compared it with the committed one, and ran
  the metal-only stage with the base's slice,
- ran sign-off on the three slices and four tops in three lines side by
  side, and coverage and mutants on the 1.0 top's configuration,
- ran every own check on the design after the 1.1 ECO, on the grade, on the
  base with its dry runs, and on the 1.4 top with the base's slices, with
  the changed paths before and after, the spare report with the used
  spares and its four fault cases, and the hand-off in
  ``build/handoff_1300_metal_eco``.

It ran for 2 h 45 min 11 s of wall time and exited 0 (resident memory
8.9 GB at most).

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS map_engine_1300_metal_eco: 32 passed; not applicable: antenna, rebuilt

Release 1.4 at sign-off: cells added, removed, moved and resized 0, 31 nets
routed again (at most 60), frozen 10 of 10, equivalence with the patched
RTL's netlist, the bench, coverage, mutants and all ten fault cases
passed, and the recorded figures matched. Top setup +46.6 ps at SS and hold
+6.4 ps at FF, as on the base; IR drop 1.43% at the top, 1.70% summed.
Flat timing of the 1.4 top with the base's slices: setup +26.8 ps at SS,
hold +7.4 ps at FF, clock spread 29.9 ps at SS and 15.7 ps at FF, every
slice port inside its budget, the west scan inputs at 559.2 ps of 570. The
moved status register inputs went from 97.8 to 54.5 ps of setup at SS
(worst of four, flow parasitics). The latencies on the routed netlist at
769 ps are 13, 15 and 13 cycles, and throughput 1.9943 operations a cycle.
The figures of releases 1.1 to 1.3 equal those of run release_v1_3c.

A first attempt on 1a2852c was stopped 12 minutes in, after every checksum
had matched, because make called itself on the synthesis target of 1.4;
1430989 makes that target phony.

What is delivered
-----------------

Release 1.4's hand-off is ``build/handoff_1300_metal_eco/``: GDS, LEF,
Liberty at each corner, netlist, SPEF and constraints of the top, with the
base's slice, and ``SHA256SUMS``. The earlier releases' are as for release
1.3.

What stays open
---------------

Everything that release 1.3 left open stands, with these for release 1.4:

- The edit took four of the control band's 22 SLVT AO22s. 61 control-unit
  cells in the descriptor table and the index units now lie beyond 25 um of
  a free one (worst 32.18 um); a later change there takes an LVT AO22 or
  AO21, or an SLVT AO22 from farther off.
- Flat timing of the 1.4 top keeps the base's clock spread of 29.9 ps at SS
  against 30, and reads parasitics that the ECO stage extracted again over
  the whole top, so its hold at FF (7.4 ps) and west scan inputs (559.2 ps
  of 570) differ slightly from the base's run.
- That a rejected CONFIG starts no re-read is judged by results alone, and
  sign-off's mutant draw did not land on the new lines; the nine fault
  cases of the new logic stand in for it (Verification notes).

Release 1.3
===========

Release 1.3 of Battambang-MAP is commit ab72676, built by run
release_v1_3c. It is the 1.3 GHz grade of release 1.2 built again at both
levels with spare clusters, as the base for metal-only ECOs, with the
metal-only ECO stage of each level and a dry run of each that keeps the
function (Spare note, ``doc/spares.rst``). The function, constraints, stage
scripts and slice port budgets are the grade's; the base adds two stages of
its own, the spare step and the top's scan input trim. Releases 1.0 to 1.2
are built beside it unchanged.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10`` (run release_v1_3c,
``runs/release_v1_3.rst``). That one command:

- rebuilt release 1.0 at both levels and matched all nine checksums of
  ``eco/release_1.0.sha256``, applied the ECO of release 1.1 after deriving
  its edit again, and built both levels of the grade, as for release 1.2,
- built both levels of the spare base from synthesis to GDS and views, the
  top's scan input trim included,
- ran sign-off on the slice of 1.0, on the ECO's configuration, on both
  levels of the grade and on both levels of the base, and coverage and
  mutants on the 1.0 top's configuration,
- ran every own check on the design after the ECO, on the grade and on the
  base: the hand-off of both levels and its fault cases, flat timing in both
  modes at SS and FF with the grade's budgets and its fault cases, the
  spine's routed wires, the targets and their fault cases, scan shift
  through every chain of both levels, the three latencies on the routed
  netlist at 769 ps and the check's fault case, every run of the bench at
  769 ps and the four-state run,
- ran on the base the spare report of each level and its three fault cases,
  the metal-only ECO stage of each level with its dry-run edit, the stage's
  five fault cases, the dry runs' sign-off and flat timing of the changed
  top with the changed slice.

It ran for 2 h 59 min 4 s of wall time and exited 0. Resident memory was not
measured in this run.

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_slice_1300_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The base at sign-off: slice setup +28.0 ps and hold +9.7 ps, top +46.5 and
+6.4 ps. Flat timing of the base: setup +26.8 ps at SS, hold +5.9 ps at FF,
clock spread 29.9 ps at SS and 15.7 at FF, every slice port inside its
budget, the west slices' scan inputs at 558.2 ps of 570 at SS and their
early figure 56.1 ps against 40 at FF. SLVT share 15.0% in the slice, 9.2%
in the top and 14.4% in the engine; summed IR drop 1.70%. The latencies on
the routed netlist at 769 ps are 13, 15 and 13 cycles, and throughput
1.9943 operations a cycle. Both dry runs passed frozen, equivalence,
timing, routing and DRC with no cell added, removed, moved or resized, and
routed 4 nets again in the slice and 6 at the top; flat timing of the
changed top with the changed slice passed, the west scan inputs at 559.7
ps of 570.

Two earlier runs did not release. Run release_v1_3, on e5fb157, passed
every sign-off and own check but the dry runs' flat timing, which put the
west slices' scan inputs at 571.4 ps of 570; the trim stage of ab72676
answers it (``runs/metal_dry.rst``). Run release_v1_3b, on ab72676, was
stopped when the disk filled under it and six of the eight fault cases of
``map_engine_eco`` could not compile their benches.

What is delivered
-----------------

The base's hand-off is ``build/handoff_1300_spare/``: GDS, LEF, Liberty at
each corner, netlist, SPEF and constraints of both levels, with
``SHA256SUMS``. The grade's and release 1.1's are as for release 1.2.

What stays open
---------------

Everything that release 1.2 left open stands, with these for the base:

- The base's clock spread in flat timing is 29.9 ps at SS against 30, and
  its hold 5.9 ps flat and 6.4 ps at the top at FF. The base's top clocks
  its slices 20 to 25 ps earlier against its own registers than the grade's
  top, and two changes to the top's clock tree stage did not improve it
  (runs spare_top_c and spare_top_d).
- The west slices' scan inputs keep 11.8 ps of their late budget at SS
  (10.3 ps with the dry run's slice); a later change of the slice or the top
  that moves the slices' clock arrivals can use it up.
- The base's slice leaves 2 gcell edges at the routing reserve (row
  ``slice_1300_spare_route_overflow``); the router ends with no violation.
- The capacity table's slack comes from the flow's parasitics, not from
  sign-off.

Release 1.2
===========

Release 1.2 of Battambang-MAP is commit 8862b14, built by run release_v1_2.
It adds the 1.3 GHz grade of the engine of release 1.1: the same function
and every cycle of the Interface, built again from synthesis at both levels
at 769 ps in the same outlines, with its own constraints, scripts where the
locked ones fix a 1.2 GHz figure, folders and sign-off configurations
(Grade note, ``doc/grade_1300.rst``). Releases 1.0 and 1.1 are built beside
it unchanged.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10`` (run release_v1_2),
in 1 h 34 min of wall time and 9.3 GB at most, and exited 0. That one command:

- rebuilt release 1.0 at both levels and matched all nine checksums of
  ``eco/release_1.0.sha256``,
- applied the ECO of release 1.1 after deriving its edit again, which
  equalled ``eco/index_unit_edit.tcl``,
- built both levels of the grade from the 1.1 sources to GDS and views,
- ran sign-off on the slice of 1.0, on the ECO's configuration and on both
  levels of the grade, and coverage and mutants on the 1.0 top's
  configuration, which left CI,
- ran every own check on the design after the ECO, as for release 1.1, now
  with the summed IR drop among the targets,
- ran every own check on the grade: the hand-off of both levels and its
  fault cases, flat timing in both modes at SS and FF with the grade's
  budgets and segments and its fault cases, the spine's routed wires and
  their fault case, the targets (SLVT share, channels, summed IR drop,
  utilization, outlines, pins and layers) and their fault cases, scan shift
  through every chain of both levels, the three latencies by the locked
  bench on the routed netlist at 769 ps and the check's fault case, every
  run of the bench at 769 ps with the read-enable check, and the four-state
  run.

The issue-stage model is that of release 1.1, whose sources the grade
shares, and was run once.

An earlier run of the same command on the same commit, run release_v1_2a,
exited 2 after 1 h 22 min: every sign-off and every own check passed, but
the model step stopped because rumur was not installed on the machine
(``model: rumur not found``). Run release_v1_2 ran the whole command again
from an empty build with rumur installed; its figures equal release_v1_2a's.

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade at sign-off: slice setup +17.2 ps and hold +11.2 ps, top +49.4 and
+9.7 ps. Flat timing: setup +15.7 ps at SS, hold +8.4 ps at FF, clock spread
13.9 ps at SS and 25.2 at FF, every slice port inside its budget. SLVT share
21.2% in the slice, 7.6% in the top and 19.9% in the engine. The latencies
on the routed netlist at 769 ps are 13, 15 and 13 cycles, and throughput
1.9943 operations a cycle.

What is delivered
-----------------

The grade's hand-off, written by ``make handoff`` with the grade's settings
(``GRADE_CHECKS`` in ``tests/ci.mk``), is ``build/handoff_1300/``: GDS, LEF,
Liberty at each corner, netlist, SPEF and constraints of both levels, with
``SHA256SUMS``. Release 1.1's is ``build/handoff/``.

What stays open
---------------

Everything that release 1.1 left open stands, with these for the grade:

- The slice's global route leaves 8 gcell edges at the reserve (row
  ``slice_1300_route_overflow``); the router ends with no violation. This
  was the second attempt at that row, after release 1.0's halo trial.
- Hold at FF: 8.4 ps flat, 9.7 ps at the top and 11.2 ps in the slice, and
  the scan inputs' early figure at FF 2.0 ps above its budget.
- The top's flow reports show the scan input chains short of their 50 ps
  hold margin, by design (Grade note, What stays open).
- The SRAM view is typical-only, and its power is taken as 1.3 mW beyond
  Liberty at the grade's clock, so timing through it, power and IR drop are
  estimates.

Commits after 8862b14 change documents, the README's list of needed tools
and ``make doc-tables-1300``, which copies the grade's flat timing and
station wire tables from the build into ``doc/generated`` for the station
plan and budget notes. None of them changes what ``make signoff`` builds or
checks.

Release 1.1
===========

Release 1.1 of Battambang-MAP is commit 06c222f, built by run release_v1_1.
A SUM_LOOKUP of a valid shared map is carried out as a LOOKUP of its word,
where release 1.0 answered NOT_PERCPU (Interface, Status codes). The change
is an ECO on the routed top of release 1.0: the slice, every placed cell of
the top, the clock tree, the pins and the outline are those of 1.0, and the
ECO note (``doc/eco.rst``) describes the edit.

What was run
------------

A clean clone of the commit, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10`` (run release_v1_1). That
one command:

- rebuilt release 1.0 at both levels to GDS from the committed RTL and
  scripts, which equal the locked ones,
- compared the rebuilt netlists, DEF and GDS of both levels and the routed
  top before fill with ``eco/release_1.0.sha256``: all nine equal,
- synthesized the patched 1.1 RTL with the locked synthesis script, derived
  the edit again and found it equal to ``eco/index_unit_edit.tcl``, applied
  it to the routed top, and finished the ECO's folder with the locked finish
  script,
- ran sign-off on the slice and on the ECO's configuration,
- ran every own check on the design after the ECO: the hand-off of the
  slice and of the top after the ECO and its fault cases, flat timing in
  both modes at SS and FF with the slice budgets and spine segments and its
  fault cases, the spine's routed wires and its fault case, the targets and
  their fault cases, scan shift through every chain of both levels, the
  three latencies by the patched bench on the routed netlist and the check's
  fault case, every run of the patched bench with the read-enable check, the
  four-state run, and ``make model`` on the patched issue-stage model.

The configuration of the 1.0 top was not run again: its GDS, DEF and
netlists equal those of run release_v1, which signed it off.

.. code-block:: text

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt

The ECO's ``[frozen]`` check kept ports, clock tree, pins, pin order,
outline, placement and the wires of M8 and M9, with cells_moved 0,
cells_added 88, cells_removed 30 (each listed) and nets_rerouted 278.
``equiv`` proved the routed netlist equal to the 1.1 RTL as synthesized, and
``rtl`` compared it with that RTL. The eight faults planted in the changed
logic each failed the bench. Run eco_work, on the same layout, is the record
of how the edit was derived and closed.

What is delivered
-----------------

``make handoff`` with the ECO's folder, as ``make signoff`` runs it, writes
the slice's views and the views of the top after the ECO into
``build/handoff/``, with ``SHA256SUMS``.

What stays open
---------------

Everything that release 1.0 left open stands, with these changes:

- Setup margin at SS fell where the ECO's gates sit: the worst flat setup
  slack is 6.6 ps and the top's 28.6 ps, both at the index units' changed
  register inputs (72.6 ps at the top in 1.0).
- Hold at FF is 7.2 ps flat, 9.0 ps at the top and 10.3 ps in the slice.
- The bench's second-bank fault shows only as a one-cycle wait and only the
  ``sweep`` run catches it, and random traffic seldom meets a map that
  changes type (Verification notes, Release 1.1).

Commits after 06c222f change documents only, unless they go through
``make signoff`` again before the README names their figures.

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
