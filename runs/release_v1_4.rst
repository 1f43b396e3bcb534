Release 1.4: CONFIG from core 0 only
====================================

Release 1.4 makes a CONFIG from cores 1 to 15 answer CONFIG_REJECTED, in
metal alone on the routed and filled top of the spare base (Spare note,
section Release 1.4). The runs below were made in the build of release
1.3's run release_v1_3c, whose files matched ``eco/release_1.3.sha256``,
and the release run from a clean clone.

Run core0_eco_a (edit and stage)
--------------------------------

``make core0-check-base core0-edit core0-eco core0-paths`` on the base's
copy. The generator chose 10 spares, all within 11 um of the registers
that they serve; the stage routed the touched nets again with no router
violation and no cell change:

::

  spares used 10: spare_ctrl13_nor1 spare_ctrl13_nor0 spare_ctrl13_nand0 spare_ctrl14_ao22_sl
    spare_ctrl13_ao22_sl spare_ctrl19_nor0 spare_ctrl19_nor1 spare_ctrl19_nand1 spare_ctrl15_ao22_sl
    spare_ctrl18_ao22_sl
  spare pins connected 38
  loads moved 4
  new nets 10
  routing layers M2 to M7
  router violations 0
  cell changes 0
  nets routed again: 31 with wires, 0 removed, 31 in all

The four moved register inputs at the flow's parasitics, before and after
(``make core0-paths``):

::

  base: worst at SS over 4 moved register inputs: setup 97.8 ps, hold 109.6 ps
  base: worst at FF over 4 moved register inputs: setup 386.8 ps, hold 51.7 ps
  eco: worst at SS over 4 moved register inputs: setup 54.5 ps, hold 130.7 ps
  eco: worst at FF over 4 moved register inputs: setup 363.3 ps, hold 63.0 ps

The spare report on the ECO's database passed 37 of 37 items, with
``connections:used`` listing the 10 spares; its fault case that moves the
first used spare's input back onto its tie net failed exactly that item.
With four SLVT AO22s used, 61 control-unit cells lie beyond 25 um of a free
one (worst 32.18 um), which the report lists as capacity, not as a fault.

Run core0_signoff_a (sign-off without the bench)
------------------------------------------------

Every check but bench, coverage, mutants, gate-level simulation and faults,
on CPUs of their own while the bench was written. Frozen passed 10 of 10,
equivalence against the netlist synthesized from the patched RTL 6 of 6,
slack 36 of 36 (top setup +46.6 ps, hold +6.4 ps, as on the base) and DRC
on 198 windows with no violation. It failed ``design``, since the bench
then listed 14 runs against sign-off's twelve, and ``goals``, which had no
bench figures:

::

  fail bench/runs: 14 runs (at most 12)

Run core0_bench_b (twelve runs)
-------------------------------

The CONFIG cases moved into the run of ``mixed`` seed 8, whose traffic
follows them after a reset of its own (``+test=config_cores +seed=8
+then=mixed``). All twelve runs passed on the RTL at 769 ps, throughput
1.9943 and latencies 13, 15 and 13:

::

  config cores: 96 CONFIGs from cores 1 to 15, 644 answers checked by the bench, 100 CONFIG_REJECTED in all
  then test mixed
  4654 requests accepted, 4654 answered, 0 dropped by reset, 4540 edges, longest wait at the issue stage 3 cycles
  BENCH PASS

Own checks on the ECO's top in the same build (``make core0-check``) all
passed: flat timing in both modes at SS and FF (setup +26.8 ps at SS, hold
+7.4 ps at FF, clock spread 29.9 ps at SS and 15.7 at FF, west scan inputs
559.2 ps of 570), scan shift through the 20 top chains and the 4 slice
chains, the latencies on the routed netlist (13, 15, 13), the four-state
run, the station wires and the hand-off with every fault case.

Flat timing reads the parasitics that the ECO stage extracts again over the
whole top, while the base's come from its finish stage, so figures away
from the edit moved a little against the base's run: hold at FF 7.4 ps
(5.9 on the base), the west scan inputs 559.2 ps (558.2). The clock spread
stayed at 29.9 ps.

Run core0_signoff_b (whole sign-off, recorded)
----------------------------------------------

Every check of ``signoff/map_engine_1300_metal_eco.toml`` with ``--record``,
in the base's build after run core0_bench_b:

::

  PASS  frozen       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        10 of 10 items passed
  PASS  faults       10 of 10 items passed, 831 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS map_engine_1300_metal_eco: 31 passed; not applicable: antenna, rebuilt, record

Top setup +46.6 ps at SS and hold +6.4 ps at FF, as on the base; cells
added, removed, moved and resized 0; 31 nets routed again, against at most
60; IR drop 1.43% at the top; power 160.4 mW. The mutant draw left the two
survivors of release 1.1 (16 and 18, Verification notes) and drew none on
the new lines; all ten fault cases failed the bench. The target check on
the 1.4 top then passed with this run's report (SLVT 15.0%, 9.2% and 14.4%,
summed IR drop 1.70%), and its fault cases failed as they must.

Run release_v1_4 (1430989, released)
------------------------------------

A clean clone of 1430989 beside the locked files, with ``build/`` linked
to an empty folder:

::

  taskset -c 3-14 make signoff THREADS=4 CPUS=4-7 SIGNOFF_JOBS=4

It exited 0 after 2 h 45 min 11 s of wall time, at 8.9 GB of resident
memory at most. The checksums of release 1.0 (9 of 9) and of release 1.3
(8 of 8) matched, the edit derived again from the base's copy equalled the
committed one, and the stage gave the figures of run core0_eco_a. Every
sign-off run passed, the recorded figures of each configuration matched,
and no own check failed:

::

  SIGNOFF PASS map_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_slice_1300_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS map_engine_1300_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS map_engine_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS map_engine_1300_metal_eco: 32 passed; not applicable: antenna, rebuilt

Release 1.4's own checks gave the figures of run core0_bench_b: flat setup
+26.8 ps at SS, hold +7.4 ps at FF, clock spread 29.9 and 15.7 ps, west scan
inputs 559.2 ps of 570; the moved inputs 97.8 to 54.5 ps of setup at SS;
the spare report 37 of 37. Sign-off and the own checks ran in three lines
side by side, which took the run from 2 h 59 min (release_v1_3c, one line)
to 2 h 45 min with a fourth top added.

Run release_v1_4a (1a2852c, stopped)
------------------------------------

The same command on 1a2852c matched every checksum of releases 1.0 and 1.3
and was stopped 12 minutes in, because the sub-make of 1.4's synthesis had
a rule of the same name as its caller's, and make called itself over and
over. 1430989 makes ``core0-synth`` phony.
