Metal-only dry runs
===================

The first use of the metal-only ECO stage at each level, on copies of the
routed spare base of runs spare_slice_c and spare_top_b, each with a change
that keeps the function. ``make metal-eco-slice`` and ``make metal-eco-top``
ran the stage with the edits ``eco/metal_dry_slice.tcl`` and
``eco/metal_dry_top.tcl``, and ``make metal-dry-signoff`` judged the results
with the configurations ``map_slice_1300_metal_dry`` and
``map_engine_1300_metal_dry``, whose ``[frozen]`` tables keep
``base_layers``, the ports, pins, pin order, outline and clock tree, and at
the top the layers V7, M8, V8 and M9.

metal_dry_slice
---------------

Two spare inverters of cluster ``spare_north06`` were put into the D net of
bank 5's operand register, bit 11. The stage broke their ties, moved the
register's D onto the second inverter, and routed the 4 touched nets again
on M2 to M5 in under a minute, with no router violation.

::

  spares used 2: spare_north06_inv0 spare_north06_inv1
  touched nets 4: spare_north06_lo metal_dry_slice_inverted metal_dry_slice_restored _12503_
  cell changes 0
  g_bank[5].u_bank.data_operand[11]$_SDFF_PP0_/D at slow: setup 256.7, hold 167.4

The register's setup at SS went from 279 to 256.7 ps, its hold at FF from
70 to 78 ps. Sign-off passed frozen (6 of 6), equivalence, slack (setup
+28.0 ps, hold +9.7 ps, the base's own figures), routing, DRC, placement
and the goals on the cell figures: cells added, removed, moved and resized
0, and 4 nets routed again. The changed slice's abstract and timing views
were written at each corner in a session of its own.

metal_dry_top
-------------

Two SLVT spare inverters of control cluster ``spare_ctrl15`` were put into
the D net of index unit 1's stage-2 status register, bit 0, and the flop of
``spare_ctrl16`` took the D net of bit 1 in place of its tie, with its QN
left on its chain. ``op_kind`` is decoded from ``op_status`` and has no
register of its own. The stage routed the 6 touched nets again on M2 to M7,
with the changed slice's views and layout in every slice instance.

::

  spares used 3: spare_ctrl15_inv_sl0 spare_ctrl15_inv_sl1 spare_ctrl16_flop
  touched nets 6: spare_ctrl15_lo metal_dry_top_inverted metal_dry_top_restored _07343_ spare_ctrl16_lo _07344_
  g_port[1].u_index.op_status[0]$_DFF_P_/D at slow: setup 72.2, hold 146.4
  spare_ctrl16_flop/D at slow: setup 181.7, hold 128.4

The status register's setup at SS went from 97.8 to 72.2 ps. Sign-off passed
frozen (10 of 10, the four upper layers unchanged), equivalence (compared
with ``scan_en`` = 0), slack (setup +46.5 ps, hold +6.4 ps), routing and
DRC. The run leaves out placement and goals, since the top's limits hold
goals on the bench's figures, which a metal-only run does not measure; the
frozen check gives cells added, removed, moved and resized as 0, and 6 nets
routed again.

Flat timing with the changed slice
----------------------------------

``make metal-dry-flat`` ran the project's flat timing on the changed top with
the changed slice's netlist and parasitics in every slice instance. Setup and
hold pass in all four sessions (+26.8 ps at SS, +5.9 ps at FF), but the
session of ``func`` at SS fails one budget item.

::

  over budget: scan_in late SS: budget 570, west 571.4, east 251.3 (func)

The base's own slice takes 569.8 ps there and passes, 0.2 ps inside the
budget. The paths are no slower. The constraints put the input delay at the
register whose clock arrival is the mean, and re-extraction of the changed
slice moved about 1% of capacitance on a few clock leaves, so that register
became ``u_sum_tree.arrival_value[135]`` at 444.6 ps in place of a slice
register at 443.0 ps. The figure stood as row ``metal_dry_flat_scan_in``
until the third attempt below.

The margin was already thin in the base because its top clocks the slices
20 to 25 ps earlier against its own registers than the grade's top: the
spare flip-flops are sinks of the top's tree, and the base slice's own tree
is 7 ps longer. Two changes to the top's clock tree stage were tried on a
copy of the base and not kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - spare_top_c
     - one SLVT buffer ahead of each slice clock pin, as in release 1.0
     - scan inputs 601.9 ps of 570 at SS, flat hold -0.5 ps at FF, clock
       spread 30.0 ps at FF
   * - spare_top_d
     - 30 ps of hold margin on the scan input chains in place of 40
     - global route with 1 overflowing edge, hold -6.0 ps at FF; stopped

Third attempt: the scan input trim (spare_top_chains, spare_top_e)
------------------------------------------------------------------

Run spare_top_chains read the routed base in flat timing chain by chain, at
SS for the late figure and at FF for the early one, each from the mean clock
arrival of the slice's registers, with the dry run's slice in place (a
probe session, not a project check):

::

  chain  slice pin          hold buffers             late SS  early FF
   0-3   pair 0 west [0-3]  5 (BUFx2, one BUFx4)     551-560  56-60
   4-7   pair 1 west [0-3]  3 (BUFx2 and BUFx4)      531-547  58-63
   8-11  pair 2 west [0-3]  2 (BUFx2 or BUFx4)       530-544  62-68
   12    pair 3 west [0]    1 BUFx4                  539.2    70.4
   13    pair 3 west [1]    2 (BUFx4, BUFx2)         571.4    81.7
   14-15 pair 3 west [2-3]  1 BUFx4                  531-532  65-66

Chain 13 alone holds one hold buffer more than the other chains into the
same slice, and it alone sits at the budget. The buffer came from the clock
tree stage's scan input pass, which judges hold on the slice views with
40 ps of margin on the slices' clock pins; flat timing shows that the
chain's early figure at FF has 41.7 ps beyond the budget of 40 where the
others have 16 to 30.

Run spare_top_e gave the base a stage of its own after detailed routing,
``flow/top_trim_1300_spare.tcl``: it takes out the hold buffer of chain 13
nearest the chain's first repeater, moves its load to its input net and
routes that net again, and stops if the chain holds other than two hold
buffers. The grade's finish stage then reads the trimmed database.

::

  removed chain 13: hold5956 (BUFx2_ASAP7_75t_R) between net5319 and net5327, 1 loads moved
  nets routed again 1: net5319
  router violations 0
  cell changes besides the trim 0
  chain 13 at slow: setup 114.9, hold 112.3
  chain 13 at fast: setup 241.8, hold 58.7

Flat timing of the trimmed base passed in all four sessions with the same
setup, hold and clock spread as before (+26.8 ps at SS, +5.9 ps at FF, 29.9
ps). The west scan inputs take 558.2 ps of 570 at SS (chain 1, pair 0),
and 559.7 ps with the dry run's slice in every slice instance, where
``make metal-dry-flat`` now passes; their early figure at FF stays 56.1 ps
against 40 (chain 0, which the trim does not touch). The dry run of the top
on the trimmed base gave the same connections, 6 nets routed again and no
cell change.

::

  scan_in   west late       570    559.7     10.3  PASS   u_slice_l0/scan_in[1]
  scan_in   west early       40     98.2     58.2  PASS   u_slice_l1/scan_in[3]
