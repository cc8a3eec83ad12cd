signoff_04: make signoff from a clean checkout of 5d87279
=========================================================

This clean rebuild took in the STATUS.core_idle bit, which lets the testbench see the
sequencer's clock stop, and the testbench changes that answer the mutant score. It
ran with 12 threads and took about 30 minutes to the end of the sign-off run.

The sign-off command passed every check:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 26 s
   PASS  gatesim      24 of 24 items passed, 349 s
   PASS  mutants      2 of 2 items passed, 584 s
   PASS  lvs          12 of 12 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1343 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own clock check then failed:

.. code-block:: text

   clock regions: clk_core insertion 4.380 ns against 3.5 ns at ss_100C_1v60 in func
   clock regions: clk_core skew 0.668 ns against 0.6 ns at ss_100C_1v60 in func
   FAIL clock regions: worst insertion and skew clk_core 4.380 and 0.668 ns, clk_pix_a
        2.433 and 0.113 ns, clk_pix_b 2.252 and 0.119 ns, worst enable slack 7.3984 ns

Sign-off's own clock latency rose with it, from 2.994 ns in signoff_03 to 4.008 ns,
and the pixel trees from about 1.6 to 2.5 ns with the same number of levels. The tree
builder's log (CTS-0934) says that it kept to the buf_1 family, the one it found on
the clock paths, because sign-off wants the paths from a clock to its registers built
alike.

The small RTL change moved synthesis from 41,422 to 38,711 cells. Its log says that
its estimate of the layout missed the 13.33 ns clock by 3.16 ns, against 0.71 ns at
e99d052, and that it then aimed at what was in reach rather than at the clock.

core_idle was the clock gate's enable logic itself, and it reached the register bank's
read multiplexer. Synthesis counted that path against the clock, gave up the period and
built a smaller, slower netlist, and the tree builder then took the weak buf_1 family
that it found on the clock paths. Naming the clkbuf family for the tree (f61703a) was
tried first and left the tree at 3.6 to 3.9 ns, so it was dropped again. From 0d3d843
core_idle leaves through a register, synthesis misses its estimate by only 0.50 ns
again (39,353 cells) and takes the clock as before. The own checks stop at the first
failure, so the idle power was not measured in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_03 (e99d052)
     - signoff_04 (5d87279)
   * - sign-off verdict
     - FAIL (mutants 83.3%)
     - PASS (mutants 86.7%, 26 of 30)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.425
     - +0.582
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.097
     - +0.090
   * - clk_core insertion and skew, own check (ns)
     - 3.264, 0.472
     - 4.380, 0.668
   * - synthesized cells
     - 41,422
     - 38,711
   * - power in the workload (mW)
     - 106.7
     - 107.4
