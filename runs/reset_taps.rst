Reset tap mend
==============

A legal reset pulse of three edges may reach sync1 as one low edge, when
the first and last edge resolve high. In release 1.4 and the six-bank
derivative of release 1.5 such a reset was not a full reset: the ready
registers were cleared from sync2 (``ready_reset_n``) and ``sweep_done``
from sync3 (``engine_reset_n``), one edge later. With sync1 low at edge A
alone:

.. list-table::
   :header-rows: 1

   * - edge
     - before the mend
     - after it
   * - A + 2
     - both ready registers cleared from sync2, sync3 low
     - the same
   * - A + 3
     - ``sweep_done`` cleared, but ready, free of sync2, loads the old
       ``sweep_done`` = 1
     - ready held clear by sync3
   * - A + 4
     - ready high: both ports take a request inside the reset
     - ready low until edge 141 after the release

A CONFIG taken there answered OK in the middle of the clear sweep, an
UPDATE answered with the pre-reset word of another index and its write was
lost, a row of the sweep was never written, and the slice's assertion that
the sweep and an operation never claim one bank in one cycle fired. We read
the other reset taps too: the stations' ``results_open`` and the slices'
two reset registers gate or clear logic that loads only from the same or an
earlier tap, and the up lanes and pair sum are held at zero until the
slices' own reset has acted, so ready is the only register that changes.
The mend holds ready clear while sync2 or sync3 is low
(``eco/config_core0/reset_taps_ingress.patch``).

Run reset_bench_a (the test, before and after)
----------------------------------------------

``+test=reset_minimum`` (``eco/config_core0/reset_taps_bench.patch``)
drives ``rst_n`` low at one, two and three edges, each with both ports
holding a request from the fall of ready, and checks that neither is taken
before edge 141 after the release, that no response appears before the
first request taken after it, and that every descriptor is invalid and
every word 0 afterwards. It ran chained behind ``+test=sum_mix +seed=4``
in the full run list of each design, on sources with and without the mend:

.. list-table::
   :header-rows: 1

   * - sources
     - without the mend
     - with it
   * - release 1.4, 769 ps
     - FAIL: ``req0_ready high at edge 2288; reset sampled low at 2284,
       released at 2285`` (the same for port 1), then the assertion in
       ``u_slice_l0.u_steer.g_bank[0]``
     - 12 of 12 runs PASS
   * - six-bank derivative, 833 ps
     - FAIL: ``req0_ready high at edge 2160; reset sampled low at 2156,
       released at 2157`` (the same for port 1), then the assertion in
       ``u_slice_l0.u_steer.g_bank[2]``
     - 12 of 12 runs PASS

Every other run passed on both sources without the mend. The assertion
stops the simulator, so the test's own checks print only with
``+verilator+error+limit+1000``. On release 1.4's sources they then show
responses at A + 5 and A + 7, the UPDATE of index 200 answering 0x4d0 (the
pre-reset word of index 232), both held requests taken at edge 3 after the
release instead of 141, and index 32 still reading 0x408 (1032) after the
clear sweep; none comes from the two- or three-edge pulses. The descriptor
check, which the real fault never fails, was seen failing on a planted
fault that keeps map 9's valid bit through reset (9 mismatches).

The test now runs at the end of ``+test=resets``, seeds 6 and 9, since
release 1.4's run list is locked: at six banks those runs grow to 15,542
and 15,573 edges, and all 12 runs pass. Its weaknesses, found by reading:
only slice 0 holds non-zero words before each pulse, so an uncleared row
in slices 1 to 7 would go unseen; map 3's state just after the reset is
seen only through the held UPDATE; and ``slice_steer``'s own checks arm
only after six consecutive low edges of the slice's reset, so they may
never arm after a random start with a three-edge first reset.

Run reset_eco_a (release 1.4's top)
-----------------------------------

``make reset-eco`` on the base's copy: ``reset_taps_derive.py`` found each
ready register's D driver and the input that carries sync2, and took two
spares of control cluster 17, 10.4 and 13.3 um from the gates:

::

  port 0  spare_ctrl17_nand1  NAND2x1_ASAP7_75t_L  NAND of both taps into AOI211x1_ASAP7_75t_SL pin B
  port 1  spare_ctrl17_nor1   NOR2x1_ASAP7_75t_L   NOR of both inverted taps into OA211x2_ASAP7_75t_L pin C
  spares used 12
  loads moved 6
  router violations 0
  cell changes 0
  nets routed again: 39 with wires, 0 removed, 39 in all

The moved ready inputs at the flow's parasitics: setup 224.0 ps at SS and
hold 89.2 ps at FF for port 0, 322.6 and 73.3 ps for port 1.

The derivative's top was built again from synthesis with the mend
(``make b6``, run b6_reset_a): its slice is byte for byte that of release
1.5, and the top's flow figures moved from +7.7 / +9.6 ps to +8.2 / +7.0 ps
(setup at SS / hold at FF, routed).

Flat timing of the mended tops
------------------------------

``make b6-check CHECK=flat-timing`` on the derivative's mended top with its
slice's sign-off views (run reset_flat_a), and ``make core0-check
CHECK=flat-timing`` on release 1.4's mended top with the base's slices (run
reset_flat_b). All four sessions of each passed with every slice port
inside its budget:

.. list-table::
   :header-rows: 1

   * - top
     - setup at SS
     - hold at FF
     - clock spread, SS / FF
   * - derivative, release 1.5 (run b6_checks_d)
     - +3.1 ps
     - +9.6 ps
     - 25.6 / 21.9 ps
   * - derivative, mended (reset_flat_a)
     - +16.0 ps
     - +7.0 ps
     - 23.2 / 24.1 ps
   * - release 1.4 (run release_v1_4)
     - +26.8 ps
     - +7.4 ps
     - 29.9 / 15.7 ps
   * - release 1.4, mended (reset_flat_b)
     - +26.8 ps
     - +7.4 ps
     - 29.9 / 15.7 ps

The derivative's top moved more than the edit: synthesis of the mended RTL
gave a new netlist, which the flow placed and routed again, while release
1.4's top kept every cell in place.

Own checks of the mended tops
-----------------------------

Run reset_checks_a: the station wires of both mended tops and the top
floorplan check on the derivative's routed mended top passed
(``check_top_floorplan: all checks passed``). Run reset_checks_b, on the
derivative's mended top: the latencies on the routed netlist at 833 ps are
13, 15 and 13 cycles (83 s), and scan shift passed through the 20 top
chains with 29,107 flops, none off a chain (209 s). Run reset_checks_c, on
release 1.4's mended top with the base's slices: latencies 13, 15 and 13
cycles on the routed netlist at 769 ps, and scan shift through the 20 top
chains with 35,126 flops; the derivative's slice chains passed again too.
Run reset_checks_d: the spare report on release 1.4's mended top passed 37
of 37 items with the 12 used spares of both edits, and its fault cases
failed the items that they must (``flop:chain``, ``place:location``,
``connections:ties``, ``connections:used``). Run reset_checks_e: the
spare report on the derivative's routed mended top passed 36 of 36 items,
and its fault cases failed theirs.

Sign-off runs
-------------

The base's slice passed sign-off again in this build (run
reset_signoff_slice14_b, 29 passed), for the views that release 1.4's top
reads; a first run (reset_signoff_slice14_a) was stopped because locked
design and case files had been edited in the working tree, which its lock
check failed, and those edits were put back. The derivative's slice passed
too (b6_reset_signoff_slice_a). Of the derivative's mended top, one
sign-off run was killed by the kernel when memory ran out beside the
release run's four top sign-offs (b6_reset_signoff_top_a), and the next was
stopped after its first checks to leave CPUs and memory to the release run
and CI (b6_reset_signoff_top_b). Release 1.4's mended top (run
reset_signoff_top14_a, with ``--record``) passed lock, frozen (10 of 10),
equivalence with the mended RTL (6 of 6), slack (36 of 36; setup +46.4 ps
at SS into ``u_ingress0.count[0]`` from ``req0_valid``, hold +6.4 ps at FF),
IR, gatesim, coverage and the bench with the new test, and was stopped in
DRC (124 of 198 windows) to give its CPUs to the checks above before the
session's end; it has no verdict and wrote no record.

Sign-off and own checks, in the same build
------------------------------------------

The next runs used the same build, whose mended tops a clean clone of
34c09e9 then rebuilt byte for byte (run release_v1_5b, ``runs/release_v1_5.rst``).

The derivative's slice was signed off again with ``--record``, for its
bench, which now holds the test (run b6_reset_signoff_slice_b): SIGNOFF
PASS, 28 passed, and the 18 figures written equal the committed ones.

Beside release_v1_5b, which held four top sign-offs, two runs did not end.
Release 1.4's mended top (reset_signoff_top14_b) passed every check up to
the goals, DRC on 198 windows among them, and the kernel's out-of-memory
killer ended it in the fault cases. The derivative's mended top
(b6_reset_signoff_top_c) was stopped in DRC when free memory fell under
2.5 GB, and the own checks started beside them were stopped after the
kernel had killed the derivative's bench compiler (reset_checks_f). The
release run was then stopped too, and both tops were signed off again side
by side (runs reset_signoff_top14_c and b6_reset_signoff_top_d, ``-j 6``
each). The kernel ended release 1.4's run once more in its fault cases
(six of ten had finished), while the derivative's fault cases and both own
checks ran beside it, and it was started a third time (run
reset_signoff_top14_d, ``-j 8``):

.. code-block:: text

  SIGNOFF PASS map_engine_b6: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS map_engine_1300_metal_eco: 31 passed; not applicable: antenna, rebuilt, record

Both ran with ``--record``, which writes the figures to
``runs/signoff.csv`` in place of comparing them. The derivative's top
passed its 20 fault cases, the new ``reset_taps_ready`` among them, and
its figures moved with the new netlist (11 more synthesized cells,
12,548): setup at SS from +43.1 to +29.6 ps, on a path from port 1's
index unit into the issue unit's lane pairs, hold at FF from +9.5 to +6.1
ps, at a pair station's scan input, cell area from 2,785.3 to 2,818.2
um2, power from 119.58 to 119.68 mW, and IR drop 1.157% as before.
Sign-off's mutant draw left survivors 16, 18 and 108, the classes of the
closure's top survivors 15, 18 and 108 (Verification notes, section Other
survivors). Release 1.4's mended top passed frozen (10 of 10, from the base),
equivalence with the netlist of the mended RTL and its ten fault cases;
its figures stayed within a picosecond: setup +46.4 ps at SS (into
``u_ingress0.count[0]`` from ``req0_valid``), hold +6.4 ps at FF, IR drop
1.43%, and wire length 271,833 um against 271,781. The netlist of the
mended RTL, which equivalence reads, has 12,854 cells against 12,645.

The own checks ran as ``make core0-checks`` and ``make b6-checks``, with
the target check and its fault case, which read the top's sign-off
report, run after the sign-off (runs reset_checks_g and reset_checks_h):

Release 1.4's mended top with the base's slices (run reset_checks_g,
44 min): the hand-off views in ``build/handoff_1300_metal_eco`` and its
eleven fault cases; flat timing in four sessions, setup +26.8 ps at SS and
hold +7.4 ps at FF with spread 29.9 and 15.7 ps, as release 1.4, and its
two fault cases; station wires and their fault case; scan shift through 4
slice chains (3,881 flops) and 20 top chains; the latencies on the routed
netlist at 769 ps, 13, 15 and 13 cycles, with the check failing both
edited logs; the bench, 12 of 12 runs with the read-enable check; the
four-state run; the moved inputs of both edits (worst over the six at SS:
setup 54.6 ps, hold 130.7 ps; at FF: setup 363.3 ps, hold 63.0 ps, flow
parasitics); the spare report, 37 of 37 with 12 used spares, and its four
fault cases, each failing its item; and the targets (SLVT 15.0% slice, 9.2% top, 14.4% assembled; summed IR drop 1.70%) with their two fault cases.

The derivative's mended top (run reset_checks_h, 1 h 25 min): the hand-off views in
``build/handoff_b6`` and their fault cases; flat timing in four sessions,
setup +16.0 ps at SS and hold +7.0 ps at FF with spread 23.2 and 24.1 ps
(as run reset_flat_a), every slice port inside its budget with 12.0 ps
left at the least (``op0``'s early figure at FF at the east slices), and
its two fault cases; station wires and their fault case; scan shift
through 4 slice and 20 top chains; the latencies at 833 ps, 13, 15 and 13
cycles, and their fault cases; the bench, 12 of 12 runs with the
read-enable check (``resets`` with the test, 2.22 and 2.02 s); the
four-state run; the slice's spare report (29 passed, the control kinds
measured at the top only) and the top's (36 of 36; worst reach 23.65 um),
with their fault cases; the floorplan check of the slice and of the top at
placement and routed, with their fault cases; the reach count (every
item hit); the six-bank model (236,232 states in 529 s, each of its five
planted faults caught); and the targets
(SLVT 11.0% slice, 12.4% top, 11.2% assembled; summed IR drop 1.60%)
with their two fault cases.
