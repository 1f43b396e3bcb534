Bank count from trial synthesis
===============================

The bank count sets the slice's size, so we synthesized the slice once for
each count the specification allows and took the one nearest the estimate of
26,000 cells per slice.

The runs used the slice RTL as first written, at the slow corner with
regular-Vt cells only, an 833 ps clock, no scan and no register-keeping
policy. Scan replaces each flip-flop by a scan flip-flop one for one, and the
clock gates were already instantiated, so the counts below also stand for the
netlist with scan and clock gates in. Area includes the SRAMs (275 um2 each in
the Liberty view).

.. list-table::
   :header-rows: 1

   * - BANKS
     - cells
     - registers
     - area (um2)
   * - 4
     - 8,844
     - 2,361
     - 2,311
   * - 5
     - 10,154
     - 2,735
     - 2,794
   * - 6
     - 12,032
     - 3,109
     - 3,290
   * - 7
     - 13,535
     - 3,483
     - 3,776
   * - 8
     - 15,078
     - 3,857
     - 4,259

Every count falls short of the estimate, which assumed far more logic per bank
than the pipeline needs. BANKS = 8 is the nearest, so the design uses it. Each
replica then holds 341 words and the shared array 2,728, and the engine holds
64 SRAMs instead of the 48 planned. The slice outline follows from the real
cell area at 56% utilization and is set at RTL freeze.

Not covered here: the cell count after the flow's own synthesis settings
(mixed Vt and kept registers), which the runs table gives per run.
