Slice outline at 56% utilization
================================

The first placed slice met timing (+2.9 ps at SS) but used only 42.4% of a
153.09 x 76.68 um core, because the floorplan fixed a 30 um west band and
sized the core around it. The specification asks for 56%.

Cause and fix
-------------

The floorplan now sizes the core from the cell area instead:

- the scan netlist (2,509.0 um2 after the flop swap),
- an allowance of 6% for placement repair, taken from the first placed run,
  which grew the scan netlist by 6.4% (0.9% of it tie cells, see below),
- the taps, one every 25 um of row and one at each row end (0.6% of the core),
- the eight SRAMs (2,247.2 um2).

At 56% that gives 8,841 um2. The core is 2:1 unless the SRAM row needs more
width, in which case it may widen up to 2.2:1. At 2:1 the four pairs fit with
channels of 14.04 um, and the west band takes the remaining 10.07 um. The
lane logic also uses the bands above and below the SRAM row, which are
16.4 um tall.

Synthesis ties all 512 write mask pins to one TIEHI, and repair gave every pin
a tie of its own (511 added, 22.4 um2, all of them in the channels). Each SRAM
now gets one tie on a net under dont_touch, so repair leaves it whole: 8 ties,
0.35 um2. Repair warns about these nets (RSZ-9918), as expected.

At 56% the replica adder missed by 6.6 ps, because its select register
(``u_replica_add.u_collect.delay_valid``) drove about 50 loads through a slew
buffer with 122 ps of slew:

::

  36   34.8  121.8   90.4  226.8 ^ load_slew1562/Y (BUFx5_ASAP7_75t_R)
   1    0.9   24.0   84.2  311.0 ^ _17110_/Y (OA332x1_ASAP7_75t_L)
                              -6.6   slack (VIOLATED)

The placement step had only run design repair. It now runs setup repair after
design repair, which rebuffered that net and met the clock with room.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die (um)
     - 155.25 x 78.84
     - 135.27 x 68.58 (9,277 um2)
   * - core (um)
     - 153.09 x 76.68
     - 133.11 x 66.42 (8,841 um2)
   * - channel, west band (um)
     - 14.04, 30.05
     - 14.04, 10.07
   * - utilization after placement
     - 42.4%
     - 56.9%
   * - tie cells
     - 512
     - 8
   * - WNS, TNS at SS after placement (ps)
     - +2.9, 0
     - +38.8, 0

The "after" column is from the final floorplan of this work, which also
alternates the SRAM pairs upside down (see the global route record). Its
worst setup paths end at ``g_bank[6].u_bank.sum_value[61..63]`` (forward
select and add, +38.8 ps). ``make check-floorplan`` passes on it, and
the equivalence check proves its placed netlist equal to the RTL
(``make equiv-slice``, with scan_en held at 0).

Not checked
-----------

- The check's band of 56 +- 3 points and its new aspect and east edge checks
  have not been seen to fail on a bad layout. The west band and aspect
  settings checks have (``make check-floorplan-fault``).
- The planned channel of about 21 um does not fit at 56% with eight banks.
  The channels stay at 14.04 um, the minimum for taps.
