Model checking
==============

Two small Murphi models check the ordering rules of the engine before the
bank and issue RTL exist. The bank model follows one slice's bank pipelines
edge by edge, and the issue model follows the issue stage with both ports.
Both are checked with rumur, and ``make model`` (the include
``model/model.mk``) runs them, together with one planted fault for each rule
that a model must catch.

Bank pipeline model
-------------------

The model (``model/bank_pipeline.m``) contains two lanes, two banks of two
rows, and words taken mod 4. FETCH_ADD adds 1, UPDATE writes 2, and LOOKUP
and SUM_LOOKUP read. A summed read reads its row in both banks in one cycle
and adds the two words in the replica adder. Banks and rows are scalarsets,
so symmetric states are stored once.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - register
     - contents
   * - lane ingress
     - the access that arrived at this edge, with its defer bit
   * - lane hold
     - a deferred access, for one cycle
   * - read stage
     - the access whose SRAM read edge was this edge, and the read data
   * - match flags
     - row match and valid against the three entries, computed in the
       cycle before the read edge and registered at it
   * - sum register
     - result and old value of the access read one edge earlier
   * - result register
     - the access read two edges earlier, which writes the SRAM at the
       next edge
   * - older entry
     - the access read three edges earlier, also the delay register of a
       non-deferred access

An access that arrives at edge e reads at e+1, or at e+2 if deferred. The
select in the cycle after the read edge takes the youngest matching entry,
else the SRAM data. The result register writes the SRAM exactly three edges
after the access's own read edge. A non-deferred access leaves for the
result lane from the older entry and a deferred one from the result register,
both at e+5. LOOKUP and SUM_LOOKUP skip the write but enter the entries with
the value they read.

A read of a row that is written at the same edge returns an undefined value.
We model it as a value outside the word range, which the adder carries
along, so any use of it shows up at a response or in the memory. This is
stricter than a random value, which could happen to match.

The two lanes are fed by a copy of the issue rules: the first request takes
its banks in the next cycle unless a deferral of the previous cycle holds
one, and the second reads after the first in every shared bank, or waits. A
ghost memory is updated in issue order at arrival, and the expected response
of each access moves along a five-entry queue per lane. The checks are:

- every response equals the issue-order result, in its own cycle and lane
- one access per bank and cycle
- after six idle cycles the pipeline is empty and the SRAM equals the ghost
  memory (the pipeline drains)

A run issues three accesses at any times on either lane and then drains.

Issue stage model
-----------------

The model (``model/issue_stage.m``) contains both ports' stage-3 registers,
two slices of three banks, and a summed read that uses bank b and bank b+1
(mod 3) in both slices. Requests are single-word operations (slice, bank),
error responses, SUM_LOOKUP and CONFIG. A port's stage-3 register takes any
new request at the edge at which it issues or is empty, which covers every
sequence that the ingress can deliver. This includes a port that stays idle
while priority is at either port. The descriptor
table is reduced to a version bit that every CONFIG toggles, and each
request carries the version that it read at stage 2.

The issue rules are modelled as the design will implement them:
reservations per slice and bank from the previous cycle's deferrals,
alternating priority, the first and second request rules, one SUM_LOOKUP per
cycle, the response slot rule, and CONFIG issuing alone with one cycle of
re-evaluation after it. The checks are written apart from the rules:

- each bank is used at most once per cycle
- each bank executes its accesses in issue order
- no two responses claim one cycle of a port, with a response slot register
  per port that is set at issue + 10 or issue + 12
- CONFIG issues alone, and every operation issues with the current
  descriptor version
- no request waits at the issue stage for more than 4 cycles

rumur's liveness property only asks that a good state stays reachable. A
CONFIG that hangs while the other port is idle still passes it, because
traffic on the other port could release it. We therefore check a bounded
wait with a counter per port.

Runs
----

All figures below come from one run of ``make -f model/model.mk model`` in
the repository on 2026-12-22, 23:08 to 23:12 UTC (rumur 2025.02.02, gcc 12.4,
2 threads pinned to two cores, 3 min 32 s for all eight runs). The counts and
times are those that the make target wrote into ``build/model/*.result``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - bank_pipeline
     - pass
     - 129,841
     - 635,396
     - 13 s
   * - issue_stage
     - pass
     - 141,588
     - 8,005,620
     - 82 s

The bank model with four accesses per run was cut down to three. With four
it had explored 2.8 million states after 318 s with 1.3 million still queued,
and did not finish within five minutes. The verifier of the bank model uses
one of its two threads for most of the run, so more threads would not help.

Planted faults
--------------

Each fault is switched in by a constant of the model. Every one of them was
caught, and ``make model`` fails if one of them stops being caught. A failing
run stops at the first error found, and with two threads that point depends
on the schedule, so its state count changes from run to run.

The make target's own checks were each seen to fail once on a bad input: a
faulty model expected to pass, the correct model expected to fail, a
constant that the model does not contain, and a path without rumur.

.. list-table::
   :header-rows: 1
   :widths: 22 38 25 15

   * - run
     - fault
     - caught by
     - states, time
   * - bank_two_entries
     - no older entry, so two forwarding entries
     - response equals the issue-order result
     - 13,677, 1 s
   * - bank_fixed_writeback
     - write-back at a fixed stage four edges after arrival, from the sum
       register for a deferred access, and the deferred write lost when
       both fall on one edge (the fixed write-back case of the design
       review)
     - memory equals the issue-order result after draining
     - 111,482, 7 s
   * - issue_old_config
     - CONFIG issues only while its port holds priority
     - request starves at the issue stage
     - 77,126, 39 s
   * - issue_bubble_flips
     - priority also flips in the re-evaluation cycle after a CONFIG
     - request starves at the issue stage
     - 106,931, 43 s
   * - issue_no_slot_rule
     - no wait two cycles after a SUM_LOOKUP on the same port
     - two responses in one cycle of a port
     - 27,853, 4 s
   * - issue_no_bubble
     - no re-evaluation cycle after a CONFIG
     - operation issued with a stale descriptor
     - 12,108, 1 s

A separate run of the issue model with ``WAIT_LIMIT`` set to 3 (one thread,
the same day) failed after 106,254 states and 75 s, so 4 cycles is the tight
bound for this model.

Findings and decisions
----------------------

The bank pipeline as planned passed without change. The issue rules needed
two decisions, and the runs fixed two numbers that the specification should
state.

- CONFIG obeys the response slot rule. A CONFIG answers at issue + 10, so it
  must wait a cycle when its port issued a SUM_LOOKUP two cycles earlier,
  like every other non-summed request. The first issue run, which exempted
  CONFIG, failed with a SUM_LOOKUP and a CONFIG of port 1 answering in one
  cycle while port 0 was idle (55,431 states, 23 s).
- Priority does not flip in the re-evaluation cycle after a CONFIG. If it
  flips there, a port that sends CONFIGs back to back gets priority in every
  issue cycle and starves the other port (run issue_bubble_flips).
- A CONFIG issues when its port holds priority or the other port presents
  no request at the issue stage. It waits when the other port presents a
  request, even one that cannot issue in that cycle. The old rule hangs with
  the other port idle (run issue_old_config).
- A request waits at most 4 cycles at the issue stage. The worst case is a
  CONFIG on port 1 that waits once because port 0 presents a request, once
  for the slot rule after its own SUM_LOOKUP, once while a CONFIG of port 0
  issues, and once in the re-evaluation cycle after it.
- When two accesses of one issue cycle share a bank, the second in priority
  order is the deferred one. The slice takes the non-deferred access as the
  earlier one, since it never sees the priority bit.
- A SUM_LOOKUP reads both of its banks in the same cycle. It is deferred when
  any of its banks is reserved in any slice.
- The match flags of an access that reads at edge r compare its row with the
  read stage, the sum register and the result register during the cycle
  before r. These are the registers that become the sum register, result
  register and older entry at r.

Bench tests from the counterexamples
-------------------------------------

Each case below is a directed case of the testbench: the four issue cases
sit in ``+test=errors_config`` and the two bank cases in ``+test=hot_bank``.
Edges are counted as in the interface specification, with edge 141 the first
at which ``reqN_ready`` is high after reset. Priority is at port 0 after
reset. A request accepted at edge h issues at h+3 unless it waits.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - from run
     - stimulus at the ports
     - expected
   * - issue_old_config
     - After reset, ``req0_valid`` stays low. Port 1 presents a valid CONFIG
       at edge 141.
     - ``rsp1`` answers the CONFIG with OK at edge 154.
   * - issue_stage (first run, CONFIG slot rule)
     - With a valid per-CPU map, port 0 idle. Port 1 presents a SUM_LOOKUP
       accepted at h, nothing at h+1, and a CONFIG accepted at h+2.
     - The SUM_LOOKUP answers at h+15 and the CONFIG at h+16, each once and
       with its own tag.
   * - issue_bubble_flips
     - After reset, port 0 presents a CONFIG in every cycle from edge 141
       on. Port 1 presents one LOOKUP accepted at edge 141.
     - Port 0's first CONFIG issues at 144, the LOOKUP at 146 and answers
       at edge 156. Port 0's second CONFIG issues at 147.
   * - issue_no_bubble
     - Port 0 presents a CONFIG accepted at h that moves map m to a new
       base. Port 1 presents a LOOKUP of map m accepted at h+1, and port 0
       another at h+1.
     - Both LOOKUPs return the word at the new base. Port 1's LOOKUP issues
       at h+5 and answers at h+15.
   * - bank_two_entries
     - FETCH_ADD with operand 1 at position p on port 0 accepted at h, and a
       LOOKUP of p accepted at h+3, once on each port. The model's trace is a
       variant: UPDATE of p on port 1 at h, then at h+2 a SUM_LOOKUP of p on
       port 1 deferred by a same-cycle LOOKUP on port 0 to one of its banks.
     - The LOOKUP returns the old word plus 1. The sum contains the
       updated word.
   * - bank_fixed_writeback
     - On a shared map, both ports present an UPDATE in the same cycle h to
       positions p and p + 8 x BANKS (same slice and bank, next row), so
       one of the two is deferred. After both responses, LOOKUPs of both
       positions. Repeat with FETCH_ADDs to one position on both ports.
     - Both LOOKUPs return the written values. Each FETCH_ADD sees every
       earlier add.

What the models leave out
-------------------------

Bank model:

- runs of more than three accesses, which did not finish within five
  minutes
- more than two banks and rows, and word values beyond mod 4
- the replica-1 row of a summed read, taken as the same row in both banks
- the clear sweep, reset in flight and the scan path
- accesses deferred while their bank is free, which the issue rules never
  produce

Issue model:

- the skid buffer, ``reqN_ready`` and stage 2, replaced by a stage-3 register
  that can be refilled at any edge
- descriptor contents, bounds checks and status codes, reduced to a version
  bit and one kind of error response
- eight slices and six banks, reduced to two slices of three banks
- the tag lines and response merges behind the response slot register
- fairness over more than one waiting request per port, since only the
  request at the issue stage is counted

The cuts of the release 1.1 issue model are listed in section Release 1.1.

Release 1.1
-----------

In release 1.1 a SUM_LOOKUP of a shared map is a LOOKUP of one word and a
non-summed request. The issue model of release 1.1 is ``model/issue_stage.m``
with ``eco/model.patch`` applied. ``make eco-sources`` writes it to
``build/eco/model/issue_stage.m``, and ``make model`` checks that copy. The
committed model stays that of release 1.0, and the bank model does not
change.

What changed
~~~~~~~~~~~~

- A SUM_LOOKUP enters stage 3 as ``SUM`` when stage 2 reads its map as
  per-CPU and as ``SHARED_SUM`` when it reads it as shared. It is then held
  as ``SUM`` with the table version in which its map is per-CPU, and every
  CONFIG turns that map between shared and per-CPU. The re-read after a
  CONFIG can therefore change the type of a waiting SUM_LOOKUP.
- The issue rules (the slot rule, one summed read per cycle, the banks and
  ``sum_issued``) take the type from the version that stage 2 read. The
  checks take it from the table itself, so a rule that uses a stale type
  shows up as a failed check.
- A SUM_LOOKUP of a shared map uses one word in slice 0, in the bank of its
  replica 0 word, and answers at issue + 10.
- The check "one SUM_LOOKUP per cycle" is now "one summed read per cycle".
- A new planted fault, ``FAULT=3``, issues every SUM_LOOKUP as a summed read
  (run issue_shared_summed).

Runs
~~~~

The figures below come from run model_eco, in which the make target's rules
checked the patched model on a scratch copy of the repository (rumur
2025.02.02, 2 threads, compiled with ``-O2 -mcx16``, 300 s limit). The
``FAULT=3`` run was made there under the name issue_sum_any_map, and
``make model`` now lists it as issue_shared_summed. The bank model was not
run again, and its figures above stand.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 14 12

   * - run
     - result
     - states
     - rules fired
     - time
   * - issue_stage
     - pass
     - 167,796
     - 10,977,972
     - 135 s
   * - issue_old_config
     - caught, request starves at the issue stage
     - 166,347
     - 8,716,814
     - 108 s
   * - issue_bubble_flips
     - caught, request starves at the issue stage
     - 130,992
     - 5,729,857
     - 71 s
   * - issue_no_slot_rule
     - caught, two responses in one cycle of a port
     - 28,732
     - 269,050
     - 4 s
   * - issue_no_bubble
     - caught, operation issued with a stale descriptor
     - 12,363
     - 80,210
     - 1 s
   * - issue_shared_summed (``FAULT=3``)
     - caught, two responses in one cycle of a port
     - 52,326
     - 441,260
     - 6 s

In the same run the release 1.0 model gave 141,588 states and 8,005,620
rules fired in 80 s. The bound of 4 cycles of waiting still holds when the
re-read changes a SUM_LOOKUP's type.

The trace of ``FAULT=3`` is short. Port 1 issues a summed read in cycle t,
nothing in t + 1 and a SUM_LOOKUP of a shared map in t + 2. Taken as summed,
the SUM_LOOKUP skips the slot rule, but it answers at t + 12, in the same
cycle as the summed read. A SUM_LOOKUP of a shared map must therefore wait a
cycle two cycles after a summed read of its port, like any other non-summed
request. ``+test=latency`` sends this case, with the shared SUM_LOOKUP two
cycles behind a summed read on one port.

What the release 1.1 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version, in which a SUM_LOOKUP that enters as shared could take any
bank, passed with 227,220 states and 19,270,692 rules fired, but took 244 to
284 s against the limit of 300 s. It was cut down to the 135 s of
issue_stage above, and the model now leaves out:

- a SUM_LOOKUP that enters stage 3 as shared in any bank but bank 0. A
  shared SUM_LOOKUP in bank 1 or 2 occurs only when the re-read after a
  CONFIG turns a per-CPU SUM_LOOKUP into a shared one, which keeps its
  replica 0 bank,
- a SUM_LOOKUP of a shared map in slice 1, so it never meets a single-word
  request there,
- a CONFIG that leaves the type of a waiting SUM_LOOKUP's map unchanged,
  since every CONFIG turns it,
- the RANGE and NO_MAP answers of a SUM_LOOKUP of a shared map, which the
  model folds into its one kind of error response.
