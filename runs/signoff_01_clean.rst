signoff_01: first make signoff from a clean checkout
====================================================

A fresh clone of f468a3a was built by ``make signoff THREADS=8
SIGNOFF_RECORD=--record``: synthesis, every layout stage to the GDS, the whole
sign-off run (func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) and
the project's own checks. It took 33 minutes, 25 of them in the sign-off run.

Verdict
-------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 46 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  slack        45 of 45 items passed, 206 s
   PASS  clocks       28 of 28 items passed, 315 s
   FAIL  gatesim      0 of 24 items passed, 378 s
         fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL 13333 estimate
         stream: packet of 1 words
         fail synth/test=idle_power: fails from seed1, seed2, seed3, ones: BENCH FAIL 413581677
         2 pixels and 0 packets with both cameras stopped
   PASS  ir           2 of 2 items passed, 592 s
   PASS  lvs          12 of 12 items passed, 865 s
   PASS  drc          3 of 3 items passed, 1490 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL siarnaq_pcs (not signed off): 27 passed; failed: gatesim

All layout, timing and deck checks pass. The clone lay outside the project's
folder, so the lock had nothing to compare; ``--only lock`` from the working
checkout passed. The record was written by this run and is committed with it.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, ss_100C_1v60 (ns)
     - +0.582
     - +1.430
   * - setup slack, tt_025C_1v80 (ns)
     - +2.492
     - +4.006
   * - setup slack, ff_n40C_1v95 (ns)
     - +2.821
     - +4.988
   * - hold slack, ss_100C_1v60 (ns)
     - +0.452
     - +0.493
   * - hold slack, tt_025C_1v80 (ns)
     - +0.194
     - +0.194
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.084
     - +0.084

The worst setup path is the cross-power CORDIC, u_cross_power.vector_y[1][14] to
vector_y[2][14] (+0.582 ns), and the worst hold path runs from s_axil_araddr[4]
to u_regs.ar_index[2] (+0.084 ns at ff). Other figures: clk_core arrival 2.799 ns
and clk_cfg 2.740 ns at ss, sign-off's clock skew 0.260 ns, clock slew 102 ps at
typical, port skew 0.090 ns, static IR drop 5.1 mV (0.28%) with the supply fed at
the strap ends, 115.9 mW in the workload (82.3 mW of it the SRAMs at 8 mW each),
router violations 0, 2,519 mm of signal wire, utilization 46.6%, 40,513
synthesized cells, and 1,222.5 estimate cycles per 4 lines against 1,300.

The routed report of the flow (``make report-route``) gives the worst regional
enable at its gate, with the gate's own early clock: u_sequencer.region_enable[9]
to u_gate_blend.u_cell, +8.352 ns at ss_100C_1v60. That report first extracted
the routed database again in the layout tool and read +1.008 ns of setup and
-0.011 ns of hold, the ECO stage's figures from before its repair, where sign-off
read +0.582 and +0.084 ns. It now times the routed database on its global-route
estimates, which read +0.525 and +0.104 ns.

Own checks
----------

.. code-block:: text

   PASS scan chains: 10494 flops on eight chains of 1985/1985/1985/1985/1985/145/212/212
   PASS scan shift: 4096 bits through chains of 1985/1985/1985/1985/1985/145/212/212 flops
   PASS reset outputs (rtl): 12 control outputs known from the last cycle of their reset
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 93.5% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 2.909 and 0.469 ns, clk_pix_a
        1.180 and 0.052 ns, clk_pix_b 1.052 and 0.050 ns, worst enable slack 8.4911 ns
   PASS clock slew: worst clock-tree slew 0.338 ns at clkbuf_4_8__f__00433_/A
   FAIL idle power: standard cells 10.260 mW with both cameras stopped against 33.801 mW
        in the workload, 30.4% (at most 15%)
   FAIL final floorplan: 1954 faults

Diagnosis
---------

- gatesim, every test: from the start states seed2, seed3 and all ones, a
  one-word estimate packet leaves at the first clk_core edge. The estimate
  stream's valid register keeps its power-up value until the synchronous reset
  reaches it two edges later. This belongs to the RTL's reset of the output
  stream.
- gatesim, idle_power: two or three pixels leave with both cameras stopped, from
  every start state and on both netlists, while the RTL run passes. Equivalence
  holds, so the difference lies in state that the RTL run starts from and the
  gate runs do not.
- final floorplan: the chain trace stopped at a sky130_fd_sc_hd__bufinv_8 that
  setup repair had put after u_ring_b0.p1_rdata[0]. The check now follows
  inverting buffers (a1c98fc), and passes on this layout.
- idle power: the RTL has since closed the transpose region after reset and gated
  more registers (power_01 in the run table), and the open items keep the rest.

Every miss stands in the open items with its figure.
