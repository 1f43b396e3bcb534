First scan shift on the routed netlists
=======================================

The slice has four scan chains of SDFH flops, and the top has twenty: chains
0 to 15 run from ``scan_in[i]`` through ``u_slice_l{i/4}`` and
``u_slice_r{i/4}`` to ``scan_out[i]``, and chains 16 to 19 hold the top's own
flops. We shifted every chain of both levels on the final netlists of a
release build of commit ece7d91 (the slice netlist from the same sources,
since nothing under ``rtl/`` or the slice's flow changed between its build and
that commit). The same netlists pass with the worktree at bcadd1f, which only
adds bench cases and a picture.

Method
------

``tests/scan_chains.py`` reads the Verilog netlist, joins the slice netlist
into each ``map_slice`` instance, and walks every chain back from its
``scan_out`` through buffers, inverters and the SI and QN pins of each scan
flop. It fails on a break, a loop, a chain that starts at another
``scan_in``, a flop on two chains or on none, a flop without scan, and an SE
pin of a flop or clock gate that is not driven from ``scan_en``. It writes
each chain's length and polarity for the testbench.

``tests/scan_shift_tb.sv`` holds ``scan_en`` at 1, clocks at 10 ns and shifts
a random pattern of twice the longest chain plus 64 bits into every chain at
once. The rule for the expected output is:

- bit k, loaded by the first flop at edge k, must appear at ``scan_out``
  after edge k + L - 1 for a chain of L flops;
- it is inverted when L plus the number of inverters on the chain's path is
  odd, because every SDFH stage loads SI and drives QN.

Every output bit from edge L on is compared, which is more than every flop's
content. The runs were ``make scan-shift-slice scan-shift-top
scan-shift-fault`` with ``NETLIST_DIR`` set to the release build's folder and
seed 1. Without ``NETLIST_DIR`` the targets read ``build/``.

On a miss the testbench also reports any length within 16 of the
traced one, in either polarity, that matches.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops on chains (traced)
     - polarity
     - shift at 10 ns
   * - map_slice
     - 0, 1, 2: 964 each. 3: 965
     - 3,857 of 3,857
     - chain 3 inverted, the others true
     - PASS, 0 mismatches in 1,030 or 1,031 bits a chain
   * - map_engine
     - 0 to 15: 1,928 or 1,930. 16 to 19: 1,008 each
     - 34,888 of 34,888
     - all true
     - PASS, 0 mismatches in 1,995 to 2,917 bits a chain

The trace also found every SE pin driven from ``scan_en`` through buffers
alone: 3,925 in the slice (3,857 flops and 68 clock gates) and 35,467 at the
top. From the top's log:

::

  top map_engine: 168775 cells, 34888 scan flops, 20 chains
      3   1930        52     603  true
     16   1008         0     238  true
  flops on chains 34888, on no chain 0, without scan 0
  SE pins checked 35467
  SCAN CHAINS PASS

Fault case
----------

``make scan-shift-fault`` copies the slice netlist with one flop in the
middle of chain 2 bypassed (``tests/cases/scan_skip_flop.py``: the next
flop's SI takes the SI net of the skipped one). Both checks fail on it, as
they must:

::

  FAIL 1 scan flops on no chain, first g_bank[7].u_bank.older_value[19]$_DFF_P_
  chain  2:  964 flops,     true, 1031 bits compared, 509 mismatches
    chain  2 matches 963 flops inverted instead

Simulator and cell models
-------------------------

The cells are the kit's own models, with copies renamed for LVT and SLVT,
and every clock gate size runs the project's ICGx1 model. The functional
inputs are held at 0 and ``rst_n`` at 1.

Before we settled on the team's simulator we built the same slice testbench
in Verilator 5.046. With the kit's flop models it shifted short (chain 0
matched 471 flops, chain 1 485, against 964 traced), because the models'
primitive outputs change within the time step in which later leaves of the
zero-delay clock tree still rise, which we take to be the cause. With a plain behavioural SDFH model it
matched the traced lengths. The team's simulator matches them with the
kit's models, so these are the runs we keep.

Chain order and polarity
------------------------

A one-off comparison of the two traces' flop lists (not kept as a target)
found every top chain 4p + k equal to slice chain k of ``u_slice_lp``
followed by slice chain k of ``u_slice_rp``, flop for flop, as the
integration notes give.

The integration notes say that a chain of n registers delivers its input
inverted n times. Repair has put inverters on some chain paths (10, 12 and
26 on slice chains 1 to 3, up to 52 on a top chain). Every count is even in
this build, so the rule holds here, but the polarity follows the registers
and the inverters together, and a later build can differ.

Not checked
-----------

- Capture: only shift is simulated. No pattern is launched or captured with
  ``scan_en`` at 0.
- Timing: the shift is zero delay. Shift-mode setup and hold are the
  sign-off's timing checks.
