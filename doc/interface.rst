Interface
=========

Battambang-MAP answers map operations from the NIC's sixteen packet cores.
Requests arrive on two valid/ready ports, and every accepted request gets
exactly one response on the response port of the same number. All ports are
synchronous to ``clk`` (0.833 ns in functional mode). This page states what is
seen at the ports and in the descriptor table, fully enough to build a
reference model from.

This page describes release 1.4 and the six-bank derivative of release 1.5.
Where an earlier release differed, one line says what it did.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk`` (see Reset)
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - request present
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - the port takes a request at the next rising edge
   * - ``req0_data``, ``req1_data``
     - in
     - 96
     - request word
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - response present; the fabric takes it in the same cycle
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 80
     - response word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

A request transfers at a rising edge of ``clk`` at which ``reqN_valid`` and
``reqN_ready`` are both high. We call the cycle that ends with that edge the
acceptance cycle of the request. ``reqN_ready`` comes straight from a register
and does not depend on ``reqN_valid`` in the same cycle. A requester should
hold ``reqN_valid`` and ``reqN_data`` until the transfer, but the engine does
not depend on it. Every port output is driven by a register, and every port
input goes straight into one.

The response ports have no ready. The fabric must take a response in every
cycle in which ``rspN_valid`` is high. ``rspN_data`` is zero when
``rspN_valid`` is low.

Request and response words
--------------------------

.. list-table::
   :header-rows: 1

   * - request field
     - bits
     - response field
     - bits
   * - opcode
     - 95:93
     - status
     - 79:77
   * - map
     - 92:89
     - core
     - 76:73
   * - core
     - 88:85
     - tag
     - 72:64
   * - index
     - 84:73
     - value
     - 63:0
   * - tag
     - 72:64
     -
     -
   * - operand
     - 63:0
     -
     -

The response's core and tag are copied from the request. The engine never
looks at the tag, so a requester that wants to match responses to requests
must keep tags unique among its requests in flight on one port.

Opcodes
-------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - effect on the word
     - value returned
   * - 0
     - LOOKUP
     - none
     - the word
   * - 1
     - UPDATE
     - word := operand
     - the word before the write
   * - 2
     - FETCH_ADD
     - word := word + operand (mod 2\ :sup:`64`)
     - the word before the add
   * - 3
     - SUM_LOOKUP
     - none
     - on a per-CPU map, the sum (mod 2\ :sup:`64`) of the word at one
       position in all sixteen replicas. On a shared map, the word, as
       LOOKUP returns it
   * - 4
     - CONFIG
     - writes descriptor ``map`` from the operand
     - 0
   * - 5, 6, 7
     - reserved
     - none
     - 0, with status BAD_OPCODE

A SUM_LOOKUP of a shared map is carried out as a LOOKUP of that map, so the
host can read a counter's total with one opcode whatever the type of its map.
Release 1.0 answered such a request with NOT_PERCPU (3).

Status codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - OK
     - the operation was carried out
   * - 1
     - RANGE
     - index is not below the descriptor's length
   * - 2
     - NO_MAP
     - the descriptor named by ``map`` is not valid
   * - 3
     - reserved
     - never returned. Release 1.0 returned NOT_PERCPU here for a
       SUM_LOOKUP on a shared map
   * - 4
     - BAD_OPCODE
     - opcode 5, 6 or 7
   * - 5
     - CONFIG_REJECTED
     - a CONFIG from a core other than 0, or a CONFIG whose descriptor does
       not fit its region (see below)

Codes 3, 6 and 7 are never returned. Where several codes apply, the first in
this order wins: BAD_OPCODE, then NO_MAP, then RANGE. Release 1.0 checked
NOT_PERCPU between NO_MAP and RANGE. CONFIG never looks at the old
descriptor, so it answers only OK or CONFIG_REJECTED; a CONFIG from a core
other than 0 answers CONFIG_REJECTED whatever its operand. Every response with a
status other than OK has a value of 0 and changes no word.

Descriptor table
----------------

The table has sixteen descriptors, one for each value of ``map``. Reset makes
every descriptor invalid. A CONFIG request writes descriptor ``map`` from its
operand, and its index field is ignored.

Only core 0, the control core, may write the table. A CONFIG whose ``core``
field is 1 to 15 answers CONFIG_REJECTED with a value of 0 and leaves the
table unchanged, whatever its operand, valid = 0 included, so the next
operations on its map see the old descriptor. A CONFIG from core 0 is judged
as below. Release 1.3 and every earlier release took a CONFIG from any core.
The table is the engine's control state and the packet cores run loaded eBPF
programs, so from release 1.4 a packet core can no longer move, resize or
remove a map.

.. list-table::
   :header-rows: 1

   * - operand bits
     - field
     - meaning
   * - 11:0
     - base
     - first position of the map in its region
   * - 27:16
     - length
     - number of entries; valid indices are 0 to length - 1
   * - 32
     - per_cpu
     - 1: per-CPU map, 0: shared map
   * - 63
     - valid
     - 1: the descriptor is usable
   * - all others
     - unused
     - ignored

A CONFIG from core 0 with valid = 1 is rejected, and leaves the descriptor
unchanged, when length is 0 or base + length exceeds the capacity of the
region that per_cpu selects. A CONFIG from core 0 with valid = 0 makes the
descriptor invalid and answers OK.

Storage
-------

Storage is counted in positions. The sizes follow the package parameter
``BANKS`` (4 to 8): D = floor(128 x BANKS / 3). Releases 1.0 to 1.4 have
eight banks a slice. The six-bank derivative of release 1.5 has six, so its
descriptors take lengths up to 256 per-CPU and 2,048 shared.

.. list-table::
   :header-rows: 1

   * - region
     - positions
     - at BANKS = 8
     - at BANKS = 6
   * - per-CPU, one replica for each core 0 to 15
     - D per replica
     - 341
     - 256
   * - shared
     - 8 x D
     - 2,728
     - 2,048
   * - words in one slice (two replicas and a shared stripe)
     - 3 x D
     - 1,023
     - 768
   * - SRAMs of 128 x 64 bits in the engine
     - 8 x BANKS
     - 64
     - 48

An operation with index i on map m works at position p = base(m) + i of the
map's region. Maps are windows onto their region: two maps whose windows
overlap share those positions. Every position reads 0 after reset.

- LOOKUP, UPDATE and FETCH_ADD on a per-CPU map act on position p of the
  replica that belongs to the request's core field.
- The same operations on a shared map act on position p of the shared region,
  whatever the core.
- SUM_LOOKUP on a per-CPU map returns the sum of position p over all sixteen
  replicas.
- SUM_LOOKUP on a shared map returns position p of the shared region, as
  LOOKUP does, and RANGE when the index is not below the length. Release
  1.0 answered NOT_PERCPU here.

A SUM_LOOKUP on a per-CPU map that passes its checks is called a summed read.
Whether a map is per-CPU is decided by the descriptor in force in the issue
cycle of the request (see Order and collisions), not at acceptance.

Timing of responses
-------------------

Every accepted request issues in some cycle, called its issue cycle, and its
response appears at a fixed distance after it:

.. list-table::
   :header-rows: 1

   * - request
     - response appears in
     - from acceptance, without waiting
   * - summed read (SUM_LOOKUP on a per-CPU map, answered with OK)
     - issue cycle + 12
     - 15 cycles
   * - every other request, errors, CONFIG and SUM_LOOKUP on a shared map
       included
     - issue cycle + 10
     - 13 cycles

A port signal is said to be in cycle n when it is sampled at rising edge n.
A request accepted at edge h without waiting has its response at edge h + 13
(h + 15 for a summed read). A request can wait at the issue stage, and
the responses of that request and of every request behind it on that port are
then late by the number of cycles it waited. These latencies do not depend on which
slice holds the word.

A SUM_LOOKUP on a shared map, and a SUM_LOOKUP answered with an error
status, count as non-summed requests everywhere in this document. They answer
10 cycles after issue and take no slot from their port. In release 1.0 every
SUM_LOOKUP with OK was a summed read, because a shared map answered
NOT_PERCPU at issue + 10.

Responses on one port appear in issue order, with one exception: a request
that is not a summed read, issued one cycle after a summed read on the same
port, appears one cycle before it. A SUM_LOOKUP on a shared map can be that
request, and it is never the summed read that is passed. The engine never
puts two responses on one port in one cycle.

Order and collisions
--------------------

The engine's order is issue order. Every operation sees the effect of every
operation issued in an earlier cycle, on either port, and no operation issued
in a later cycle. From outside, the issue cycle of a request is its response
cycle less 12 (summed read) or less 10 (all others). Release 1.0 subtracted
12 for every SUM_LOOKUP with OK.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two requests on one port
     - issue in acceptance order, in different cycles
   * - requests on both ports to one position, issued in different cycles
     - the earlier one takes effect first
   * - requests on both ports to one position, issued in one cycle
     - the order is free: the results show one of the two orders, and the
       final word is that order's
   * - many FETCH_ADDs to one position, back to back on both ports
     - each sees every earlier add; none is lost, and none is counted twice
   * - SUM_LOOKUP and a write to one of its positions, issued in one cycle
     - the order is free, as above, for a summed read and for a SUM_LOOKUP
       on a shared map
   * - summed reads on both ports
     - at most one issues in a cycle, and the other issues later
   * - SUM_LOOKUP on a shared map beside any request other than a CONFIG
     - both can issue in one cycle, under the same rules as a LOOKUP. In
       release 1.0 it answered NOT_PERCPU and used no bank
   * - a CONFIG that changes a map between per-CPU and shared, and a
       SUM_LOOKUP of that map behind it
     - the SUM_LOOKUP is a summed read if the map is per-CPU in its issue
       cycle, and a LOOKUP of the shared region otherwise
   * - CONFIG against operations on the same map, on either port
     - a CONFIG issues alone. Operations issued before it use the old
       descriptor, and operations issued after it use the new one
   * - CONFIG with the other port busy or idle
     - it issues once its port holds priority, or at once when the other port
       presents nothing at the issue stage, so a CONFIG always issues
   * - a CONFIG from a core other than 0, or one rejected for its
       descriptor, against operations on either port
     - it issues alone like any CONFIG, so it costs both ports their cycles,
       but it writes nothing and starts no re-read: operations issued before
       and after it use the same descriptor. Release 1.3 wrote the table
       from any core
   * - CONFIGs on both ports in one cycle
     - they issue one at a time, each alone; each is judged by its own core
       field, so one from core 0 writes and one from another core is
       rejected, in either order
   * - a CONFIG right behind another request on its port
     - it is judged by its own core field, never by that of the request
       ahead of it
   * - requests to one bank of one slice
     - both run at full rate through the bank's forwarding, or one waits a
       cycle at the issue stage; results follow issue order either way
   * - reset while requests are in flight
     - see Reset

The engine keeps a priority bit that decides which port goes first in a
cycle. It is not visible at the ports, which is why same-cycle order is free.

Throughput
----------

Each port accepts one request per cycle. Outside reset and the clear sweep,
``reqN_ready`` is low at an edge only when the stage-1 register and the
one-entry skid buffer both held a request after the edge before, which happens
only while the port's request at the issue stage waits. With both ports
presenting LOOKUP, UPDATE and FETCH_ADD requests in every cycle, spread evenly
over the positions of both regions, at most one request in 48 collides on a
bank and is deferred within the bank without a stall. The engine then sustains
at least 1.984 operations per cycle (2.38 G operations per second at 1.2 GHz),
measured over both ports. Each summed read costs its port one issue slot two
cycles later, and each CONFIG that writes the table costs both ports about two
cycles, and a rejected one about one. A SUM_LOOKUP on a shared map costs
no slot and uses one bank, like a LOOKUP. In release 1.0 it cost no slot and
used no bank, because it answered NOT_PERCPU.

Reset
-----

``rst_n`` is the only reset. It is asynchronous at the port and passes a
three-register synchronizer inside. The engine holds no state that outlives a
reset: every word reads 0 and every descriptor is invalid afterwards.

Edges are counted here at rising edges of ``clk``.

- ``rst_n`` must be held low for at least 3 consecutive rising edges.
- When ``rst_n`` is first sampled low at edge A, ``reqN_ready`` is low at
  every edge from A + 3 on, and ``rspN_valid`` at every edge from A + 4 on.
  Every response that appears at an edge up to A + 3 is correct. Which
  requests still get a response depends on how long they waited at the issue
  stage. A request accepted at edge A + 2 or earlier whose response would come
  after edge A + 3 is dropped without a response.
- While the engine is in reset, and during the clear sweep after it,
  ``reqN_ready`` stays low and no request is taken.
- When ``rst_n`` is first sampled high at edge 0 after a reset and stays high,
  ``reqN_ready`` of both ports is low at edges 1 to 140 and high at edge 141.
  A request presented at edge 141 is accepted there and sees cleared storage
  and an invalid table.
- ``rspN_valid`` stays low after a reset until the response to the first
  request accepted after it.
- Every output is undefined until the first reset, and after scan shift until
  the reset that follows it.

Scan
----

``scan_en`` must be 0 in functional mode. With ``scan_en`` at 1 every clock
gate is open and the twenty chains shift on ``clk`` at up to 100 MHz. The
chains and their order are in the integration notes.
