Plan
====

Battambang-MAP is the eBPF array-map engine of a 400G offload NIC. The NIC's
sixteen packet cores send map operations (LOOKUP, UPDATE, FETCH_ADD,
SUM_LOOKUP and CONFIG) over two request ports, and every accepted request gets
one response on the response port of the same number. The counters live in 64
SRAMs spread over eight identical slices. Each slice holds the per-CPU
replicas of two cores and one stripe of the shared array, and every bank has a
read-modify-write pipeline that forwards results still in flight, so
back-to-back FETCH_ADDs to one word run at full rate. A summed read adds the
two replicas inside each slice and the eight partial sums in a tree at the
top.

We build the engine in ASAP7 at 1.2 GHz as two levels: one hardened slice,
placed eight times, and a top that holds the ingress, the descriptor table,
the issue unit, a pipelined north-south spine and the reduction tree. What is
seen at the ports is specified in the Interface document. This plan states how
the engine produces it, and gives the numbers that the testbench, the
constraints and the layout scripts use.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top level (module and sign-off configuration)
     - ``map_engine``
   * - slice (module and sign-off configuration)
     - ``map_slice``
   * - slice instances
     - ``u_slice_l0`` to ``u_slice_l3`` (west column) and ``u_slice_r0``
       to ``u_slice_r3`` (east column), pair 0 northmost
   * - slice numbers
     - slice 2k is ``u_slice_lk`` and slice 2k + 1 is ``u_slice_rk``
       (k = 0 to 3)
   * - top port prefixes
     - ``req0_``, ``req1_``, ``rsp0_``, ``rsp1_``
   * - slice port prefixes
     - ``op0_``, ``op1_`` (operation lanes in), ``res0_``, ``res1_``
       (result lanes out), ``psum_`` (partial sum out)
   * - sizing parameter
     - ``BANKS`` in ``map_pkg``, 4 to 8, set to 8
   * - SRAM
     - ``fakeregfile_128x64`` (1R1W, 128 x 64), behind the SRAM wrapper
   * - clock gate
     - ``wrap_clock_gate``

Lane K of the spine always carries port K's operations, at the top and in
every slice.

Clock and modes
---------------

The engine has one clock, ``clk``, and one reset, ``rst_n``. There are no
other clocks, no generated clocks and no asynchronous crossings apart from the
reset input.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk`` period
     - use
   * - ``func``
     - 0
     - 0.833 ns (1.2 GHz)
     - normal operation
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - scan shift, every clock gate open

Both modes are timed at both levels. ``rst_n`` is timed as an ordinary input
into the first synchronizer register, which it meets without any exception.

Size
----

The bank count sets the slice's size. The specification allows 4 to 8 banks
and estimates about 26,000 cells a slice and 16,000 for the top's own logic,
so the slice was synthesized once for each count (run banks_trial):

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - slice cells
     - 8,844
     - 10,154
     - 12,032
     - 13,535
     - 15,078
   * - registers
     - 2,361
     - 2,735
     - 3,109
     - 3,483
     - 3,857

Every count falls short of the estimate, so ``BANKS`` is 8, the nearest. The
engine then holds 64 SRAMs instead of the 48 that six banks would give, and
the capacity follows in the Memory map below. The planned sizes are twice
the synthesized ones, so that repair and the clock tree have room: 30,000
cells for the slice and 32,000 for the top's own logic.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - routed, without taps and fill
     - planned
   * - ``map_slice``
     - 14,731
     - 20,485
     - 30,000
   * - ``map_engine``, own logic
     - 12,634
     - 18,832
     - 32,000
   * - engine, eight slices and the top
     - 130,482
     - 182,712
     -

The figures come from the release build (run release_v1). Routing adds the
port buffers, timing and hold repair and the clock tree, about 40% at the
slice and 50% at the top.

Memory map
----------

Every slice has ``BANKS`` SRAMs of 128 words. A slice word w lives in bank
w mod ``BANKS`` at row w div ``BANKS``, so consecutive words fall in
consecutive banks. The words form three regions of D words each, with
D = floor(128 x ``BANKS`` / 3):

- replica 0 at words 0 to D - 1,
- replica 1 at words D to 2D - 1,
- the shared stripe at words 2D to 3D - 1.

The stripe depth S equals D, and the shared array holds 8S positions.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - D = S
     - words used
     - shared capacity 8S
     - D mod ``BANKS``
     - D div ``BANKS``
   * - 4
     - 170
     - 510 of 512
     - 1,360
     - 2
     - 42
   * - 5
     - 213
     - 639 of 640
     - 1,704
     - 3
     - 42
   * - 6
     - 256
     - 768 of 768
     - 2,048
     - 4
     - 42
   * - 7
     - 298
     - 894 of 896
     - 2,384
     - 4
     - 42
   * - 8
     - 341
     - 1,023 of 1,024
     - 2,728
     - 5
     - 42

A position p (base + index, after the bounds check) maps to a slice and a word
as follows. Bank and row then follow from w as above.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - access
     - slice
     - word w
   * - per-CPU, core c
     - c div 2
     - (c mod 2) x D + p
   * - shared, SUM_LOOKUP of a shared map included
     - p mod 8
     - 2D + (p div 8)
   * - summed read
     - all eight
     - p (replica 0) and D + p (replica 1)

The top computes slice, bank and row before a request issues, in the index
units and the issue unit, so the slices never divide. For a
summed read it sends bank and row of replica 0 only. The slice finds the
replica 1 word by adding D mod ``BANKS`` to the bank, subtracting ``BANKS``
with a carry when the sum reaches ``BANKS``, and adding D div ``BANKS`` plus
the carry to the row (``REPLICA_BANK_STEP`` and ``REPLICA_ROW_STEP`` in the
package).

The two replica words of a summed read always sit in different banks, so one
cycle reads both. Because 128 x ``BANKS`` / 3 = 42 x ``BANKS`` + 2 x ``BANKS``
/ 3, D = 42 x ``BANKS`` + floor(2 x ``BANKS`` / 3). Hence D div ``BANKS`` is 42
and D mod ``BANKS`` is floor(2 x ``BANKS`` / 3), which lies between 1 and
``BANKS`` - 1 for every ``BANKS`` of 2 or more. The banks of words p and D + p
differ by exactly that amount, modulo ``BANKS``, and never coincide. The
largest word, 3D - 1, is below 128 x ``BANKS``, so every row fits in 7 bits.

Pipeline
--------

A request accepted at edge h (valid and ready both high at that edge) loads
the stage-1 register at edge h. In general the register of stage s loads at
edge h + s - 1, and the next stage samples it at edge h + s. The issue cycle
is I = h + 3, the edge at which the pair stations sample the launch register.
The response edges that follow from the table are those of the Interface
document, section Timing of responses.

.. list-table::
   :header-rows: 1
   :widths: 7 10 33 30 20

   * - stage
     - loads at
     - LOOKUP, UPDATE, FETCH_ADD
     - summed read
     - where
   * - 1
     - h
     - request port register
     - same
     - top, north band
   * - 2
     - h + 1
     - descriptor read, bounds check, p = base + index
     - same
     - top, north band
   * - 3
     - h + 2
     - slice, bank and row, reservations, priority, launch register
     - both replica banks in all eight slices
     - top, spine head
   * - 4
     - h + 3
     - pair station down register, drives the slice's op ports
     - same, valid in all eight slices
     - spine
   * - 5
     - h + 4
     - slice ingress register
     - same
     - slice
   * - 6
     - h + 5
     - SRAM address (a deferred operation stays here one more edge)
     - addresses of both replica banks
     - slice
   * - 7
     - h + 6
     - SRAM read, registered in the SRAM
     - both banks read
     - slice
   * - 8
     - h + 7
     - forward select and 64-bit add, sum register
     - forward select on both banks
     - slice
   * - 9
     - h + 8
     - result register (the one-cycle delay of an operation that was not
       deferred)
     - same
     - slice
   * - 10
     - h + 9
     - result lane register
     - replica add, partial sum register
     - slice
   * - 11
     - h + 10
     - pair station up, the pair's two lanes ORed
     - pair add (tree level 1)
     - spine
   * - 12
     - h + 11
     - trunk arrival register
     - same
     - top, north band
   * - 13
     - h + 12
     - response port register (sampled at h + 13)
     - tree level 2
     - top, north band
   * - 14
     - h + 13
     -
     - tree level 3
     - top, north band
   * - 15
     - h + 14
     -
     - response port register (sampled at h + 15)
     - top, north band

A SUM_LOOKUP of a shared map takes the LOOKUP column from stage 3 on. In
release 1.0 it was answered NOT_PERCPU at stage 2 and used no bank.

A request that waits w cycles at the issue stage moves every later stage, and
every request behind it on that port, by w edges. The column "loads at"
assumes no wait. A deferred operation reads its bank at h + 7 instead of
h + 6 and skips the delay of stage 9, so its result still reaches the result
lane register at h + 9.

Stages 6 to 10 are the slice's own. Any split inside the slice is allowed that
keeps the slice's latency rule (next section) and the bank's write-back rule
(Bank pipeline).

Slice interface
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 8 8 49

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - the clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the pair station
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``op0_valid``, ``op1_valid``
     - in
     - 1
     - this slice executes the lane's operation
   * - ``op0_kind``, ``op1_kind``
     - in
     - 2
     - 0 LOOKUP, 1 UPDATE, 2 FETCH_ADD, 3 summed read (``KIND_*``)
   * - ``op0_defer``, ``op1_defer``
     - in
     - 1
     - use the bank or banks one cycle later than an operation arriving
       without defer
   * - ``op0_bank``, ``op1_bank``
     - in
     - 3
     - bank of word w (replica 0 word for a summed read)
   * - ``op0_row``, ``op1_row``
     - in
     - 7
     - row of word w
   * - ``op0_operand``, ``op1_operand``
     - in
     - 64
     - UPDATE value or FETCH_ADD increment
   * - ``res0_valid``, ``res1_valid``
     - out
     - 1
     - result of a non-summed operation on the lane
   * - ``res0_value``, ``res1_value``
     - out
     - 64
     - old value of the word, 0 when the valid is low
   * - ``psum_valid``
     - out
     - 1
     - partial sum of a summed read
   * - ``psum_value``
     - out
     - 64
     - replica 0 word plus replica 1 word (mod 2\ :sup:`64`), 0 when the valid
       is low

Every slice output comes straight from a register, and every op input goes
straight into the ingress register. An operation sampled at a slice's op port
at edge e has its result or partial sum sampled by the top at edge e + 6
(``SLICE_LATENCY``), whether or not it was deferred. Outputs are zero when
their valid is low, so the pair stations can OR lanes together.

Kind 3 reaches a slice only as a summed read. The index unit sends
``KIND_LOOKUP`` for a SUM_LOOKUP of a shared map, because ``op_kind`` is the
only opcode that travels down the spine. Release 1.0 sent no such request to
the slices.

The issue unit guarantees every slice that:

- a bank gets at most one access in a cycle, counting a deferred operation in
  its delayed cycle,
- accesses to one bank arrive in issue order,
- at most one summed read arrives in a cycle, on either lane, valid in all
  eight slices at once, using bank(p) and bank(D + p) in each,
- no operation arrives before the clear sweep has ended.

Per slice 351 data bits cross the boundary (156 in, 195 out), about 2,800 for
the eight slices.

Bank pipeline
-------------

Here e is the edge at which a bank's SRAM captures an access's read address
(h + 6 without defer, h + 7 with).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - register
     - loads at
     - contents
   * - address
     - e - 1
     - row, kind, operand
   * - match flags
     - e
     - row equal and valid, against each of the three forwarding sources as
       they will stand at e
   * - sum register
     - e + 1
     - the forwarded old value and the new value
   * - result register
     - e + 2
     - new value and row
   * - older entry
     - e + 3
     - copy of the result register
   * - SRAM write
     - e + 3
     - new value written from the result register

Every access writes back exactly three edges after its own read, deferred or
not, and each bank executes at most one access in a cycle. An access reading
at e therefore misses the writes of the accesses that read at e - 1, e - 2
and e - 3. The last of these is written at edge e itself. Three forwarding
sources cover them:

- the sum register (access read at e - 1),
- the result register (access read at e - 2),
- the older entry (access read at e - 3).

In the cycle after e, the youngest source whose match flag is set replaces the
SRAM data, and the 64-bit add follows. The match flags are computed one cycle
early from the address register and registered at e, so stage 8 holds only a
4:1 select and the add. The design never relies on the SRAM's result for a
read and a write to one row at the same edge.

- LOOKUP returns the word and writes it back unchanged, or skips the write.
- UPDATE returns the old word and writes the operand.
- FETCH_ADD returns the old word and writes the sum.
- A summed read reads both replica banks like a LOOKUP, and the slice adds the
  two forwarded values.

An access that skips its write still enters the forwarding sources with the
value it read, so the three sources always stand for the last three accesses.

A deferred operation waits one edge in a hold register of its lane at stage 6,
while the lane's next operation may use another bank in the same cycle. The
defer bit belongs to the lane, so a summed read is deferred in all eight
slices or in none.

After reset every bank writes zero to rows 0 to 127 in 128 consecutive cycles
(the clear sweep), and its forwarding sources start invalid.

Issue stage
-----------

The issue unit decides at stage 3 which requests launch in a cycle, and in
which cycle each uses its banks. Every rule below acts there, because the
registered ready cannot see the opcode in time. A summed read here means a
SUM_LOOKUP of a per-CPU map that passed its checks. A SUM_LOOKUP of a shared
map that passes them is a LOOKUP of its word, and one answered with an error
is handled like any other error. In release 1.0 a SUM_LOOKUP of a shared map
was such an error (NOT_PERCPU).

Priority is one bit. It is 0 (port 0 first) after reset, and it changes at the
end of every cycle in which both ports present a request at the issue stage.
The request of the port holding priority is the first request of the cycle,
and the other is the second. A port with no request present leaves the other
port's request first. In the cycle after a CONFIG neither port presents a
request, so priority does not change in that cycle.

The unit keeps a reservation bit for every slice and bank, 8 x ``BANKS`` bits,
set by the deferrals issued in the previous cycle.

- The first request takes its bank in this cycle if that bank is not
  reserved, and otherwise is deferred to the next cycle.
- The second request does the same against the reservations, and must also
  execute after the first in every bank that they share. Sharing a bank with a
  first request that runs now means a deferral. Sharing a bank with a first
  request that is itself deferred would need two cycles, so the second
  request waits at the issue stage for a cycle. A second request beside a
  first that waits for the slot rule is checked against the reservations
  alone.
- A summed read reserves bank(p) and bank(D + p) in all eight slices, and is
  checked against the reservations in all of them. Only one summed read
  issues in a cycle, so a summed read that is second behind another waits.
- A request other than a summed read waits if its port issued a summed read
  two cycles earlier (the slot rule), because both responses would fall in one
  cycle.
- A CONFIG issues when its port holds priority, or when the other port
  presents no request at the issue stage. It issues alone, and the other
  port's request waits that cycle. A CONFIG that waits for the slot rule does
  not hold the other port's request. Unless it is rejected, it writes the
  descriptor table at the end of its issue cycle. In the cycle after such a
  write nothing issues, and both ports read the descriptors again for the
  requests in their issue stage, so every request issued after the CONFIG
  uses the new descriptor.
- Errors and CONFIG use no bank. They travel only the tag line and answer
  with a value of 0.

A waiting request holds its port, and the requests behind it wait too. The
port's ready falls once the one-entry skid buffer behind the stage-1 register
fills.
With these rules every access to one bank executes in issue order, which is
the engine's order as the Interface document states it in section Order and
collisions.

Tag line and response merge
---------------------------

Each port has a tag line with one slot for each coming response cycle. A
request issued in cycle I writes valid, tag, core, status and a summed flag
into the slot for cycle I + 10, or I + 12 for a summed read, and the line
moves one slot each cycle. The rule against a non-summed issue two cycles
after a summed read keeps two requests from claiming one slot. A non-summed
request issued one cycle after a summed read on the same port claims slot
I + 11 and answers before it, which is the one exception to issue order on a
port.

The response merge of each port loads the response port register from the
slot that falls due:

- status, core and tag from the slot,
- the value from the port's lane in the trunk arrival register for a
  non-summed operation with OK,
- the value from tree level 3 for a summed read,
- a value of 0 for errors and CONFIG,
- all zero, with ``rspN_valid`` low, when the slot is empty.

Only one slice answers on a lane in a cycle, and only one summed read is in the
tree at a time, so the merge needs no arbitration.

Reset
-----

The engine has one clock domain and one reset, so a reset of that domain is a
reset of the whole engine, and no part of it can be reset alone. The slices
get their reset only through the pair stations. What is seen at the ports,
with the exact edges, is in the Interface document, section Reset.

``rst_n`` passes a three-register synchronizer at the top (sync1 to sync3,
plain registers). No flip-flop has an asynchronous reset, because no ASAP7
scan flip-flop has one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - register
     - reset at edge (``rst_n`` first low at edge A)
     - first edge running (``rst_n`` first high at edge 0)
   * - sync1 to sync3
     - never reset
     - sync3 high from edge 2
   * - ``reqN_ready`` (cleared while sync2 or sync3 is low)
     - A + 2
     - set at edge 140
   * - top logic (from sync3)
     - A + 3
     - 3
   * - pair station reset register
     - A + 3
     - 3
   * - the slice's two reset registers
     - A + 4 and A + 5
     - 4 and 5
   * - slice logic
     - A + 6
     - 6

Ready is cleared one edge ahead of the rest of the top, so no handshake
completes into a stage-1 register that is being reset, and no port accepts a
transfer while the logic behind it is in reset. It stays clear while sync3 is
low too, because a reset that sync1 takes low at one edge leaves sync2 high
again at the edge where ``sweep_done`` is cleared from sync3, and ready would
load the old ``sweep_done`` there. Stations hold their valids low
during reset, so no operation reaches a slice in reset. Reset drops every
operation in flight without a response.

The slices leave reset three edges after the top. With a short internal reset
the top can therefore run again while a slice still delivers results and
partial sums of operations that the reset dropped. Each pair station keeps a
copy of its slices' reset pipeline and holds its up lanes and pair sum at zero
from edge A + 3 until the slices' own reset has acted, so such late results
never reach a response. The descriptor table resets to all
invalid.

The clear sweep must write its last row before edge 147, the read edge of a
request accepted at edge 141, the first possible. Started when the slice logic
first runs at edge 6, its 128 row reads fall on edges 7 to 134, as the bench's
read-enable check sees them, and the last write follows three edges later at
edge 137, which leaves 10 edges to spare. The ready counter (``READY_EDGE``) is the top's own and does
not wait for a signal from the slices.

The minimum reset length is 3 edges. ``rst_n`` is asynchronous, so sync1 may
take either value at the first and last edge of a pulse, but a pulse low at 3
consecutive edges is sampled low cleanly at least at the middle one. From that
one edge the low level passes down the synchronizer, the station reset
register and the slice's reset registers, so every register sees the
synchronous reset at least once. Apart from ready, every register that a tap
clears loads only from logic cleared by the same tap or an earlier one, or,
like the stations' up lanes and pair sum, is held at zero until the slices'
own reset has acted. One edge of reset clears every valid, the
skid buffers, the tag lines, the reservations, the priority bit, the table and
both counters. A reset that arrives during a clear sweep restarts the sweep
and the ready count from the beginning.

Clock gating
------------

Wide data registers in the bank pipelines and pair stations load through
``wrap_clock_gate``, enabled by their stage valid, because a bank is busy in
only about one cycle in 24. The SRAM wrapper gates ``rclk`` with the read
enable and ``wclk`` with the write enable. The kit's Liberty charges
1.345 pJ on each edge, rising and falling, of each SRAM clock pin, which is
6.5 mW for an SRAM whose clocks run every cycle, or about 420 mW for 64. With
the gates, an SRAM's clock pins run about one cycle in 24 and cost about
0.3 mW, on top of the 1.2 mW assumed for every SRAM (Design review, DR-8).

Every clock gate's test enable is driven by ``scan_en``, so all gates are open
during shift and no register misses a shift edge when a shifted valid reads 0
(Design review, DR-6).

Scan
----

Scan replaces every flip-flop with SDFH, whose only output is QN. Every
scan stage inverts, so a chain of n registers delivers its input inverted n
times, and the scan shift simulation expects that parity.

- The slice has four chains, ``scan_in[k]`` to ``scan_out[k]``.
- The top has twenty. Sixteen pass the two slices of one pair each, four
  chains to a pair, and four hold the top's own registers, stations included.
  The numbering is in the Integration notes, section Scan chains.
- The chains are stitched by location after the first global placement, at
  each level.
- The reset synchronizer's first register never ends a chain.

In shift mode the pair's two slices are joined across the spine channel, and
those short wires get the same hold repair as the rest of the top.

Floorplan
---------

Slice
~~~~~

The slice is described as placed on the east side of the spine (R0), with its
ports on the west edge. The floorplan script sizes the core from the real
cell area at 56% utilization and 2:1, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - part
     - area (um\ :sup:`2`)
     - source
   * - standard cells after the scan swap
     - 2,509
     - synthesized netlist
   * - allowance for placement repair
     - 6%
     - first placed run, which grew 6.4%
   * - taps
     - about 0.6% of the core
     - one every 25 um of row
   * - eight SRAMs, 8.36 x 33.6 um each
     - 2,247
     - LEF
   * - core at 56%
     - 8,841
     - 133.11 x 66.42 um, aspect 2.00

With a margin of 1.08 um the die is 135.27 x 68.58 um (9,277 um\ :sup:`2`).
Placement reaches 56.9% and routing 60%, after the clock tree and hold
buffers.

The SRAMs stand upright in one row on the horizontal centre line, in four
back-to-back pairs. In each pair the two pin edges face one channel, and
every second pair is turned by 180 degrees, which halves the congestion at
the SRAM backs. At 2:1 the row leaves room for channels of 14.04 um, the
minimum at which a channel's rows still get taps, not the 21 um first planned
(Design review, DR-10). Our bank pipelines are smaller than that estimate
assumed, so the channels hold the SRAM-side logic, and the forwarding entries
and result registers sit in the bands of 16.4 um above and below the row. The
west band of 10.07 um holds the port buffers and lane ingress, and the lane
logic also spreads into the bands.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - region
     - size (um)
     - contents
   * - west band
     - 10.07 x 66.42
     - port buffers, lane ingress, steering
   * - SRAM row
     - 123.0 x 33.6, on the centre line
     - four SRAM pairs, each 8.36 + 14.04 + 8.36 wide
   * - channels
     - four of 14.04 x 33.6
     - the SRAM-side logic of two banks each
   * - north and south bands
     - 133.11 x 16.4 each
     - forwarding entries, result registers, result multiplexers, replica
       adder, lanes running east and west

Ports are on the west edge on M4. From north to south they run op lane 0,
result lane 0, partial sum, then ``clk``, ``rst_n`` and scan, then result
lane 1 and op lane 1. Flipping a slice about the vertical axis keeps this north
to south order and turns the pin edge toward the spine, so both slices of a
pair show the spine the same order. Every port has a buffer next to its pin.
Slice signals and supplies stay on M1 to M5, with the supply pins on M5.

Top
~~~

The top's floorplan script reads the slice outline from the slice's abstract
and derives every size from it. The derivation is in the Station plan.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - region
     - size (um)
     - contents
   * - die
     - 290.952 x 320.220
     - aspect 1.101, taller than wide
   * - north band
     - 290.952 x 40.104
     - All ports, on the north edge. Ingress, index unit, tag line and merge
       of port 0 in the west half and of port 1 in the east half. Issue unit,
       descriptor table, tree levels 2 and 3 and the reset synchronizer above
       the spine head, with ``clk`` and ``rst_n`` at the centre.
   * - west and east columns
     - 135.27 wide each
     - four slices each, 68.58 um tall, with plain channels of 1.26 um, well
       inside the specification's 12 um
   * - spine channel
     - 18.09 wide
     - the four pair stations, each level with its pair, and a lane for
       repeaters along its east side

The slices stand in two columns of four around the spine channel, the west
column flipped about the vertical axis (MY), with pair 0 at the north. The
top routes signals on M1 to M7 and crosses the slices only on M6 and M7. M8
and M9 carry the supply mesh, with via stacks down to every M5 strap of the
slices.

Trunk
~~~~~

The trunk runs north and south from the spine head, at the bottom of the north
band, on M5 and M7. Pair 3's station lies about 240 um south of the spine
head. Every pair station sits at the same pipeline depth and the trunk
reaches each in one cycle, so no pair needs latency padding. The Station plan
gives each segment's length, layer and slack.

Each pair station ORs its two result lanes into the lanes passing from the
south, and the four pair sums run north as separate buses. North of pair 0 the
trunk then carries:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - down lanes, 2 x (77 shared bits + 8 per-slice valids)
     - 170
   * - up result lanes, 2 x 65
     - 130
   * - pair sums, 4 x 65
     - 260
   * - scan, 4 chains in and out of each pair
     - 32
   * - station reset, ``scan_en``
     - 2
   * - total
     - 594

The 18.09 um channel has 376 M5 tracks (48 nm pitch) and 282 M7 tracks (64 nm),
658 in all (Design review, DR-11). The stations' pin access and the repeaters
need part of them, so some trunk runs on M7 over the inner edges of the slices,
between the via landings of the power grid. The station plan lists every trunk
segment with its stations, layer, length and worst slack at SS and FF.

Clock tree
----------

One clock tree at the top drives the top's registers and the eight slice
``clk`` pins. The slice's insertion delay, taken from its timing views, is
balanced into the top tree, so clock arrival at the station registers and at
the slices' port registers stays within 30 ps at every corner.

About 2,800 bits pass between station and slice registers with almost no logic,
which leaves hold little room at the fast corner (Design review, DR-9). To
cover it:

- the slice's views are written from the routed slice, one corner per
  session, from constraints without a driving cell on the clock,
- the top repairs hold into the slices with 50 ps of margin against those
  views, because a view and flat timing can disagree by up to about 27 ps on
  this kit and the op lanes must also reach the slice's early budget,
- flat timing with both levels' parasitics is the judge.

Inside the slice the SRAM clock pins join the register tree rather than a tree
of their own. The SRAMs need 50 ps of hold on every input, so their clock may
arrive slightly early to save hold buffers.

Power
-----

The slice grid has M1 and M2 rails and M5 straps, and its supply pins are on
M5. The top adds its own rails and straps where it places cells, an M8 and M9
mesh, and via stacks from the mesh to every M5 strap of the slices. M6 and M7
over the slices stay free for signals except at those via landings.

The specification allows 2% of static IR drop per rail. Because the drops of
the two levels add, we share it as 0.5% in the slice and 1.5% at the top. The
top is fed from assumed flip-chip bump sites, 50 um apart for each rail. Every
SRAM is counted at 1.2 mW at full rate beyond its Liberty power, and the
clock gating keeps the Liberty part small.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 5% derate early and late. A port
budget gives the part of the 833 ps period spent outside the level, and the
rest, less 25 ps of setup uncertainty, belongs to the level.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - path
     - outside
     - inside
     - outside part covers
   * - ``reqN_valid``, ``reqN_data`` to stage 1
     - 330 ps
     - 478 ps
     - the fabric (specification)
   * - ready register to ``reqN_ready``
     - 330 ps
     - 478 ps
     - the fabric (specification)
   * - response register to ``rspN_*``
     - 375 ps
     - 433 ps
     - the fabric's merge (specification)
   * - shift mode, every port
     - 4 ns
     - 5.975 ns
     - the tester, at 10 ns
   * - station down register to ``opK_*`` to slice ingress
     - 140 ps
     - 668 ps
     - station clock-to-output and the channel wire
   * - station reset register to slice ``rst_n``
     - 140 ps
     - 668 ps
     - as above
   * - slice result register to ``resK_*`` to station up
     - 100 ps
     - 708 ps
     - channel wire, OR of the pair's lanes, station setup
   * - slice partial sum register to ``psum_*`` to station
     - 300 ps
     - 508 ps
     - channel wire, 64-bit pair add, station setup

The slice's budgets are derived port by port in the Budgets document, and the
slice's constraints and sign-off configuration hold them. Flat timing judges
the boundary. The trunk segments lie wholly inside the top. The launch register reaches the
pair 3 station, and each station reaches the trunk arrival register, within
one period less uncertainty (808 ps), over up to about 270 um of repeated M5 or
M7 and, on the up lanes, three ORs.

Other limits that the flow works to:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup and hold uncertainty
     - 25 ps and 10 ps
   * - placed setup at SS before RTL freeze
     - within 42 ps (5% of the period)
   * - hold margin into the slices at the top
     - 30 ps against the slice views
   * - clock arrival, station against slice port registers
     - within 30 ps
   * - SRAM input hold
     - 50 ps
   * - SLVT share
     - at most 35% of cells

The tightest paths we expect are the bank's forward select and add (about ten
logic levels behind the SRAM read), the issue stage (mod and div by
``BANKS``, reservations and priority for two ports) and the trunk segment to
pair 3.

Latency
-------

Latency is counted from the acceptance edge h at the request port to the edge
at which the fabric samples the response, at the farthest slices
(``u_slice_l3`` and ``u_slice_r3``) without contention.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - latency
     - specification
     - spare
   * - FETCH_ADD (L_FA)
     - 1 to 13
     - 13 cycles
     - at most 16
     - 3
   * - summed read (L_SR)
     - 1 to 15
     - 15 cycles
     - at most 19
     - 4

The pipeline has the same depth for every slice, so the farthest slice is no
slower than the nearest. The spare cycles are kept for stations that placement
may call for on the trunk. One added station on each of the down and up paths
costs two cycles on both latencies (15 and 17), and leaves the difference of
two cycles between summed and non-summed responses, on which the slot rule
rests, unchanged. The response timing in the Interface document would then
change by the same two cycles. The testbench measures both latencies on the
routed netlist (``fa_latency_cycles`` and ``sr_latency_cycles`` from
``+test=latency``). From release 1.1 the same run also gives
``shared_sum_latency_cycles`` for a SUM_LOOKUP of a shared map, which runs
stages 1 to 13 like a FETCH_ADD and must take 13 cycles.

Throughput
----------

Each port issues at most one request per cycle, so the engine peaks at 2
operations per cycle, 2.4 G/s at 1.2 GHz, against the 2.38 G/s that four
operations per minimum frame at 400 Gb/s need. The Interface document, section
Throughput, states the sustained rate in operations per cycle.

Under random traffic the two requests of a cycle meet in one bank of one slice
with probability 1/64 (8 slices x 8 banks). If every such pair stalled a
cycle, the engine would run at 2 - 1/64 = 1.984 operations per cycle, or
2.381 G/s, with almost nothing to spare. With deferral the pair runs at full
rate. A request waits
only when it shares a bank with a first request that is itself deferred, which
also needs a deferral in the previous cycle into that same bank. Under random
non-summed traffic that is of the order of (1/64)\ :sup:`3` of cycles.

A summed read costs its port the issue slot two cycles later, and a CONFIG
costs both ports cycles (Interface, section Throughput), so the sustained rate
depends on how often they come. A SUM_LOOKUP of a shared map costs what a LOOKUP costs. It uses a
bank, so a summed read on the other port can now be deferred or wait a cycle
behind it, where in release 1.0 it issued beside an error (Design review,
DR-16). The workload run measures it (``ops_per_cycle`` from
``+test=workload``) with the mix that the testbench states.

Model checking
--------------

Two small Murphi models come before the RTL: one of the bank pipeline,
cycle by cycle, with its forwarding sources and deferral hold, and one of the
issue stage with two ports, reservations, priority and the summed-read slot
rule. ``make model`` runs both. What they check, what they found, what they
leave out and the decisions that followed are in the Model checking note.
The decisions that the rest of this plan relies on are:

- A CONFIG answers 10 cycles after its issue cycle, so it obeys the summed-read
  slot rule like every other non-summed request.
- Priority does not flip in the re-read cycle after a CONFIG. Otherwise a
  stream of CONFIGs on one port starves the other port.
- A CONFIG on the port without priority issues at once when the other port
  presents nothing at the issue stage, and waits one cycle when the other
  port presents a request, even one that cannot issue in that cycle.
- With these rules a request waits at most 4 cycles at the issue stage.
- When two accesses issued in one cycle share a bank, the one from the port
  without priority is the deferred one, so the slice can take the deferred
  access as the later one without seeing the priority bit.
- A summed read is deferred if either of its banks is reserved in any slice,
  and then reads both banks one cycle later.
- A SUM_LOOKUP takes its type from the descriptor that stage 2 read, and the
  re-read after a CONFIG renews it. A SUM_LOOKUP that waits behind a CONFIG
  that turns its map between per-CPU and shared therefore issues as the new
  type (release 1.1).

Release 1.1
-----------

Release 1.1 changes one behaviour. A SUM_LOOKUP of a valid shared map is
carried out as a LOOKUP of that map, and no longer answers NOT_PERCPU. The
host can then read a counter's total with one opcode, whatever the type of
its map. A SUM_LOOKUP of a per-CPU map is unchanged. The Interface document
states the behaviour at the ports.

Index unit
~~~~~~~~~~

The change is confined to the index unit (``top_index_unit``) at stage 2:

- the summed steering (all eight slices, the replica 1 bank and ``op_sum``)
  is gated by the descriptor's ``per_cpu`` bit,
- the NOT_PERCPU branch of the status check is removed, so a SUM_LOOKUP of a
  shared map passes the NO_MAP and RANGE checks as a LOOKUP does,
- ``op_kind`` is forced to ``KIND_LOOKUP`` when the held request is a
  SUM_LOOKUP and ``op_sum`` is 0.

The registered ``op_sum`` already steers the tag line, the response merge and
the issue rules, so no other RTL changes. The re-read after a
CONFIG reloads every register that the change touches.

``op_kind`` must be forced from the registered ``op_sum``. The combinational
flag at stage 2 belongs to the request that the stage reads in that cycle,
which is usually the next one, so using it sends the held request down the
spine with the wrong kind.

How it is built
~~~~~~~~~~~~~~~

Release 1.1 is made as an ECO on the routed top of release 1.0. The slice
does not change. Release 1.0's RTL, bench, model and scripts stay committed
as they are, so that make rebuilds the frozen database and compares it with
the checksums in ``eco/release_1.0.sha256`` before the edit.

- The 1.1 RTL, bench and issue-stage model are patches in ``eco/``
  (``index_unit.patch``, ``bench.patch`` and ``model.patch``).
  ``make eco-sources`` copies the 1.0 files to ``build/eco`` and applies the
  patches there.
- The patched RTL is synthesized again, and ``eco/derive_edit.py`` derives
  the gate-level edit by comparing that netlist with the routed one. The
  committed edit, ``eco/index_unit_edit.tcl``, must equal the one derived in
  the build. The ECO layout script (``flow/top_eco.tcl``) applies it to the
  routed top before fill, places only the new gates and routes only the
  touched nets.
- The ECO's sign-off configuration is ``signoff/map_engine_eco.toml``. It
  takes the same limits as the top, adds a ``[frozen]`` table for what the
  edit must keep and its own goals, and lists the fault patches of the
  changed logic (``tests/cases/eco_*.patch``).

The Design review keeps the findings on this change (DR-13 to DR-16). The
Verification notes and the Model checking note give its tests and its model
in their sections Release 1.1. The Release 1.1 ECO note describes the edit,
and the layout and sign-off figures of the ECO belong there and in the
Release note, not in this plan.
