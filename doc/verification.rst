Verification
============

The engine is verified at its ports by one self-checking testbench,
``map_engine_tb``. It drives both request ports with planned and random
traffic, checks every response against the reference model in issue order,
and measures latency and throughput. Sign-off runs the same bench at both
levels: at the top with the engine as the design, and at the slice level with
the engine around the slice under test. ``make bench`` builds it in
Verilator and runs every run listed in the design file, and the simulator's
four-state run repeats the short ``errors_config`` run from unknown values.

The bench derives each request's issue cycle from its response edge and runs
the reference model in issue order. The two requests of one issue cycle may
take either order, and the model keeps the one that the results show.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - traffic and what it measures
   * - ``test=workload,seed=1``
     - random operations on both ports over a window of 4,000 cycles, gives
       ``ops_per_cycle`` (at least 1.984) and the activity for power
   * - ``test=latency,seed=2``
     - isolated requests to every slice, the farthest pair first, gives
       ``fa_latency_cycles`` and ``sr_latency_cycles``, and checks the
       summed-read slot rule
   * - ``test=hot_bank,seed=3``
     - one word or one bank from both ports in every cycle, forwarding at
       read distances 1 to 3, and same-word pairs in one issue cycle
   * - ``test=sum_mix,seed=4``
     - SUM_LOOKUP against writes to its words, and the answer that passes an
       older SUM_LOOKUP on its port
   * - ``test=errors_config,seed=5``
     - every status code, CONFIG under load and in the first cycle after
       reset, maps that overlap
   * - ``test=resets,seed=6`` and ``seed=9``
     - reset alone and in the middle of traffic, at the minimum length and at
       random phases, and an access at edge 141 after each release; since
       the reset tap mend, then ``reset_minimum`` (below)
   * - ``test=random_start,seed=7`` and ``seed=10``
     - the same from a random start state
   * - ``test=mixed,seed=8``
     - every opcode, bad opcodes and CONFIG at random
   * - ``test=sweep,seed=11``
     - every slice and bank, with both ports, both priorities, each
       forwarding distance and each kind of deferral
   * - ``test=deferral_chain,seed=12``
     - in every slice and bank, from each port, a same-word pair and then
       four accesses of that word on that port alone, each deferred behind
       the one before

Minimum reset
-------------

``reset_minimum`` (``eco/config_core0/reset_taps_bench.patch``) stands for
a pulse of three edges that sync1 takes low at one edge, at two and at all
three: ``rst_n`` is low at one, two and three rising edges, and only this
test lifts the bench's check of the minimum length for the shorter two.
Before each pulse every map is valid and slice 0 holds known words, and
from the fall of ready port 0 holds a CONFIG and port 1 an UPDATE. Neither
may be taken before edge 141 after the release, where both must be; no
response may appear from A + 4 until a request taken at 141 can answer;
afterwards every other map answers NO_MAP and every word reads 0. It fails
on release 1.4's and the derivative's sources without the mend and passes
with it (run record ``runs/reset_taps.rst``). Only slice 0 holds non-zero
words before a pulse, so a row left uncleared in another slice would go
unseen.

SRAM read enables
-----------------

The clock gating in the plan assumes that an SRAM reads only when its bank
has work. ``make bench`` therefore also checks the read enable of each of the
64 SRAMs against the traffic that the bench sent. The rule follows from the
Plan, sections Memory map, Pipeline, Bank pipeline and Reset:

- an operation issued in cycle I reads its bank at edge I + 3, or at I + 4
  when deferred, and a summed read reads bank(p) and bank(D + p) in every
  slice,
- after a release at edge 0 every bank reads one sweep row at each edge from
  7 to 134, and a reset at edge A stops the sweep after edge A + 6,
- nothing else reads.

Each access must find exactly one read of its bank at one of its two edges,
and every read must belong to an access or a sweep row. Requests that a reset
drops never answer, so their issue cycles are unknown. Reads that no access
claims from edge A - 3 to A + 6 around a reset are therefore only counted and
printed.

The check reads the macros' pins by hierarchical names. Sign-off's bench may
not reach inside the design, and its design check fails on such a reference,
so the check is compiled only where ``BENCH_READ_CHECK`` is defined, which
``make bench`` does. Sign-off's bench, coverage and mutant runs and the
netlist runs build the bench without it.

Mutants that the ports cannot see
---------------------------------

Sign-off's mutant run at the top leaves two survivors. Neither changes a
port of the engine.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - survivor
     - mutant
     - outcome
   * - 16
     - ``ren_in`` of the SRAM of bank 0 in ``u_slice_r3`` stuck at 1
     - caught by the read-enable check of ``make bench``, still a survivor
       in sign-off's count
   * - 18
     - bit 5 of ``sweep_row`` in ``u_slice_r1`` inverted at its register
       output
     - not observable at the ports

Survivor 16 ties the macro's read-enable pin high, while the wrapper still
gates the read clock with the real enable. The macro reads only at an edge of
its read clock, so every read returns what it did before and no response
changes. The read-enable check fails on it at the first edge that it checks,
while the slice is still in reset, and then at every edge at which that bank
has no work (``SRAM read at edge 8 with no access or sweep row for it: slice 7
bank 0``). Sign-off's own bench cannot carry this check, so sign-off still
counts the mutant as a survivor.

Survivor 18 changes the order in which the clear sweep of slice 3 visits the
rows. The register holds the row but shows it with bit 5 inverted, and the
next row is the shown row plus one. The shown rows are therefore 32, 1, 34,
3, 36 and so on, with bit 5 flipped at every even step. Every row is written
with zero exactly once, the last one is row 127, and the sweep ends at the
same edge. A request can read a bank no earlier than edge 147 after release
(the read edge of a request accepted at edge 141), while the sweep's last read
is at edge 134 and its last write three edges later. A reset during the sweep
restarts it, and ready stays low until a whole sweep has run. No request can
therefore see a row before the sweep has cleared it, and the forwarding
sources hold no sweep access by then. The plan fixes which rows the sweep
clears and in how many cycles, and no response depends on the order, so no
port-level test can see this mutant. The read-enable check does not see it
either, because the enables are the same in every cycle.

Both mutants were rebuilt in scratch copies of the RTL, with only that pin
tied or that bit inverted, and the bench ran on them with the read-enable
check compiled in. The copy for survivor 18 also printed the rows of its
sweep, which came out as above: 128 different rows, the last two 94 and 127.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - RTL as is
     - survivor 16
     - survivor 18
   * - ``make bench``, the first 11 runs (Verilator)
     - 11 pass
     - 11 fail
     - 11 pass
   * - the simulator's four-state run (``test=errors_config,seed=5``, short)
     - pass
     - fail
     - not run
   * - the first 11 runs in the simulator, four-state
     - 11 pass
     - not run
     - not run

Sign-off's bench and mutant checks pass their bars at both levels with this
bench. The survivor numbers above are those of the top's draw, which still
lists 16 and 18 because its bench is built without the read-enable check.

Slice draw
~~~~~~~~~~

The slice's own draw mutates ``u_slice_r3`` and left six survivors in the
bank pipeline. Two of them change a response, and ``deferral_chain`` now
catches them. The other four cannot be seen at the ports. In run release_v1
the slice's draw leaves exactly these four (18, 98, 102 and 103) and the
top's draw the two above (16 and 18).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - survivor
     - mutant
     - outcome
   * - 1
     - bank 4, ``addr_write`` stuck at 1 in ``operand_select[2]``
     - caught by ``deferral_chain``
   * - 23
     - bank 6, ``~addr_deferred`` stuck at 1 in ``operand_select[0]``
     - caught by ``deferral_chain``
   * - 18
     - bank 5, bit 3 of the multiplexer that loads ``addr_row`` inverted
     - not observable at the ports
   * - 98, 102
     - banks 0 and 7, ``sum_write`` stuck at 1
     - not observable at the ports
   * - 103
     - bank 2, ``data_write`` stuck at 1
     - not observable at the ports

Survivors 1 and 23 act only on a deferred access of lane 0. Survivor 1 gives
a deferred LOOKUP (or the replica 0 read of a summed read) the operand in
``operand_late[0]``, which is that of the last deferred write on the lane.
Survivor 23 ORs ``operand_now[0]`` into the operand of a deferred write. That
register holds a different operand only when port 0 sends another write to
the slice in the next cycle. In both cases the wrong word reaches a port only
when the next access reads it through forwarding or from the SRAM. No run
had a deferral chain of port 0 in those two banks of slice 7.

``deferral_chain`` sends a same-word FETCH_ADD pair on both ports, and then
two FETCH_ADDs and two LOOKUPs of that word from one port in the next four
cycles. Each of them is deferred by the reservation of the one before,
whatever the priority. Only the second operand has bit 0 set, so both
mutants change the answer of the access behind them (for survivor 1,
``expected OK 0x8ea8df52a67bdb47, got OK 0x3c60a46c25028e9a``). The run covers every
slice, bank and port in 977 edges and takes under 0.1 s.

Survivor 18 inverts bit 3 at the multiplexer output, not only in the reset
value, so ``addr_row`` holds the row with bit 3 inverted in every cycle. The
SRAM's read row, ``data_row``, ``sum_row``, ``result_row`` and the write row
are all copies of ``addr_row``, and the forwarding compares only these copies
with each other. The bank therefore keeps row r in row r xor 8. The clear
sweep still writes all 128 rows before ready rises, and the read enables do
not change.

Survivors 98, 102 and 103 make every access of the bank write its result
back, LOOKUPs and summed reads included. Such an access has a zero operand
and ``data_zero_old`` low, so its result is the word that it read through
forwarding. The bank writes in read order, so the extra write puts back the
word that the row already holds. A read of that row at the same edge takes
``older_value``, as it does behind every write, so the undefined read data is
never used.

We rebuilt the bench on copies of the RTL with the mutant in one bank of
``u_slice_r3`` and ran all 12 runs with the read-enable check. Survivors 1
and 23 also ran in sign-off's build, without the check, with the same result.
Probes in those copies compared each extra write of survivors 98, 102 and
103 with the word in its row, and recorded the rows of every sweep of
survivor 18.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - all 12 runs (Verilator)
   * - as is
     - 12 pass
   * - survivor 1
     - ``deferral_chain`` fails, and ``sum_mix`` with default initial
       values only
   * - survivor 23
     - ``deferral_chain`` fails, 11 pass
   * - survivor 18
     - 12 pass, each of 27 sweeps writes 128 different rows
   * - survivors 98, 102, 103
     - 12 pass, about 2,000 extra writes each, none of which changes a row

The stimulus of a run is not fixed by ``+seed`` alone. ``clk`` has no
initial value, so when the simulator starts variables at ones, setting it
to 0 at time 0 is a falling edge. That edge runs the bench's cycle once more
and moves the random generator on by two draws. Sign-off's mutant runs start
at ones, so ``sum_mix`` sends them different traffic from ``make bench`` and
misses survivor 1 there. We have left this as it is for now, because a fix
changes the traffic of every run.

Release 1.1
-----------

In release 1.1 a SUM_LOOKUP of a shared map is carried out as a LOOKUP. The
bench of release 1.1 is the 1.0 bench with ``eco/bench.patch`` applied to its
copy in ``build/eco``. It keeps every 1.0 check and the same twelve runs with
the same seeds, and the new traffic goes into those runs. The figures below
come from these runs:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what was run
   * - tb_eco
     - the patched bench on the patched RTL, built as ``make bench`` builds
       it (Verilator, read-enable check compiled in, 0.833 ns), all 12 runs
   * - tb_eco_on_v10
     - the patched bench on the 1.0 RTL as committed
   * - tb_eco_v10, tb_v10_committed
     - the 1.0 bench on the 1.1 RTL and on the 1.0 RTL
   * - eco_faults
     - each fault patch on a fresh copy of the patched RTL, in sign-off's
       build of the bench with the RTL's assertions, and the five that an
       assertion catches first again without them
   * - signoff_eco_function
     - the ECO configuration's function run:
       ``signoff run signoff/map_engine_eco.toml --only
       design,bench,coverage,mutants`` after ``make eco-sources``
   * - signoff_fault_check
     - the eight ``[[fault]]`` entries in a scratch copy of the ECO
       configuration, ``--only faults``

Summed flag
~~~~~~~~~~~

The bench now takes a response as a summed read only when it is a SUM_LOOKUP
with OK on a map that is per-CPU in its issue cycle. It keeps each map's type
by issue cycle, from the CONFIGs that have answered, and clears it at every
reset. A SUM_LOOKUP with OK at edge n issued at n - 12 if its map was per-CPU
then, and at n - 10 if it was shared then. A CONFIG that changes the type in
cycle n - 12 or n - 11 leaves only one of the two possible, because nothing
issues beside a CONFIG or in the cycle after it. When the issue cycle is
processed, the flag is compared with the reference model's type in that
cycle, and a mismatch fails the run (``... answered at edge N as a summed
read, but its map is shared in issue cycle I``).

The flag drives the slot rule's prediction, the check of one summed read per
cycle, the latency figures and the ring of issue cycles. Only an older summed
read may be passed by the response behind it. A SUM_LOOKUP of a shared map is
never passed, and it may itself pass a summed read (``shared_sum_passes``).
The check that requests dropped by a reset were due to answer before it
allows 13 edges for a SUM_LOOKUP of a shared map.

Reference model
~~~~~~~~~~~~~~~

The model no longer returns NOT_PERCPU, so a SUM_LOOKUP of a shared map goes
through the NO_MAP and RANGE checks. A new function ``summed`` holds for a
SUM_LOOKUP with OK on a map that is per-CPU in the model's table. A
SUM_LOOKUP of a shared map returns the word at base + index of the shared
region, and the model lists that one word as touched, so the read-enable
check expects a read of one bank.

Status 3
~~~~~~~~

Every response on either port fails the run if its status is 3, before its
tag is looked up (``port P: reserved status 3 returned at edge N ...``).
``errors_config`` still requires statuses 0, 1, 2, 4 and 5 to appear, and no
longer 3. In the patched RTL status 3 is only a constant in ``map_pkg``, and
no line or branch is reachable only through it, so coverage needs no
exclusion for it.

New traffic
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - added traffic
   * - ``workload``
     - 1% SUM_LOOKUPs of the shared maps 1, 3 and 5, taken from the LOOKUP
       share, which is now 11%. The bank mix does not change. The limit of
       0.3% now counts summed reads only, and the run fails if the steady
       window holds no SUM_LOOKUP of a shared map. In run tb_eco the window
       held 23 summed reads and 69 shared SUM_LOOKUPs among 7,977 requests
   * - ``latency``
     - isolated shared SUM_LOOKUPs to every slice, the farthest pair first,
       in and out of the windows of maps 3 and 5, one and two cycles behind
       a summed read on the same port, a summed read right behind one, and
       pairs in one cycle on both ports (with a summed read, with another
       shared one, with a write of its word)
   * - ``hot_bank``
     - 200 cycles of FETCH_ADD and SUM_LOOKUP of one shared word from both
       ports, and exact back-to-back FETCH_ADD and SUM_LOOKUP of one word on
       one port (maps 1 and 3)
   * - ``sum_mix``
     - shared SUM_LOOKUPs and FETCH_ADDs at four shared positions in the
       random mix, a shared SUM_LOOKUP right behind a summed read with
       requests behind it, and against writes of its word on the other
       port. The run fails if no shared SUM_LOOKUP passes a summed read, and
       13 did in run tb_eco
   * - ``errors_config``
     - shared SUM_LOOKUPs in and out of range on maps 1, 3, 5 and 11, eight
       CONFIGs that turn map 15 between shared and per-CPU with a SUM_LOOKUP
       one or two cycles behind at exact latencies, and SUM_LOOKUPs behind
       each CONFIG of map 2 under full load. In run tb_eco 18 SUM_LOOKUPs
       changed type between acceptance and issue
   * - ``mixed``
     - the random CONFIGs of map 8 switch it between shared and per-CPU
   * - ``sweep``
     - a shared SUM_LOOKUP at forwarding distances 1 to 3 behind a
       FETCH_ADD of its word, in every slice and bank, and 896 exact cases
       in which it issues beside a request of the other port to a reserved
       bank, which is deferred, and neither may wait. That bank runs over
       the other banks of its slice and over its own bank in the other
       slices
   * - ``resets``, ``random_start``
     - the read-back after each reset reads every other shared position
       with SUM_LOOKUP, and the traffic around the resets contains shared
       SUM_LOOKUPs
   * - ``deferral_chain``
     - unchanged

The new generators change the random traffic of ``workload``, ``sum_mix``,
``errors_config``, ``mixed``, ``resets`` and ``random_start``, and the end of
``sweep``. Every run now prints how many SUM_LOOKUPs with OK were summed
reads, how many were on shared maps, and how many were on a map that changed
type between acceptance and issue.

Results
~~~~~~~

The patched bench passes all 12 runs on the patched RTL (run tb_eco). The
latency run requires exactly 13 cycles for every shared SUM_LOOKUP that did
not wait, and reports it as ``shared_sum_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - runs
   * - ``fa_latency_cycles``
     - 13
     - tb_eco, signoff_eco_function
   * - ``sr_latency_cycles``
     - 15
     - tb_eco, signoff_eco_function
   * - ``shared_sum_latency_cycles``
     - 13
     - tb_eco, signoff_eco_function
   * - ``ops_per_cycle``
     - 1.9943
     - tb_eco, signoff_eco_function

Each bench was also run on the other release's RTL. The patched bench fails
on the 1.0 RTL in every run that sends a SUM_LOOKUP, and its first mismatch is
the status 3 check, followed by the model's ``expected OK ..., got
NOT_PERCPU`` and a missing SRAM read.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bench
     - 1.0 RTL
     - 1.1 RTL
   * - 1.0
     - 12 pass (run tb_v10_committed)
     - ``errors_config`` and ``mixed`` fail, 10 pass (run tb_eco_v10)
   * - 1.1
     - 11 fail, ``deferral_chain`` passes (run tb_eco_on_v10)
     - 12 pass (run tb_eco)

::

   workload: MISMATCH edge 238: port 0: reserved status 3 returned at edge 239 with tag 45
   errors_config (1.0 bench): answered at edge 239, 13 edges after acceptance (under 15)
   mixed (1.0 bench): port 0 issued tags 138 and 140 in one cycle 320

The ECO configuration's function run (run signoff_eco_function) gave SIGNOFF
PARTIAL, because only these four checks were run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - design
     - pass, 14 of 14
   * - bench
     - pass, 15 of 15, all 12 runs in 2.65 s
   * - coverage
     - pass, lines 100% (530 of 530), branches 100% (158 of 158), nothing
       uncovered
   * - mutants
     - pass, 28 of 30 caught (93.3%, bar 85%), 3 others proved equivalent
       and 1 set aside. Control mutants 20 of 20 (bar 70%). The survivors
       are 16 and 18, the same two as in release 1.0 (section Mutants that
       the ports cannot see)

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - RTL
     - workload traffic
     - ``ops_per_cycle``
     - run
   * - 1.1
     - release 1.1, with shared SUM_LOOKUPs
     - 1.9943
     - tb_eco, signoff_eco_function
   * - 1.0
     - release 1.1 (the run fails on status 3)
     - 1.9943
     - tb_eco_on_v10
   * - 1.0
     - release 1.0
     - 1.9952
     - release_v1, tb_v10_committed
   * - 1.1
     - release 1.0
     - 1.9952
     - tb_eco_v10

Release 1.1 meets the 1.984 goal. For the same traffic both releases give
the same figure, so this mix does not show what a summed read loses when it
meets a shared SUM_LOOKUP in one of its banks (Design review, DR-16).

Fault patches
~~~~~~~~~~~~~

The ECO configuration lists eight fault patches, ``tests/cases/eco_*.patch``,
each with ``fails = "bench"``. Each plants one mutant of the 1.1 lines in the
patched index unit. The failing runs are counted in run eco_faults, with the
RTL's assertions and, where an assertion is the first catch, without them.
Run signoff_fault_check gave 8 of 8, with the first catch in the last column.
Where that catch is a port check, the count without assertions was not taken.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - patch
     - fault
     - runs failing, with assertions and without
     - first catch
   * - ``eco_all_slices``
     - a shared SUM_LOOKUP is steered to all eight slices
     - 11, 6
     - ``workload``, assertion ``lane_once`` of the pair station
   * - ``eco_kind_dropped``
     - ``op_kind`` is the raw opcode
     - 11, 9
     - ``workload``, assertion ``sum_together``
   * - ``eco_kind_inverted``
     - the condition that forces ``KIND_LOOKUP`` is inverted
     - 11, 11
     - ``workload``, assertion ``lane_once``
   * - ``eco_kind_stage2``
     - ``op_kind`` is forced from the stage-2 flag, not from ``op_sum``
     - 11, 9
     - ``workload``, assertion ``lane_once``
   * - ``eco_not_percpu``
     - NOT_PERCPU is answered again
     - 11
     - ``workload``, the status 3 check
   * - ``eco_range_skipped``
     - a shared SUM_LOOKUP skips the range check
     - 3 (``latency``, ``errors_config``, ``mixed``)
     - ``latency``, ``expected RANGE 0x0, got OK 0x0``
   * - ``eco_second_bank``
     - a shared SUM_LOOKUP also takes the second bank of a summed read
     - 1 (``sweep``)
     - ``sweep``, ``answered at 6488, expected 6487 (latency 14,
       expected 13)``
   * - ``eco_sum_any_map``
     - ``op_sum`` is set without the per-CPU term
     - 11, 11
     - ``workload``, assertion ``sum_together``

In the ECO configuration's full sign-off, its faults check failed the bench
on each of the eight, 8 of 8 (run release_v1_1).

The patches name ``build/eco/rtl/top_index_unit.sv``. Where ``build`` is a
symbolic link, ``patch -p1`` from the checkout refuses to write through it,
and ``patch -p2 -d build`` must be used instead. Sign-off's fault copies have
no link and apply all eight.

Weaknesses and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``eco_second_bank`` changes no data. It shows only as a one-cycle wait, and
  only the bank-use section of ``sweep`` catches it. The read-enable check
  does not see it.
- Five of the eight faults are caught first by the RTL's assertions.
  Without the assertions the port checks still catch those five, in fewer
  runs, and the other three are caught first by a port check.
- Random traffic rarely meets a SUM_LOOKUP while its map changes type (none
  in ``mixed``). The directed cases of ``errors_config`` cover it (18 in run
  tb_eco).
- The workload mix is too sparse to show the throughput cost of the change,
  since 1.0 and 1.1 give the same 1.9943 for the same traffic.
- The simulator's four-state run was not part of these runs. The short
  stimulus of ``errors_config`` passes in Verilator (run tb_eco), and the
  four-state run of the patched bench passes in run release_v1_1.
- On the ECO's routed netlist, sign-off's gate-level runs of every bench run
  pass, and the latency run gives 13, 15 and 13 cycles (run release_v1_1).

Release 1.2
-----------

The 1.3 GHz grade runs the bench of release 1.1 unchanged: the locked
``tb/map_engine_tb.sv`` and ``tb/map_ref_model.sv`` with ``eco/bench.patch``,
on the 1.1 sources. Sign-off adds ``+period_ns=0.769`` to every run, and the
own checks give the bench the same period (``BENCH_PERIOD`` and
``NETLIST_BENCH_PERIOD`` in ``GRADE_CHECKS``). The grade changes no RTL, so
the bench's cycle counts are those of release 1.1.

- Sign-off of ``map_slice_1300`` and ``map_engine_1300`` runs all twelve
  bench runs on the RTL and the gate-level runs on the synthesized and the
  final netlists of each level, with coverage and mutants (run
  release_v1_2). The grade's mutant draw and coverage are those of the 1.1
  sources; the survivors are the ones listed for release 1.1.
- On the grade's routed netlist the latency run gives 13, 15 and 13 cycles
  at 769 ps, the project's bench build passes all twelve runs, and the
  simulator's four-state run ends on BENCH PASS (run release_v1_2).
- The scan shift runs through the grade's 4 slice chains and 20 top chains
  with no mismatch (run release_v1_2).

Release 1.3
-----------

The spare base runs the grade's bench unchanged at 769 ps, since its RTL is
the grade's. The spares add no logic that the bench can see: their outputs
are open, and a spare flip-flop's QN reaches only the next scan input.

- Sign-off of ``map_slice_1300_spare`` and ``map_engine_1300_spare`` runs
  every bench run on the RTL and the gate-level runs on both netlists of
  each level, with coverage and mutants. Equivalence of each level's final
  netlist with its synthesized one passes with the spares in it (run
  release_v1_3c).
- On the base's routed netlist the latency run gives 13, 15 and 13 cycles at
  769 ps, all twelve runs pass, and the four-state run ends on BENCH PASS
  (run release_v1_3c).
- The scan shift runs through the base's 4 slice chains and 20 top chains,
  with the 24 spare flip-flops of each slice and the 46 of the top on them,
  with no mismatch (run release_v1_3c).
- The spare report of each level checks every spare against its plan, and
  its three fault cases fail on exactly their items. The metal-only stage's
  five fault edits stop it with their own messages before any routing.
- The dry runs' changes keep the function. Equivalence of each changed
  netlist with the base's synthesized netlist passes, and the bench was not
  run on them (runs metal_dry_slice and metal_dry_top).
- The base's scan input trim removes one hold buffer from chain 13. Scan
  shift through every top chain, the equivalence of the base's final
  netlist and the latency runs on the routed netlist ran on the trimmed
  top (run release_v1_3c); flat timing judged the trim against the slices'
  scan input budgets at SS and FF (run spare_top_e).

Release 1.4
-----------

In release 1.4 only core 0 may write the descriptor table (Interface,
Descriptor table). The RTL, the reference model and the bench of release 1.1
are patched by the patches in ``eco/config_core0``, which make applies to a
copy of release 1.1's patched sources in ``build/eco_config_core0``.

- The model answers a CONFIG from cores 1 to 15 with CONFIG_REJECTED and a
  value of 0, and writes nothing, whatever the operand.
- The bench's set-up CONFIGs come from core 0, so every earlier run keeps
  its intent, and the throughput run configures from core 0. The random
  traffic of ``mixed`` sends half its CONFIGs from core 0 and the rest from
  any core, with the model deciding each outcome.
- A request can carry its own expected status and value, which the bench
  checks beside the model, and a mark that records the edge at which it was
  accepted, so a case can prove that two requests were back to back or in
  one cycle.
- The test ``config_cores`` loads known words into map 6 and follows every
  CONFIG with operations on that map, so a CONFIG that writes when it must
  not shows in the next answers. It covers a CONFIG from each of cores 1 to
  15 on each port with six kinds of operand, valid = 0 included, 17
  back-to-back pairs on one port in each of four passes (core 0 behind
  another core and the reverse, every opcode ahead), CONFIGs from core 0
  and core 7 on both ports in one cycle in both orders, a rejected CONFIG
  among operations on the same map on the other port, and a rejected
  CONFIG as the first request after reset and after a minimum-length reset.
- Sign-off allows twelve runs. ``config_cores`` takes the place of the
  ``mixed`` run of seed 8, whose traffic then follows in the same run after
  a reset of its own (``+then=mixed``), so the twelve runs of release 1.1
  keep their traffic.

Sign-off of ``map_engine_1300_metal_eco`` runs the bench, coverage, mutants
and ten fault cases. Nine are mutants of the new logic (each core bit left
out, the CONFIG decode dropped, the core field or the CONFIG decode taken
from the request ahead, status bit 0 or bit 2 not set) and one plants a
gap in a back-to-back pair of the bench's own cases, which its acceptance
marks must fail. Sign-off's own mutant draw did not land on the new lines;
its two survivors are those of release 1.1 above.

Weaknesses that stay:

- That a rejected CONFIG starts no re-read is judged by results alone: the
  operations behind it see the old descriptor. No check counts its cycles,
  since the Interface gives a CONFIG's cost only as about two cycles, apart
  from the exact latency of 13 of a rejected CONFIG on an idle engine.
- The two mutants that read the request ahead already fail at the first
  request after reset. Whether the back-to-back pairs alone would kill them
  was not measured.

Release 1.5
-----------

The six-bank derivative runs release 1.4's bench, reference model and issue
model on release 1.4's sources, with the patches of ``b6/`` applied to a copy
in ``build/b6`` (``make b6-sources``). ``b6/banks.patch`` sets ``BANKS`` = 6
in the package, and the bench and the reference model take their sizes from
there, apart from the sweep tables below.

Bench at six banks
~~~~~~~~~~~~~~~~~~

The locked bench did not run unchanged. Its ``sweep`` test visits every bank
of every slice through a shuffled table of 64 entries, written for eight
slices of eight banks. At six banks entries 48 to 63 name slices 8 to 10, so
run 11 fails at edge 258 with ``bench placed a shared word in the wrong
bank``. The other eleven runs passed (``make bench`` on the unpatched
sources, ahead of run b6_function_a).
``b6/bench_sizes.patch`` sizes the table and the five sweep loops as
``SLICES`` x ``BANKS`` (48) and places the second word of a pair half the
table away. No other line of the bench changes.

``b6/bench_tests.patch`` adds the test ``map_each`` (below), which follows
``deferral_chain`` in run 12 (``+then=map_each``), so the bench keeps
sign-off's twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - b6_function_a, ``map_engine_b6``
     - bench, coverage and mutants pass: lines 530 of 530, branches 158 of
       158, mutants 27 of 30 caught (3 proved equivalent), control mutants
       19 of 20
   * - b6_function_a, ``map_slice_b6``
     - bench, coverage and mutants pass: lines 217 of 217, branches 58 of 58,
       mutants 28 of 30 caught (1 proved equivalent), control mutants 17 of
       20
   * - b6_map_each_a (``make bench`` with the read-enable check, 833 ps)
     - 12 of 12 pass with ``map_each`` in run 12: 1.9943 operations a cycle,
       latencies 13, 15 and 13 cycles

Run b6_function_a was made before ``map_each`` existed, and so were the
sign-off runs of the second pass (b6_signoff_slice_d and b6_signoff_top_b),
whose bench, coverage and mutants passed on the same twelve runs without
it. Run b6_function_b repeats bench, coverage and mutants on both
configurations with ``map_each``, and the fault cases on the top's: every
run passes, lines and branches stay at 100%, and survivor 12 of the top's
draw is caught.

Reach at six banks
~~~~~~~~~~~~~~~~~~

The words that only six banks produce are counted by ``make b6-reach``,
which binds ``b6/reach_monitor.sv`` into the steering of every slice and adds
up its lines over the twelve runs with ``b6/reach_count.py``. An item without
a hit fails, and so does a replica-1 read in a row other than w div
``BANKS`` + D div ``BANKS`` + 1 after a carry.

.. list-table::
   :header-rows: 1

   * - item
     - hits over 12 runs (b6_reach_a)
     - first run with a hit
   * - a same-cycle pair in banks 5 and 0 (the residue wrap)
     - 11,042
     - 1
   * - a summed read whose replica-1 word carries into the next row
     - 21,816
     - 1
   * - the last per-CPU word (index 255)
     - 427
     - 1
   * - the last shared word (index 2,047)
     - 109
     - 1

No replica-1 read went to a wrong row. Runs 3 (``hot_bank``) and 12
(``deferral_chain``) reach no wrap pair, and run 12 reaches no item at all.
Counting run 12's log alone is the failing input: the count ends with
``REACH FAIL`` on all four items.

Fault cases
~~~~~~~~~~~

The eighteen fault cases of releases 1.1 (``eco_*``) and 1.4 (``core0_*``)
are written again for ``build/b6`` by ``b6/cases/generate.py``, which takes
each case from ``tests/cases/`` and places its hunks in the six-bank files,
and fails a hunk that would apply with an offset or fuzz. They stand in the
fault list of ``signoff/map_engine_b6.toml`` beside the new case below. The
top's sign-off of the second pass (run b6_signoff_top_b) caught all 18,
and run b6_function_b, with ``map_each``, caught all 19: the new case fails
in run 12 on a LOOKUP of map 9 behind its CONFIG.

Survivor 12 and ``map_each``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 12 of the top's draw inverts bit 2 of the map number that entry 9's
valid bit is compared with. A CONFIG to map 13 then writes entry 9's valid
bit, and a CONFIG to map 9 writes the rest of entry 9 but not its valid bit.
The bench writes map 9 only in ``workload``, with valid = 0, which entry 9
already holds after reset, and map 13 only in ``errors_config``. No answer
of the twelve runs changed.

``map_each`` starts from a reset, writes each of the 16 maps alone and clears
it again, and looks up every map on both ports behind each CONFIG. A CONFIG
whose valid bit lands in another entry is then answered with NO_MAP where OK
is due, or with another status where NO_MAP is due. The case ``b6/cases/b6_map_write_bit2.patch`` plants
survivor 12 in ``build/b6``, and sign-off's fault check expects the bench to
fail it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL (``make bench``, read-enable check)
     - all 12 runs
   * - as is (b6_map_each_a)
     - 12 pass
   * - survivor 12 planted (b6_map_each_a)
     - 11 pass; run 12 fails in ``map_each``, on the LOOKUPs of map 9
       behind its CONFIG (``expected OK 0x0000000000000000, got NO_MAP``)
       and behind the CONFIG of map 13 (``expected NO_MAP ..., got RANGE``)
   * - bit 2 inverted in every entry (b6_map_each_a)
     - 10 fail, ``sum_mix`` and ``sweep`` pass; run 12 fails in
       ``map_each``

Other survivors
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - survivor
     - mutant
     - outcome
   * - top 15
     - ``addr_valid`` of bank 0 in ``u_slice_r3`` stuck at 1 at the SRAM's
       read enable
     - the class of release 1.0's top survivor 16: the read-enable check
       of ``make bench`` fails all 12 runs on it, each first at edge 16
       (run b6_survivor15), and sign-off still counts it
   * - top 18
     - bit 5 of the clear sweep's row in ``u_slice_r1`` inverted
     - the class of release 1.0's top survivor 18: the sweep visits the rows
       in another order and still clears all 128
   * - slice 18
     - bank 5, bit 3 of the multiplexer that loads ``addr_row`` inverted
     - release 1.0's slice survivor 18: not observable at the ports
   * - slice 26
     - bank 4, bit 6 of the reset value of ``data_row`` inverted
     - not observable at the ports
   * - top 108, slice 98, 101, 108
     - ``result_write``, ``sum_write`` or ``data_write`` of one bank stuck
       at 1
     - the class of release 1.0's slice survivors 98, 102 and 103: a
       LOOKUP or summed read writes back the word that it read

Survivor 26 changes ``data_row`` only while ``data_valid`` is reset to 0 with
it. The reset value moves on to ``sum_row`` and ``result_row`` beside valid
bits that are also 0, and each of those rows reaches a forwarding compare or
the SRAM's write enable only under its valid bit. The first edge after reset
loads ``data_row`` from ``addr_row``, so the value is gone before any access
arrives, and no case can show it at the engine's ports.

Models at six banks
~~~~~~~~~~~~~~~~~~~

``make b6-model`` checks the issue model of release 1.4 with ``BANKS`` = 6
and ``REPLICA_BANK_STEP`` = 4 (D mod 6) in a copy in ``build/model_b6``,
with each planted fault of ``make model`` beside it. At two slices the clean
run reached the 300 s limit on shared cores, so these runs keep one slice of
six banks. The
clean run at one slice took 442 s on two cores of its own, also past 300 s,
and ``b6/function.mk`` gives these runs a limit of 900 s. This breaks the
rule that a model ends within five minutes.

.. list-table::
   :header-rows: 1

   * - run (b6_model_a)
     - expected
     - states
     - rules fired
     - seconds
     - result
   * - ``issue_stage``
     - pass
     - 236,232
     - 26,859,372
     - 442
     - no error found
   * - ``issue_old_config``
     - request starves at the issue stage
     - 190,205
     - 14,536,909
     - 233
     - caught
   * - ``issue_bubble_flips``
     - request starves at the issue stage
     - 208,227
     - 14,600,866
     - 239
     - caught
   * - ``issue_no_slot_rule``
     - two responses in one cycle of a port
     - 110,435
     - 2,213,203
     - 34
     - caught
   * - ``issue_no_bubble``
     - operation issued with a stale descriptor
     - 1,280
     - 4,864
     - 0
     - caught
   * - ``issue_shared_summed``
     - two responses in one cycle of a port
     - 122,661
     - 2,157,926
     - 34
     - caught

Beyond the cuts of the issue model in the Model checking note (section What
the models leave out), the six-bank runs leave out:

- the second slice, so two requests in one bank number of two slices, which
  must both issue, are never formed, and a rule that ignores the slice is
  not seen
- the row of a request, so the row multiply by ``ROW_SCALE`` (1366) and
  the replica-1 carry are judged by the bench and ``make b6-reach`` only
- the bank model, which has no bank count and is the same as at eight banks

Weaknesses
~~~~~~~~~~

- The bench of the derivative is not the locked bench. ``sweep`` runs with
  tables sized by ``b6/bench_sizes.patch``, and run 12 adds ``map_each``.
- The issue model at six banks runs one slice, and its limit of 900 s is
  past the five minutes that the models are held to.
- ``map_each`` checks the valid bit of each entry alone. Base, length and
  type are judged by the LOOKUPs of one map at a time over 8 words, and
  never at the ends of the array.
- The second pass's full sign-off ran the bench without ``map_each``; its
  bench, coverage, mutants and fault cases with it are run b6_function_b,
  which is not a full sign-off run.
- No path of the six-bank logic (the row multiply, the residue arithmetic,
  the descriptor table's base residue) has a test that targets its timing.
  The bench runs at 833 ps in zero-delay simulation.
