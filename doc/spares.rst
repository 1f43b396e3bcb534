Spare cells
===========

Release 1.3 is the 1.3 GHz grade of release 1.2 built again at both levels
with spare cells, so that a change of function found after the base layers
are made can be done in metal alone. The function, period, outlines, pins,
SRAM row, columns, pairs, channels and stations are the grade's, and so are
the constraints, stage scripts and slice port budgets. The spares are planned
from the floorplan, not for any one change.

``make GRADE=1300 SPARE=1 TARGET`` runs any stage target of either level on
the base, in ``build/map_slice_1300_spare`` and
``build/map_engine_1300_spare``; ``make spare`` builds both. Two stages
are added to the grade's flow, each with a script of the base's own, and no
grade script changes:

- ``flow/spares.tcl`` runs after the slice's floorplan and after the top's
  power grid, before either level is placed, and writes the plan
  ``spares.plan`` beside the database. It puts the clusters in.
- ``flow/top_trim_1300_spare.tcl`` runs at the top after detailed routing,
  before the grade's finish stage. It takes out one hold buffer of the scan
  input chain 13, which the clock tree stage had given one more than the
  other chains into the same slice, so that the west slices' scan inputs,
  at 569.8 ps of their 570 ps budget, keep room for a metal-only change of
  the slice (runs spare_top_chains and spare_top_e, ``runs/metal_dry.rst``).
  The grade's clock tree stage stays as it is: two changes to it failed
  (runs spare_top_c and spare_top_d).

Every figure below is from runs spare_slice_c and spare_top_b
(``runs/spare_base.rst``) unless a run is named. The trim (run spare_top_e)
took one buffer of the top's 18,841 design cells out and left the reach,
utilization, SLVT shares and capacity below as they were.

.. figure:: images/map_engine_1300_spare.png

   The base's routed top with its spare cells in red and the wiring left out
   (``make picture-spare``).

.. figure:: images/map_slice_1300_spare.png

   The base's routed slice, drawn the same way.

Clusters
--------

A cluster is a group of spare cells with its own tie-low and tie-high cells.

.. list-table::
   :header-rows: 1

   * - cells
     - plain cluster
     - control cluster
   * - INVx2, LVT
     - 4
     - 4
   * - NAND2x1, NOR2x1, LVT
     - 2 each
     - 2 each
   * - AOI22x1, OAI22x1, XNOR2x2, LVT
     - 1 each
     - 1 each
   * - BUFx2 and BUFx4, LVT
     - 1 each
     - 1 each
   * - SDFHx1, LVT
     - 1
     - 1
   * - AO21x1, AO22x1, AO32x1, OA21x2, LVT
     -
     - 1 each
   * - INVx2, SLVT
     -
     - 4
   * - NAND2x1, SLVT
     -
     - 2
   * - AO22x1, SLVT
     -
     - 1
   * - TIELOx1 and TIEHIx1
     - 1 each
     - 1 each
   * - cells in all
     - 16
     - 27

The rules hold for every spare:

- Names are ``spare_<region><index>_<kind>``, and the tie nets
  ``spare_<region><index>_lo`` and ``_hi``, so one pattern selects them.
- The NAND2 inputs are on the cluster's ``_hi`` net, every other logic input
  on its ``_lo`` net. Every logic output is open.
- The flip-flop has CLK on ``clk`` from the start, so the clock tree
  balances it and a later use adds no clock sink. SE is on ``scan_en``, D on
  ``_lo``, and the scan stitching puts SI and QN on the chain of its place,
  so a flop used later is tested by scan without a change of chain
  (Design review, DR-23).
- Every spare is placed and held (LOCKED) before the design's placement.
  Every spare but the flip-flops, and every tie net, is dont_touch, so
  repair, the clock tree and routing leave them as they are. The flip-flops
  stay free of dont_touch because the clock tree builder refuses a held
  sink. The spare report checks that none was resized, moved or re-tied.
- A cell keeps one site clear on each side, and stays off the supply
  straps' via stacks, which the placement check refuses under an SDFH.

Slice
-----

The slice's standard cells lie in the north and south bands, the west band
and the four channels between the SRAMs of each pair. Nine clusters stand in
each of the north and south bands, over every channel and every junction of
two pairs and at both ends, 5 um from the die's edge. Two stand in the west
band, at a quarter and three quarters of the SRAM row's height, and one in
each channel at mid-height. Every cluster stays clear of the SRAM halos and
of the eight partial blockages that the grade's placement puts at the
channels' north corners (Design review, DR-24).

At mid-band the band clusters took the rows beside the SRAM row where the
lanes turn out of the channels, and 10 gcell edges went to the reserve, 8 of
them at channel 2's south mouth (run spare_slice_a). By the die's edge the
count was 2, both at channel 2's north mouth as in the grade, where it had
8. With one west cluster, the port buffers along the west edge were up to
20.7 um from a TIEHI (run spare_slice_b); the second west cluster brought
every kind within 20 um.

Top
---

The top's own logic lies in the north band above the slices and in the spine
between the slice columns. Two rows of clusters run along the north band, 10
and 30 um below its top. From x = 60 to 200 um, over the index units, the
issue unit, the descriptor table and the response merges, they are control
clusters at half the spacing (Design review, DR-21). Control clusters that
fall on the sum tree's region move north of it. The spine has a cluster
every 20 um in the repeater lane beside the station regions, and these are
control clusters too, because the issue unit's lane registers and the
response merges stand beside every station. With plain clusters in the spine
and the control band from x = 75 um, 45 to 55 of the 1,324 control-unit
cells lay beyond reach of the control kinds (run spare_top_a).

Figures
-------

Reach is the Manhattan distance between cell centres from each placed design
cell to the nearest spare of each kind, over every design cell for the plain
kinds and over the control units' named cells for the control kinds. Cell
counts take every standard cell of every threshold, ties and the clock tree
included, fill, taps and decaps left out.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - clusters by region
     - north 9, south 9, west 2, channels 4
     - north 10 plain, control 22 in the band and 14 in the spine
   * - spare cells
     - 384, all LVT
     - 1,132, of them 252 SLVT
   * - spare flip-flops on the scan chains
     - 24
     - 46
   * - worst reach, plain kinds (limit)
     - 19.84 um, TIEHI (20 um)
     - 24.30 um, TIEHI (25 um)
   * - worst reach, control kinds (limit)
     - no control units
     - 21.71 um, SLVT AO22 (25 um)
   * - design cells, without and with spares
     - 19,719 and 20,103
     - 18,840 and 19,972 (run spare_top_e)
   * - SLVT share, without and with spares
     - 15.29% and 15.00%
     - 8.42% and 9.21%
   * - cell area, without and with spares
     - 3,047.0 and 3,086.9 um2
     - 2,857.0 and 2,968.6 um2 (run spare_top_e)
   * - utilization of the core, without and with spares
     - 60.50% and 60.95%
     - as at right
   * - utilization of the rows outside the slices and halos
     - 53.94% and 54.64%
     - 19.16% and 19.91%

The SLVT shares here are those of the spare report's count. The target check,
which counts as for the grade, gives the levels' shares in the README.

Capacity
--------

A change can use the spares of the clusters within reach of the cells that
it changes. The table gives each region's spares and the worst setup slack
at SS of the registers within reach of its clusters, from the routed
parasitics of the flow.

.. list-table::
   :header-rows: 1

   * - level, region
     - clusters
     - spares within the region
     - registers
     - worst setup slack
   * - slice, north band
     - 9
     - 36 INV, 18 NAND2, 18 NOR2, 9 AOI22, 9 OAI22, 9 XNOR2, 18 BUF, 9 SDFH
     - 1,557
     - 26.8 ps
   * - slice, south band
     - 9
     - as the north band
     - 1,489
     - 27.0 ps
   * - slice, west band
     - 2
     - 8 INV, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI22, 2 XNOR2, 4 BUF, 2 SDFH
     - 492
     - 47.7 ps
   * - slice, channels
     - 4
     - 16 INV, 8 NAND2, 8 NOR2, 4 AOI22, 4 OAI22, 4 XNOR2, 8 BUF, 4 SDFH
     - 1,098
     - 26.8 ps
   * - top, north band
     - 10
     - 40 INV, 20 NAND2, 20 NOR2, 10 AOI22, 10 OAI22, 10 XNOR2, 20 BUF, 10 SDFH
     - none
     -
   * - top, control band
     - 22
     - 88 INV and 88 SLVT INV, 44 NAND2 and 44 SLVT NAND2, 44 NOR2,
       22 each of AOI22, OAI22, XNOR2, SDFH, AO21, AO22, SLVT AO22, AO32,
       OA21, 44 BUF
     - 2,625
     - 57.0 ps
   * - top, spine
     - 14
     - 56 INV and 56 SLVT INV, 28 NAND2 and 28 SLVT NAND2, 28 NOR2,
       14 each of AOI22, OAI22, XNOR2, SDFH, AO21, AO22, SLVT AO22, AO32,
       OA21, 28 BUF
     - 1,588
     - 70.2 ps

A cluster holds one or two of each kind, so a change of a few gates in one
place fits, and a wider one draws on the clusters around it at the cost of
longer wires. Release 1.1's change took 88 gates in the index units, 31 of
them AO32 and 41 in SLVT. The whole control band holds 22 AO32, fewer than
that change alone used, so such a change needs a base-layer build. So does any change that needs a register
with a reset, a clock gate, or a cell that no cluster holds, and any change
inside a slice that the slice's clusters cannot reach.

Spare report
------------

``make spare-report SPARE_REPORT_LEVEL=slice`` (or ``top``) reads a level's
database, by default the final one, and its plan, and checks the clusters by
region, the cells by kind and threshold, every spare's master, place,
orientation and status against the plan, the ties, the open outputs, the
flip-flops' clock, scan enable, D and chain, the reach of each kind and the
capacity table. ``make spare-report-fault`` edits a copy of the database
three times (a spare flop taken off its chain, a spare moved by a few sites,
a NAND2 input moved to the tie-low net), and the report must fail on exactly
that item each time.

Metal-only ECO
--------------

A change on the released base is made on a copy of the routed and filled
database of its level, with spares alone, and judged like any ECO.

1. Find the spares for the change. The spare report's reach table and the
   plan (``spares.plan``) give each spare's kind and place; take spares
   within reach of the cells that the change touches, SLVT ones from a
   control cluster where the path is tight.
2. Write the edit as a file in ``eco/``. It knows four commands:
   ``new_net NAME``, ``use SPARE`` (the spare's inputs leave their ties),
   ``connect SPARE PIN NET`` and ``move_load INSTANCE PIN OLD_NET NEW_NET``.
   ``eco/metal_dry_slice.tcl`` and ``eco/metal_dry_top.tcl`` are examples.
   The stage refuses a cell that is no spare or is a tie, a spare used
   already, any other command, a second driver on a net, a used spare with
   an open pin, and a net left without a load. Each refusal has a fault
   case (``make metal-eco-fault``).
3. Run ``make metal-eco-slice`` or ``make metal-eco-top``, with
   ``METAL_SLICE_EDIT`` or ``METAL_TOP_EDIT`` naming the edit and
   ``METAL_SLICE_BUILD`` or ``METAL_TOP_BUILD`` a folder of its own. The
   stage reads the base, applies the edit, destroys the wires of the touched
   nets and routes them again in an incremental global route and a detailed
   route, on M2 to M5 in the slice and M2 to M7 at the top, so that the
   slice's layers and the top's supply mesh on M8 and M9 stay as they are
   (Design review, DR-22). It then writes the database, DEF, netlist, SPEF
   and GDS, and for the slice its abstract and a timing view per corner. It
   fails if any cell's master, place or orientation differs from the base.
4. Sign off with a configuration of its own, like
   ``signoff/map_slice_1300_metal_dry.toml``: the level's locked limits, the
   ECO's files, and a ``[frozen]`` table that starts from the base's DEF
   and keeps ``base_layers``, ports, pins, pin order, outline and clock
   tree, and at the top the layers V7 to M9. ``make metal-dry-signoff``
   runs frozen, equivalence, timing, routing and DRC; for a change of
   function, ``files.synth`` must be the netlist of the new RTL.
5. A slice change goes to the top through its new views, and ``make
   metal-dry-flat`` runs flat timing of the top with the changed slice in
   every instance. The base's margins there are thin (``runs/metal_dry.rst``).

Release 1.4: CONFIG from core 0 only
------------------------------------

Release 1.4 is the first change of function made in metal alone on the
base: a CONFIG from a core other than 0 answers CONFIG_REJECTED and writes
nothing (Interface, Descriptor table). In each index unit, two NOR2 and a
NAND2 give the OR of the four core bits of the request that stage 2 loads,
and two AO-type gates force that term, ANDed with the CONFIG decode, into
bits 0 and 2 of the stage-2 status register (code 5 is 101). The old status
nets feed the gates' B inputs, so every other request keeps its status.

``eco/config_core0/derive_edit.py`` writes the edit
(``eco/config_core0/edit.tcl``) from the base's netlist, DEF and plan. It
finds the nets at the D pins of ``held_request[85]`` to ``[88]``, of
``op_config`` and of ``op_status[0]`` and ``[2]``, never at their outputs,
which hold the request before (Design review, DR-27). Each gate is the
nearest free spare of its kind in a control cluster, and the generator
stops if one lies more than 25 um from the registers that it serves. The
status gates are SLVT AO22s with both B inputs on the status bit's old net,
since the status path is the one that the edit lengthens, and no spare input
is left on a tie (DR-25). ``make core0-edit`` derives the edit again from
the rebuilt base, whose checksums (``eco/release_1.3.sha256``) are checked
first, and fails if it differs from the committed one.

``make core0-eco`` runs the metal-only stage on a copy of the base's routed
and filled top, with the base's slice folder for the slice views and GDS
(DR-28). The figures below are from run core0_eco_a (``runs/release_v1_4.rst``).

.. figure:: images/core0_region.png

   Both index units' region (x = 84 to 182 um, y = 298 to 320 um) after
   release 1.4's edit and the reset tap mend: the used spares in red and
   the 39 nets routed again in cyan (``make picture-core0``, run
   reset_eco_a).

.. list-table::
   :header-rows: 1

   * - index unit
     - cluster
     - spares used
     - function
   * - 0
     - spare_ctrl13
     - nor0, nor1, nand0 (LVT), ao22_sl
     - core bits OR, status bit 2
   * - 0
     - spare_ctrl14
     - ao22_sl
     - status bit 0
   * - 1
     - spare_ctrl19
     - nor0, nor1, nand1 (LVT)
     - core bits OR
   * - 1
     - spare_ctrl15
     - ao22_sl
     - status bit 0
   * - 1
     - spare_ctrl18
     - ao22_sl
     - status bit 2

Index unit 1's status registers stand 46 um apart (``op_status[0]`` at
x = 113.8 um, ``op_status[2]`` at 159.9 um, the core bits at 165 to 178 um),
so its status gates come from two clusters and its NAND2 output runs 55 um
to the far one. The stage touched 31 nets, 10 of them new, with 106 um of
new wire, and routed exactly those 31 again on M2 to M7; no cell was added,
removed, moved or resized and the router ended with no violation.

.. list-table::
   :header-rows: 1

   * - register input, at the routed flow's parasitics
     - setup at SS, base
     - setup at SS, 1.4
     - hold at FF, base
     - hold at FF, 1.4
   * - index unit 0, ``op_status[0]``
     - 106.5 ps
     - 64.2 ps
     - 52.0 ps
     - 63.9 ps
   * - index unit 0, ``op_status[2]``
     - 110.6 ps
     - 70.5 ps
     - 51.7 ps
     - 63.0 ps
   * - index unit 1, ``op_status[0]``
     - 97.8 ps
     - 54.5 ps
     - 55.6 ps
     - 66.9 ps
   * - index unit 1, ``op_status[2]``
     - 124.1 ps
     - 89.6 ps
     - 69.8 ps
     - 76.7 ps

The AO22 and its wire cost 35 to 43 ps of setup at SS, and the changed
registers stay well clear of the top's worst path. ``make core0-paths``
writes the table from the base and the ECO, one session a corner.

The spare report on the ECO's database (``make core0-spare-report``) lists
the used spares with their new connections and holds every other spare to
the plan. The edit takes 4 of the control band's 22 SLVT AO22s, 4 of its 44
NOR2s and 2 of its 44 LVT NAND2s. With those four AO22s gone, 61 of the
1,324 control-unit cells, in the descriptor table and the index units, lie
beyond 25 um of a free SLVT AO22 (worst 32.18 um); every other kind keeps
its reach. A later change there would take an LVT AO22 or AO21, or SLVT
AO22s from clusters farther off.

Reset tap mend on release 1.4's top
-----------------------------------

The ready registers must stay clear while sync2 or sync3 is low (Plan,
section Reset). In metal this is a second edit of two gates:
``eco/config_core0/reset_taps_derive.py`` finds the gate that drives each
ready register's D pin and its input on sync2, in either polarity, and
moves that input to a spare that joins both taps, a NAND2 of the taps where
the gate reads the inverted tap (port 0's AOI211) and a NOR2 of the inverted
taps where it reads the tap itself (port 1's OA211). Copies of a tap through
buffers and inverters count as the tap, and the spares of release 1.4's edit
are left alone. Both gates come from ``spare_ctrl17`` (``nand1`` and
``nor1``), 10.4 and 13.3 um from the gates that they feed.

``make reset-eco`` derives the edit again and compares it with the
committed ``eco/config_core0/reset_taps_edit.tcl``, then runs the stage
once on the base's copy with both edits, so sign-off's frozen check starts
from the base as for release 1.4. Run reset_eco_a: 12 spares used, 6 loads
moved, 39 nets routed again (at most 60), no router violation and no cell
added, removed, moved or resized. The moved ready inputs keep 224.0 and
322.6 ps of setup at SS, and 89.2 and 73.3 ps of hold at FF, at the flow's
parasitics (``make reset-paths``, which times a moved gate input through
its gate). The picture above shows both edits.
