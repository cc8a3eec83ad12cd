route_01: first pass to GDS
===========================

The first pass at LANES = 1 took the placement through the clock trees, routing,
the ECO stage and the GDS, and ran the whole sign-off command on the result (RTL
of bf71555, flow of a5a3453 with the constraints of 67bbe12).

Placement
---------

The placement at LANES = 1 missed setup by 11.2 ns on one path, from the
rst_cfg_n pin to s_axil_wready:

.. code-block:: text

   Startpoint: rst_cfg_n (input port)
   Endpoint: s_axil_wready (output port clocked by clk_cfg)
        0.495    0.708 ^ _56462_/Y (sky130_fd_sc_hd__a222oi_1)
        ...
        6.000    6.000   max_delay
      -13.300   -7.300   output external delay
      -11.215   slack (VIOLATED)

Synthesis had built the test bypass of the clk_cfg reset synchronizer as an
a222oi with a consensus term (the raw reset and stage2), so the raw pin stayed
timed into the ready outputs with test_mode at 0, and the reset bound of 6 ns met
the 13.3 ns output budget. For this pass the constraints took the setup bound
off the paths from the reset pins to the outputs. route_02 removes the cause.

Clock trees
-----------

The nine regional gates were fixed on the trunk path before the tree was built.
The tree builder's own figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency (ns)
     - skew (ns)
   * - clk_core
     - 9,938
     - 961
     - 2.67 to 2.73
     - 0.068
   * - clk_cfg
     - 145
     - 38
     - 1.91 to 1.92
     - 0.011
   * - clk_pix_a
     - 212
     - 22
     - 1.17
     - 0.003
   * - clk_pix_b
     - 212
     - 27
     - 1.08
     - 0.003

Two problems showed in the repair after the tree:

- clk_cfg arrived 0.773 ns before clk_core at the slow corner. One delay cell
  (clkdlybuf4s50_2) overshot to 0.208 ns late, so the balance now adds clkbuf_2
  cells one at a time: four of them left clk_cfg 0.053 ns early.
- 424 endpoints failed, all at SCE pins of the pixel-side flops, by up to
  0.862 ns. In the layout flow scan_en is a clk_core input with a 6 ns outside
  delay, and its buffer tree to the pixel flops met the 10 ns crossing bound. Both
  sign-off modes hold scan_en constant, so the flow now gives it no outside delay.
  The repair then met setup with +0.198 ns and hold with +0.100 ns.

Routing
-------

Global routing started with 17,100 tracks over capacity and ended with two gcell
edges over their adjusted capacity by two tracks, both with free tracks. The
tightest area was at the keep-out's south-west corner (1,021, 745 um), at 103% of
what detailed routing can fill. Detailed routing ended with no violation after
five rounds. Antenna repair put in 92 diodes and 32 load gates after detailed
routing, and none were left.

The ECO stage found hold at -0.027 ns on the extracted wires and repaired it to
+0.102 ns, with setup at +0.141 ns.

Sign-off
--------

Every timing, layout and deck check passed: slack, clocks, electrical,
placement, routing, antenna, grid, power, IR drop, DRC, LVS, equivalence and the
RTL comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.186 ns
   * - hold slack, func and shift, ff_n40C_1v95
     - +0.088 ns
   * - clock latency, skew (sign-off's own figures)
     - 2.796 ns, 0.256 ns
   * - static IR drop, supply fed at the strap ends
     - 5.1 mV, 0.28%
   * - power in the workload, SRAMs at 8 mW each
     - 115.7 mW

The failing lines of the report:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 92 s
         fail reset/rst_core_n: rst_cfg_n reaches u_regs.u_gate_bank.u_cell.GATE, which
         is no flip-flop, rst_cfg_n reaches u_regs.u_gate_hold.u_cell.GATE, which is no
         flip-flop ... and 143 more
   FAIL  bench        0 of 14 items passed, 16 s
         fail run/test=workload: BENCH FAIL 0 case assumes LANES = 2, the bench has 1
   ERROR goals        0 of 1 items passed, 0 s
         error estimate_cycles_per_4_lines: this run measured no figure bench_estimate_cycles
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for siarnaq_pcs

The crossings failure is the same consensus term: the raw rst_cfg_n reached the
register bank's clock gate enables. The bench, coverage, mutant and gate-level
runs failed because the testbench's cases still assumed two lanes. The goal has
no figure without a passing workload run, and the record needs a first run with
--record.
