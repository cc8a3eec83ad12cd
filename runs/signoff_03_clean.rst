signoff_03: make signoff from a clean checkout of e99d052
=========================================================

The third clean rebuild, with the sequencer behind its own gate and the feed
points taken from the routed DEF, ran ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` in 30 minutes. Every timing, layout, deck, logic and
gate-level check passes, and so does every check of the project's own. The one
miss is the testbench's mutant score.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 235 s
   PASS  clocks       28 of 28 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 529 s
   PASS  ir           2 of 2 items passed, 645 s
   FAIL  mutants      1 of 2 items passed, 817 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          12 of 12 items passed, 889 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL siarnaq_pcs (not signed off): 28 passed; failed: mutants

   PASS clock regions: worst insertion and skew clk_core 3.264 and 0.472 ns, clk_pix_a
        1.629 and 0.107 ns, clk_pix_b 1.625 and 0.101 ns, worst enable slack 8.5310 ns
   PASS idle power: standard cells 3.075 mW with both cameras stopped against 26.064 mW
        in the workload, 11.8% (at most 15%)
   PASS final floorplan: utilization 45.7% (cells 532972 um2, macros 2019951 um2, core
        5585538 um2)

The scan chains and shift, the reset outputs, the gated share (93.4%) and the
clock slew checks pass as well.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, ss_100C_1v60 (ns)
     - +0.425
     - +3.495
   * - setup slack, tt_025C_1v80 (ns)
     - +2.442
     - +4.948
   * - setup slack, ff_n40C_1v95 (ns)
     - +2.805
     - +5.574
   * - hold slack, ss_100C_1v60 (ns)
     - +0.382
     - +0.493
   * - hold slack, tt_025C_1v80 (ns)
     - +0.207
     - +0.211
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.097
     - +0.097

The worst setup path is now in the FFT lane, u_lane_a.u_bf1.out_re[0] to
u_lane_a.u_bf2.line_re[0][15] (+0.425 ns), and the worst hold path runs from
u_ring_ctl_a.cp_im[10] to u_cross_power.a_im_1[10] (+0.097 ns at ff). The ECO stage
found setup at +0.375 ns and hold at +0.103 ns on the global-route estimates and
left the routed database as it was.

Other figures: clk_core arrives at 2.994 ns and clk_cfg at 2.952 ns on average at
ss (the balance left clk_cfg 0.059 ns early), sign-off's clock skew is 0.246 ns,
the clock slew at typical 127 ps and the port skew 0.090 ns. The static IR drop is
5.0 mV (0.28%) with the supply fed only at the strap ends and 8 mW in each SRAM.
The workload draws 106.7 mW, 80.7 mW of it in the SRAMs. Synthesis gives 41,422
cells, the router left no violation, DRC and LVS are clean, and one estimate takes
1,222.5 cycles per 4 lines against 1,300.

What was not checked: the SRAMs have a typical view only, so every figure on an
SRAM path is an estimate, and the drop analysis does not include the chip's own
share of the drop.
