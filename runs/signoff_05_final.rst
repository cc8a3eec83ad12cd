signoff_05: make signoff from a clean checkout of f42ae4c
=========================================================

The clean rebuild after core_idle was registered (0d3d843) and the named clock buffer
family was dropped again. ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` took 36
minutes and ended with exit status 0: the sign-off command passed, and so did every
one of the project's own checks. Its figures are recorded in runs/signoff.csv.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  lvs          12 of 12 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 4096 bits through chains of 1987/1987/1987/1987/1987/145/212/212 flops
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 93.4% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 3.471 and 0.543 ns, clk_pix_a 1.677
        and 0.105 ns, clk_pix_b 1.589 and 0.116 ns, worst enable slack 7.6891 ns
   PASS idle power: standard cells 3.146 mW with both cameras stopped against 26.461 mW in
        the workload, 11.9% (at most 15%)
   PASS final floorplan: utilization 45.7%

Synthesis took the clock again (39,353 cells, its estimate 0.50 ns short), and the
tree builder's own figures went back to 3.04 to 3.18 ns for clk_core. The clk_core
insertion delay keeps only 29 ps of margin against 3.5 ns at ss_100C_1v60, which is
the figure to watch after any change.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_03 (e99d052)
     - signoff_04 (5d87279)
     - signoff_05 (f42ae4c)
   * - verdict of make signoff
     - FAIL (mutants)
     - FAIL (own clock check)
     - PASS
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.425
     - +0.582
     - +0.295
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +3.495
     - +3.288
     - +2.953
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.097
     - +0.090
     - +0.093
   * - clk_core insertion and skew, own check (ns)
     - 3.264, 0.472
     - 4.380, 0.668
     - 3.471, 0.543
   * - idle power against the workload's
     - 11.8%
     - not measured
     - 11.9%
   * - mutants caught (all, control)
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - synthesized cells
     - 41,422
     - 38,711
     - 39,353
   * - static IR drop
     - 0.28%
     - 0.28%
     - 0.28% (4.96 mV)

Nothing went unchecked by the sign-off command. Metal fill is not inserted, and the
command does not check density. Every figure on an SRAM path rests on the SRAMs'
typical-only view and is an estimate.
