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
       random phases, and an access at edge 141 after each release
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
