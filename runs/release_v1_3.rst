Release builds of release 1.3
=============================

Each run is a clean clone of its commit beside the locked files, with
``build/`` linked to an empty folder, running one command.

::

  taskset -c 3-14 make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=10

Run release_v1_3c (ab72676, released)
-------------------------------------

It exited 0 after 2 h 59 min 4 s of wall time. Resident memory was not measured.
Release 1.0 was rebuilt at both levels and all nine files of
``eco/release_1.0.sha256`` matched; the edit of release 1.1 was derived
again and applied; the grade and the spare base were built from synthesis
at both levels, the base's top with its scan input trim:

::

  scan input trim of 5_2_route_untrimmed.odb
    removed chain 13: hold5956 (BUFx2_ASAP7_75t_R) between net5319 and net5327, 1 loads moved
  nets routed again 1: net5319
  router violations 0
  cell changes besides the trim 0

Sign-off, in the order that the command runs it:

::

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_slice_1300_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off figures of the base's top:

::

  figures: bench_ops_per_cycle=1.9943 bench_fa_latency_cycles=13 bench_sr_latency_cycles=15
    bench_shared_sum_latency_cycles=13 synth_cells=12679 cell_area_um2=2968.6 power_mw=160.38
    period_ns=0.769 setup_slack_ns=0.046525 hold_slack_ns=0.006437

Flat timing of the base, and of the changed top with the changed slice:

::

  base, func SS: setup 26.8 ps, hold 29.5 ps; clock spread 29.9 ps; PASS
  base, func FF: setup 185.0 ps, hold 5.9 ps; clock spread 15.7 ps; PASS
  base, scan_in   west late       570    558.2     11.8  PASS   u_slice_l0/scan_in[1]
  changed, func SS: setup 26.8 ps, hold 29.5 ps; clock spread 29.9 ps; PASS
  changed, scan_in   west late       570    559.7     10.3  PASS   u_slice_l0/scan_in[1]

The dry runs' sign-off (each on its own folder, with the checks that judge a
metal-only change):

::

  SIGNOFF PARTIAL map_slice_1300_metal_dry (not signed off): 7 passed; not run: lock, design, ...
  SIGNOFF PARTIAL map_engine_1300_metal_dry (not signed off): 5 passed; not run: lock, design, ...
  frozen, slice: 6 of 6 items; cells added 0, removed 0, resized 0, moved 0; nets routed again 4
  frozen, top: 10 of 10 items; cells added 0, removed 0, resized 0, moved 0; nets routed again 6

PARTIAL is the verdict of a run limited by ``--only``: every check that was
run passed. The target check gave SLVT shares of 15.0% (slice), 9.2% (top)
and 14.4% (engine) and a summed IR drop of 1.70%, and the latency run on the
base's routed netlist 13, 15 and 13 cycles at 769 ps.

Every own check passed on the design after the ECO, on the grade and on the
base. The top of release 1.0 was run only for coverage and mutants, as in
release 1.2, since its layout equals release 1.0's.

Run release_v1_3b (ab72676, stopped)
------------------------------------

The same command on the same commit. The machine's disk, which also held
the folders of earlier release builds, filled during the sign-off of
``map_engine_eco``, and six of its eight fault cases could not compile their
benches:

::

  FAIL  faults       2 of 8 items passed, 136 s
          fail eco_not_percpu: no item of bench went from pass to fail (error run: make exited with 2:
            Vbench__main.cpp:39:1: fatal error: error writing to /tmp/ccg5SOpp.s: No space left on device; ...)
  SIGNOFF FAIL map_engine_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The run was stopped there, the folders of the earlier release builds were
deleted (84 GB free after), and run release_v1_3c started again from an
empty folder. Before it stopped, the run had rebuilt release 1.0 to its
checksums and given SIGNOFF PASS on ``map_slice``.

Run release_v1_3 (e5fb157)
--------------------------

It exited 2 after 2 h 45 min 50 s. Every sign-off passed and every own
check but one: flat timing of the base's top with the dry run's changed
slice put the west slices' scan inputs over their budget.

::

  over budget: scan_in late SS: budget 570, west 571.4, east 251.3 (func)
  FAILED: metal-dry-flat (spare base)

The base's trim stage answers it (runs spare_top_chains and spare_top_e,
``runs/metal_dry.rst``).
