Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Each fault below was shown by working a concrete case through the
plan, and the plan was changed to fix it. No requirement was relaxed. DR-12
came from a second review of the changed issue rules.

DR-13 to DR-16 came from a review of release 1.1, in which a SUM_LOOKUP of a
shared map is carried out as a LOOKUP. The change was read against the
Interface document and the top's RTL, and concrete cases were worked through
it without builds or simulation. No fault was found in the planned logic. The
registered ``op_sum`` already steers the tag line, the response merge and the
slot rules, ``op_kind`` is the only opcode that travels down the spine, and
the re-read after a CONFIG reloads every register that the change touches.
The faults were in the verification environment and the documents, which
still described release 1.0.

DR-17 to DR-20 came from a review of the 1.3 GHz grade's plan (release
1.2) against the slice port budgets, the station plan and the run records
of the 1.2 GHz builds. It confirmed 414 and 369 ps inside the engine
behind the fabric's fixed port delays, room on the spine trunks at SS and a
scaled IR drop of about 0.43% in the slice and 1.40% at the top. The faults
were in the figures that the 1.2 GHz flow carries, and each one got its
run.

DR-21 to DR-24 came from a review of the spare plan of release 1.3 against
the floorplan, the scan and clock tree notes, the grade's stage scripts and
configurations, the ECO edit of release 1.1 and the sign-off command's
help, worked through the later metal-only ECO as the mode in which spares
are used. It found that the structure check judges constant outputs and
unread inputs only at ports, that equivalence fails only on a point that
differs, that the frozen check's ``base_layers`` compares masters and places
so that rewiring in metal passes it, and that the top's scan stitching puts
every spare flip-flop on a chain.

DR-25 to DR-28 came from a review of release 1.4's plan, in which only core
0 may write the descriptor table, made in metal alone on the spare base. It
read the plan against the Interface, the spare note, the index and issue
units' RTL, release 1.1's sources recipe, the metal-only ECO stage, the
top's dry-run edit and its configuration, and worked CONFIGs from core 0 and
from other cores through ordinary traffic and through the flow of the work,
without builds. It found sound a rejected CONFIG beside a LOOKUP on the
other port, a rejected CONFIG held through a re-read of the other port,
forcing status bits 0 and 2 alone (a CONFIG's status is only 000 or 101),
and that release 1.1's patch wildcard does not reach a folder.

DR-29 and DR-30 came from a review of the plan of release 1.5, the six-bank
derivative, against the requirements, the locked limits, the size,
floorplan and trunk sections of the plan note, the station plan, the
budgets, the package, the issue and index units, the slice and bank RTL,
the top's floorplan script and the floorplan checks, without builds. It
found sound the slice core at 56%, the slice's 362 pins on its west edge,
the junction wire density, the top outline, the spine trunk's tracks,
``ROW_SCALE`` = 1366 below 2,048 words, the cell ceilings, throughput, IR
density and the latencies. It named three risks that it could not show
failing: the descriptor table's base residue behind the CONFIG write, fewer
supply stacks in the narrower bands, and the top's clock buffers ahead of
the slice clock pins, sized for the eight-bank slice. The Derivative note
gives what the first full pass showed of each.

DR-31 to DR-33 came from the closure of release 1.5, from flat timing, the
slice's congestion report and the routed top's scan chains.

DR-34 came from a simulation of the minimum reset, a pulse of three edges
whose first and last edge the first synchronizer register resolves high.

A row is closed when the test or run in its last column passes. The last
column names the runs and their result. For DR-1 to DR-12 the bench runs are
those of the testbench on the RTL at the commit of the README's figures. For
DR-13 to DR-16 they are the patched bench on the patched RTL of release 1.1,
as the Verification notes, section Release 1.1, describe them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by, and result
   * - DR-1
     - A hot bank defers port 1's request, so port 0 runs one cycle behind.
       Two FETCH_ADDs to one word then issue in the same cycle with port 0
       first, although port 1 completed its handshake first. A reference
       model that follows handshake order predicts the wrong old values.
     - serious
     - The engine's order is issue order. Two requests issued in one cycle to
       one word may take either order, and the reference model accepts the
       order that their results show. The testbench finds the issue cycle as
       the response cycle less 10, or less 12 for a summed read.
     - ``+test=hot_bank`` and ``+test=sweep``, checked against the issue-order reference model: pass
   * - DR-2
     - A SUM_LOOKUP accepted at edge h and a FETCH_ADD accepted at h + 1 that
       waits one cycle at issue both answer at h + 15 on one port, which has
       no ready. With a registered ready, both ports can also hand over a
       SUM_LOOKUP or a CONFIG in the same cycle.
     - serious
     - Every issue rule acts at the issue stage. One summed read issues in a
       cycle, no other request issues on a port two cycles after a summed read
       on that port, and a CONFIG issues alone.
     - ``+test=sum_mix``, with the bench's check that no port carries two
       responses in one cycle and the RTL's slot assertion, and the issue
       stage model (``make model``, run issue_no_slot_rule catches the
       fault): pass
   * - DR-3
     - A SUM_LOOKUP issued in cycle t answers at t + 12, and a FETCH_ADD issued
       at t + 1 on the same port answers at t + 11. A tag queue kept in issue
       order gives each response the other's tag.
     - serious
     - The tag line keeps one slot for each response cycle. The Interface
       document states this as the one exception to issue order on a port.
     - ``+test=sum_mix`` and the CONFIG slot case of ``+test=errors_config``,
       checking tag and value of both responses: pass
   * - DR-4
     - A deferred FETCH_ADD reads its bank one cycle late. With write-back at a
       fixed stage, it either writes in the same cycle as the access ahead of
       it, two writes on one write port, or writes from a register it never
       passed, and the next FETCH_ADD to that word is one increment short.
     - serious
     - Every access writes back, and enters the forwarding sources, three
       edges after its own read, from the bank's result register.
     - bank pipeline model (``make model``, run bank_fixed_writeback
       catches the fault), and ``+test=hot_bank`` with back-to-back
       FETCH_ADDs to one word from both ports and deferrals: pass
   * - DR-5
     - Port 1 streams LOOKUPs while port 0 holds a CONFIG. A CONFIG that waits
       for an idle cycle on the other port never issues. A descriptor read at
       stage 2 in the CONFIG's issue cycle is stale for the requests that
       issue after it.
     - serious
     - A CONFIG issues when its port holds priority, alone, and writes the
       table in its issue cycle. Both ports read the descriptors again in the
       next cycle.
     - ``+test=errors_config`` with the other port at full load, then
       requests to the rewritten map from both ports in the next cycles, and
       the issue stage model (run issue_no_bubble catches the fault): pass
   * - DR-6
     - In shift mode a stage-valid register holds scan data. When it shifts a
       0, the clock gate that it enables closes, and the 64 registers behind
       it miss shift edges.
     - serious
     - Every clock gate's test enable is driven by ``scan_en``, so all gates
       are open during shift.
     - scan shift simulation through every chain of both levels (run
       scan_shift_first) and flat timing in shift mode (run
       flat_timing_first): pass
   * - DR-7
     - Ready is an ordinary synchronously reset register, so a handshake
       completes at the first edge of internal reset into a stage-1 register
       that is being cleared.
     - minor
     - Ready is cleared from the second register of the three-register
       synchronizer, one edge ahead of the rest of the engine.
     - ``+test=resets`` (two seeds) and ``+test=random_start`` (two seeds),
       with requests presented at every edge around assertion and release
       and resets at the minimum length: pass
   * - DR-8
     - The kit's Liberty charges 1.345 pJ on each edge of ``rclk`` and
       ``wclk``. With both clocks running every cycle an SRAM draws about
       6.5 mW, about 310 mW for 48, before the specification's 1.2 mW each.
       The top's IR-drop share fails by a factor of two or more.
     - serious
     - The SRAM wrapper gates ``rclk`` and ``wclk`` with the read and write
       enables.
     - full sign-off power and ir at both levels (run release_v1): the
       engine draws 145.1 mW, and the drop is 0.40% in the slice (its share
       0.5%, met since run slice_ir_drop) and 1.29% at the top (1.5%)
   * - DR-9
     - About 2,800 bits pass between pair station and slice registers with
       almost no logic. At the fast corner hold has about 12 ps before skew,
       while the slice's views and flat timing can differ by up to 27 ps on
       this kit.
     - serious
     - The slice's views come from the routed slice, one corner per session,
       without a driving cell on the clock. The top repairs hold into the
       slices with 30 ps of margin (50 ps in the flow of release 1.0),
       station and slice port registers see the clock within 30 ps, and
       flat timing decides.
     - flat timing with both levels' parasitics, setup and hold at SS and FF,
       in both modes (run release_v1): slack met, hold 6.8 ps at FF; the
       station to slice clock spread is 17.8 ps at SS and 24.8 ps at FF,
       after 31.9 ps at SS in run flat_timing_first (runs top_clock_spread
       and slice_budgets_measured)
   * - DR-10
     - A 14 um channel between facing SRAMs holds 470 um\ :sup:`2`, and two
       bank pipelines need about 430 um\ :sup:`2` of cells before hold
       buffers (91%).
     - serious
     - Channels of about 21 um (61%), with the forwarding entries and delay
       registers in the bands directly above and below each channel.
     - slice placement and global route (runs slice_outline56,
       slice_grt_congestion, slice_route_clean): with eight banks at 56% and
       2:1 only 14 um channels fit; the banks proved smaller than estimated
       and the entries sit in the bands; the router ends clean
   * - DR-11
     - With four separate result buses the trunk north of pair 0 carries
       about 956 wires against about 656 M5 and M7 tracks in the 18 um spine
       channel.
     - minor
     - Each pair station ORs its result lanes into the lanes from the south,
       which brings the trunk to about 570 data wires, and the part that does
       not fit runs on M7 over the inner edges of the slices.
     - top global route overflow 0 (run top_route_first), and the station
       plan's layer for each segment: pass
   * - DR-12
     - Port 0 holds priority and is idle while port 1 presents a CONFIG.
       Priority changes only in cycles in which both ports present a request,
       so the CONFIG never issues and port 1 hangs.
     - serious
     - A CONFIG also issues when the other port presents no request at the
       issue stage.
     - ``+test=errors_config`` with a CONFIG on port 1 at the first edge
       after reset and port 0 idle, and the issue stage model (run
       issue_old_config shows the hang with the old rule): pass
   * - DR-13
     - A SUM_LOOKUP of a shared map now answers OK 13 cycles after
       acceptance. The bench took every SUM_LOOKUP with OK as a summed read,
       so it placed the issue cycle two cycles early, failed the response
       timing check and mispredicted the slot rule.
     - serious
     - The bench's summed flag is a SUM_LOOKUP with OK on a map that is
       per-CPU in its issue cycle.
     - shared SUM_LOOKUPs added to ``+test=latency``, ``sum_mix``,
       ``hot_bank``, ``errors_config``, ``sweep``, ``workload`` and
       ``mixed``: 12 of 12 runs pass, ``shared_sum_latency_cycles`` 13
       (run tb_eco), and the ECO configuration's function run passes its
       bench (run signoff_eco_function). The 1.0 bench fails on the 1.1 RTL
       in ``errors_config`` and ``mixed`` only (run tb_eco_v10). On the ECO's
       routed netlist sign-off's gate-level runs pass and the latency run
       gives 13, 15 and 13 cycles (run release_v1_1)
   * - DR-14
     - The reference model still answered NOT_PERCPU, and for every
       SUM_LOOKUP with OK it added all sixteen replicas.
     - serious
     - The model carries out a SUM_LOOKUP of a shared map as a LOOKUP of the
       shared region.
     - the same runs, with ``+test=errors_config`` turning map 15 between
       shared and per-CPU around a SUM_LOOKUP that waits behind the CONFIG
       (18 SUM_LOOKUPs changed type between acceptance and issue, run
       tb_eco): pass. The patched bench fails 11 of 12 runs on the 1.0 RTL
       (run tb_eco_on_v10), and each of the ECO configuration's eight fault
       patches fails a bench run (run signoff_fault_check)
   * - DR-15
     - The issue stage model and the Interface document (status 3, the
       issue + 12 row, the rule of less 12, the both-ports and reordering
       rows) called the new behaviour a fault.
     - serious
     - Both describe a SUM_LOOKUP of a shared map as a non-summed request.
       The model takes its type from the descriptor that stage 2 read.
     - ``make model`` on the patched issue stage model: issue_stage passes,
       and FAULT=3 (every SUM_LOOKUP issued as a summed read) stops on two
       responses in one cycle of a port (run model_eco). The bench fails on
       any status 3 (run tb_eco_on_v10)
   * - DR-16
     - A summed read that meets a SUM_LOOKUP of a shared map on the other
       port, in one of its banks, can be deferred or wait a cycle where it
       used to issue beside an error. Values and latencies stay as
       specified.
     - minor
     - None in the design. The throughput workload is run again on
       release 1.1.
     - ``+test=workload`` on the 1.1 RTL: ``ops_per_cycle`` 1.9943 against
       1.984 (run signoff_eco_function). The 1.0 RTL gives the same figure
       for the same traffic (run tb_eco_on_v10), so the mix is too sparse to
       show the cost of this case, which stays unmeasured
   * - DR-17
     - The top's setup margins (80 ps on the slices' clock pins, 130 ps on
       the pair sum registers once the tree stands) are figures for 833 ps.
       At 769 ps they leave the pair add about 58 ps short. The hold margin
       of 50 ps into the slices must stay, so that the op lanes reach the
       slices' early budget at FF.
     - serious
     - The grade's margins are derived again from its slice view and its
       routed top: 30 ps on the slices' clock pins, 85 ps on the pair sum
       registers before the tree and 95 ps after it (70 ps let the routed
       add take 538 ps of its 520, run grade_top_i). The hold margin stays
       at 50 ps, but for the scan input chains (DR-18).
     - flat timing of the grade in both modes at SS and FF: every slice port
       inside its budget, the partial sum at 494.3 ps of 520 and the op
       lanes' early figure at FF at 23.7 ps against 10 (run grade_top_l)
   * - DR-18
     - ``scan_in`` is timed in the functional mode at 330 ps outside the
       engine, the 1.0 top took 283.6 ps to the west slices and the slice
       needs 125.7 ps from its pin, which leaves 4.7 ps for both levels at
       769 ps.
     - serious
     - The scan inputs get SLVT repeaters every 75 um on M6 and M7, as the
       scan outputs do, with a strong buffer at the port and the whole chain
       held against repair. The chains are padded for hold in a pass of
       their own, against 40 ps of margin instead of 50. The slice's budget
       stays at 570 ps, and the scan outputs' goes to 605 ps from the routed
       top.
     - flat timing: the top takes at most 548.5 ps of the scan inputs' 570
       and 541.4 ps of the scan outputs' 605 at SS, and the scan inputs'
       early figure at FF is 42.0 ps against 40, thin (run grade_top_l);
       scan shift through every chain of both levels (run grade_checks)
   * - DR-19
     - No slice layout at this outline has reached zero overflow at global
       route. The traffic through junction 1's east mouth from the replica
       adder and the result-lane select trees crowds the gcells at the SRAM
       corners.
     - minor
     - Partial placement blockages at the SRAM corners of each channel
       mouth in the band above the row (30% density, 4 x 3 um). Below the
       row they moved a clock buffer to a rail end in the SRAM halo and
       broke the slice's IR limit, so that band has none. The count still
       moves with small changes of placement, so 1.0's rule stands with the
       measured count, and the row stays listed.
     - the slice's global route: 10 and 32 edges without the blockages, 1
       and 8 with them, 8 on the final netlist; the router ends with no
       violation and sign-off passes (runs grade_slice_a to grade_slice_f)
   * - DR-20
     - The slice's SRAM read takes 239.8 ps with the doubled late derate of
       its typical-only view, so the forward select, the add and the setup
       must lose about 35 ps against release_v1's worst slice path.
     - serious
     - SLVT is open to the slice's synthesis and repair. The select and the
       adder map to SLVT cells on this path, and the slice's SLVT share
       stays far under 35% of cells.
     - the slice's sign-off at 769 ps: worst setup +17.2 ps, on the SRAM
       read of bank 0 into its sum register (run grade_slice_f)
   * - DR-21
     - The one real change so far, release 1.1's, took 88 gates in the index
       units, 31 of them AO32 and 41 in SLVT, on registers with +6.6 ps flat
       at 833 ps, and ``op_banks`` is the grade's worst top path. About 8
       plain LVT clusters would lie within reach of that area, a metal change
       cannot change a threshold, and a dry run on a net with slack would
       show nothing of this.
     - serious
     - Control clusters at half the spacing over the index units, the issue
       unit, the descriptor table and the response merges, and in the spine
       beside every station, with AO21, AO22, AO32, OA21 and SLVT copies of
       the inverters, NAND2 and AO22. The top's dry run is made on the D net
       of a stage-2 index-unit register and judged by timing at 769 ps. The
       spare note gives each region's capacity and says that a change beyond
       it needs a base-layer build.
     - the spare report of the top: 36 clusters with the control kinds, worst
       reach of a control kind 21.71 um (run spare_top_b); the top's dry run
       on ``op_status[0]`` with two SLVT spare inverters (run metal_dry_top);
       the capacity table of the spare note
   * - DR-22
     - One ECO stage routing on M1 to M7 would put slice nets on M6 and M7,
       against the slice's top layer M5, the target check's layer rule and
       the top's wires over the slices. A top-only dry run never builds a
       changed slice's views or the top's timing against them.
     - serious
     - An ECO stage per level, the slice routed on M2 to M5 and the top on
       M2 to M7, and a slice dry run on a bank register whose views then go
       into the top's flat timing.
     - the slice's dry run with ``base_layers`` frozen, equivalence, timing,
       routing and DRC (run metal_dry_slice); flat timing of the top with
       the changed slice (run metal_dry_top), which failed one scan input
       budget by 1.4 ps and passed once the base's top was trimmed (run
       spare_top_e)
   * - DR-23
     - The SDFH has QN only, and on a chain its QN drives the next SI. A
       check that every spare output is open fails on every spare flop, and
       leaving QN open takes the flop off its chain.
     - minor
     - The spare flop's connections are stated exactly (CLK on ``clk``, SE
       on ``scan_en``, SI and QN on the chain, D tied low), and the spare
       report checks exactly these.
     - the spare report of both levels, and its fault case with a spare flop
       taken off its chain (runs spare_slice_c and spare_top_b)
   * - DR-24
     - The plan kept spares clear of channel 1's mouths only, but the
       grade's placement puts partial blockages at both north corners of all
       four channels, and the route gate stands at its measured count, which
       moves with small changes of placement.
     - minor
     - Clusters stay clear of all eight blockage boxes and of the SRAM
       halos; channel clusters stand at mid-height, and band clusters cover
       the channel ends.
     - the base slice's global route: 10 edges with the band clusters at
       mid-band, 8 of them at channel 2's south mouth (run spare_slice_a),
       and 2 with them by the die's edge (runs spare_slice_b and
       spare_slice_c), against the grade's 8
   * - DR-25
     - An AO22 standing in for an AO21 with one input pair tied high gives
       Y = 1 for every request: both status bits of the unit would be 1, a
       CONFIG from core 0 would never write, and every later operation would
       answer NO_MAP. A single input joined to the cluster's ``_hi`` net
       also fails in the stage, which keeps tie nets dont_touch.
     - serious
     - An AO22 serves as an AO21 with both B inputs on the status bit's old
       net (Y = A1 A2 + S), and no spare input is joined to a tie net. The
       spare report fails a used spare with an input on a tie net.
     - equivalence of the edited top against the netlist synthesized from
       the patched RTL, the patched bench on the routed netlist, and the
       spare report's ``connections:used`` with its fault case (runs
       core0_eco_a and release_v1_4)
   * - DR-26
     - Checksums over the base's SPEF would fail on every clean build if the
       extractor writes the time of writing into its header, and make would
       stop before the edit.
     - serious
     - The base's checksums cover the synthesized and final netlists, DEF
       and GDS of each level, as release 1.0's do.
     - the checksum step of ``make signoff`` on a clean build (run
       release_v1_4)
   * - DR-27
     - An edit that takes the core bits and the CONFIG decode from the
       outputs of the held request and of ``op_config`` uses the previous
       request: a CONFIG from core 0 behind a FETCH_ADD from core 5 is
       rejected, and a CONFIG from core 7 behind a LOOKUP from core 0 writes
       the table. A re-read hides it, since D and Q are then equal.
     - minor
     - The generator takes the nets at the D pins of the held request's core
       bits and of ``op_config``.
     - equivalence, the bench's back-to-back CONFIG cases on one port, and
       the fault cases that read the core field and the CONFIG decode of the
       held request (runs core0_eco_a and release_v1_4)
   * - DR-28
     - The top's metal-only stage takes the slice dry run's folder by
       default, so a 1.4 top built that way would merge the dry run's slice
       GDS into all eight instances and be timed against its views.
     - minor
     - The 1.4 stage and its sign-off macro name the base slice's folder.
     - the frozen check and flat timing of the 1.4 top with the base's
       slices, and the hand-off GDS check against the base slice's GDS (run
       release_v1_4)
   * - DR-29
     - Release 1.0's top floorplan script gives each request port's 98 pins
       the north edge from 5 um to W/4 - 4.5 um at a 0.576 um pitch. The
       group needs 55.9 um, which fits only in a top at least 261.5 um
       wide. The derivative's top is about 260 um wide, which leaves 97
       slots for 98 pins, so pin placement would stop at the floorplan.
     - serious
     - The derivative's floorplan derives the port regions from the port
       counts and the pin pitch: each half holds its request group and then
       its response group, each at its pin count's span, and shares out the
       rest. Release 1.0's pitch stands where it fits, else 0.48 um. The
       outline does not grow for pins.
     - the derivative top's floorplan stage with no pin placement error, at
       0.576 um with request 0 from 5.000 to 62.831 um in a top 259.740 um
       wide, and the top floorplan check with its new port order rule
       (every port on the north edge, in its half, groups in order) and its
       fault case (runs b6_top_b, b6_checks_a and b6_checks_c)
   * - DR-30
     - The plan gave a slice core of about 118 um with a row of about 92 um
       and a west band of about 10 um, which leaves 16 um unplaced. The
       floorplan's rules put the row flush east with a west band of 10 um,
       so the channels take the rest.
     - minor
     - Channels of about 19.2 um, a row of about 107.7 um and a west band of
       10 um. The wider channels carry the SRAM-side logic that the 12.6 um
       bands cannot.
     - the slice floorplan report (channels 19.062 um, west band 10.104 um,
       row 107.346 um, bands 12.600 and 12.660 um) and the floorplan check's
       macro channel and west band rules (runs b6_slice_f, b6_checks_a and
       b6_checks_c)
   * - DR-31
     - The slice's own tree, through SLVT clock gates and long wires, scales
       less from FF to SS than the top's branches to the stations, which
       pass the RTL's RVT ``ICGx1`` gates. A slice pin balanced at one corner
       leaves its port registers about 20 ps early at SS and late at FF, and
       a fixed buffer ahead of the pin moves both corners alike.
     - serious
     - The derivative's top swaps the stations' gates to ``ICGx1`` SLVT
       before the tree, and gives each slice pin the branch that its views
       and both corners call for after it (``flow/top_clock_balance_b6.tcl``).
     - flat timing with each slice's parasitics at SS and FF in both modes,
       spread 25.6 and 21.9 ps against 30, the slice budgets and the
       station plan (runs b6_balance_c to b6_balance_f)
   * - DR-32
     - Every data wire of a bank that leaves its channel northwards turns
       at the SRAM's corner, so the corner's gcells sit at the routing
       reserve however the band's cells are spread, and extra supply stacks
       beside the SRAMs take the same tracks.
     - minor
     - No change: fences for the write side, wider or full mouth blockages
       and stacks at the halo rail ends all left as many edges or more. The
       flow's gate stays at 3 edges and the router must end clean.
     - the slice's global route report and router violation count (runs
       b6_slice_g1 to b6_slice_g7)
   * - DR-33
     - The top floorplan check traced a scan chain through eight buffers or
       inverters at most, while hold repair strings buffers onto the chains
       of a routed top, so a longer string would read as a broken chain.
     - minor
     - The trace passes any number of buffers and inverters, and the check
       runs on the derivative's routed top too.
     - the check on the routed top and its case
       ``tests/cases/top_scan_hold_break.tcl`` (run b6_scan_trace)
   * - DR-34
     - A reset that sync1 takes low at one edge clears the ready registers
       from sync2 one edge before ``sweep_done`` is cleared from sync3, and
       at that edge ready loads the old ``sweep_done``. Both ports take a
       request inside the reset, the write of one is lost and a row of the
       clear sweep is never written.
     - serious
     - Ready stays clear while sync2 or sync3 is low, in the RTL of the
       derivative and as a metal-only edit of two spare gates on release
       1.4's top. No other register is cleared from one tap and loads from
       logic cleared by a later one.
     - ``+test=reset_minimum`` with sync1 low at one, two and three edges,
       failing before the mend and passing after it on release 1.4's
       sources and the derivative's, and the fault case
       ``tests/cases/reset_taps_ready.patch``; flat timing, sign-off and
       the own checks of both mended tops (runs reset_bench_a,
       reset_eco_a, reset_flat_a, reset_flat_b, reset_signoff_top14_d,
       b6_reset_signoff_top_d, reset_checks_g and reset_checks_h)
