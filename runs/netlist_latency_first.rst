First bench runs on the routed engine
=====================================

The specification asks for both latencies measured by the testbench on the
routed netlist. We built the project's bench (``tb/map_engine_tb.sv`` with
``tb/map_ref_model.sv``, as the top's design file lists them) against the
final netlist of the top from a release build of commit ece7d91, with the
final slice netlist as module ``map_slice`` in all eight instances. The
SRAM and clock gate models are the project's own, and the cells are the
kit's models, with copies renamed for LVT and SLVT. The bench was the one
of commit bcadd1f, which adds cases to the bench but changes neither
netlist.

This is a zero-delay functional simulation of the routed netlist, not a
timing simulation. Registers start from random values, as the bench's
random-start runs do, and ``scan_en`` is held at 0 by the bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - netlist
     - RTL
     - limit
     - verdict
   * - ``+test=latency +seed=2``
     - ``fa_latency_cycles``
     - 13
     - 13
     - at most 16
     - PASS
   * - ``+test=latency +seed=2``
     - ``sr_latency_cycles``
     - 15
     - 15
     - at most 19
     - PASS
   * - ``+test=errors_config +seed=5``
     - every status code, 2,976 requests
     -
     -
     -
     - PASS
   * - ``+test=workload +seed=1``
     - ``ops_per_cycle``
     - 1.9952
     -
     - at least 1.984
     - PASS

All three runs end with BENCH PASS, every accepted request answered and
checked against the reference model. From the latency run:

::

  FIGURE fa_latency_cycles 13
  FIGURE sr_latency_cycles 15
  latency: FETCH_ADD 13 to 13, SUM_LOOKUP 15 to 15, 14 predicted waits
  366 requests accepted, 366 answered, 0 dropped by reset, 1259 edges, longest wait at the issue stage 2 cycles
  BENCH PASS

The targets are ``make netlist-latency`` (the latency run, with both figures
held to the limits in the sign-off limits file) and ``make netlist-bench``
(all three runs), with ``NETLIST_DIR`` set to the release build's folder.
The latency check was seen to fail on two edited copies of the latency log,
one with the fetch-add figure set to 17 and one without the summed-read
figure (``make netlist-latency-fault``).

The bench needed nothing from the netlist beyond its ports.

Four-state reset check
----------------------

``tests/xprop_tb.sv`` runs the top's netlist in the simulator's four-state
mode from X, with the specify blocks of the cell models off. It holds
``rst_n`` low for 8 edges, waits for the clear sweep, and sends a CONFIG and
24 more requests on each port. From edge A + 4 (A is the first edge that
samples ``rst_n`` low) every ``reqN_ready`` and ``rspN_valid`` must be 0 or 1,
and a response word must be fully known while its valid is high.

.. list-table::
   :header-rows: 1

   * - target
     - checked from
     - result
   * - ``make xprop-netlist``
     - edge 5
     - PASS, 222 edges, 50 requests accepted and 50 responses, no unknown
       output
   * - ``make xprop-netlist-fault``
     - the start
     - fails, as it must: ready and valid are X at edges 2 and 3, and the
       response valids at edge 4

The fault run shows that the outputs do start unknown and that reset clears
them at the edges that the specification's Reset section gives
(``reqN_ready`` low from A + 3, ``rspN_valid`` from A + 4):

::

  X AFTER RESET at edge 3: req0_ready x rsp0_valid x
  X AFTER RESET at edge 4: req0_ready 0 rsp0_valid x

Not run or not checked
----------------------

- No timing simulation. Delays are zero, and the netlist's timing is the
  sign-off's.
- The other bench runs (hot bank, summed-read mix, resets, random start,
  mixed, sweep and the model-checking cases) were not run on the netlist.
- The four-state run checks only ``reqN_ready``, ``rspN_valid`` and the
  response words while valid. ``scan_out`` and ``rspN_data`` while valid is
  low are not checked.
- The four-state run checks no values. The responses are counted, not
  compared with the reference model.
