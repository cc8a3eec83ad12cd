signoff_07: release 1.0, make signoff and the release run from a clean checkout of fa19229
=========================================================================================

This is the run of release 1.0. From a clean checkout of fa19229 (the RTL of 99a1d4d
with the blender fix, the sensor corridor, the tree of strong inverters and buffers,
power and IR judged at ss_100C_1v60, and the hand-off views) ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` rebuilt synthesis, scan, floorplan, placement, clock trees,
routing, the ECO stage and the GDS, ran the whole sign-off and the own checks, and took
27 minutes. ``signoff run signoff/siarnaq_pcs.toml --release -j 8`` then ran on the same
build in a folder of its own (22 minutes), with nothing pending, and compared the run's
figures with the runs/signoff.csv that the first run had written. ``make views`` ran
after it.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 46 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  lvs          12 of 12 items passed, 769 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  lvs          12 of 12 items passed, 828 s
   PASS  drc          3 of 3 items passed, 1314 s
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, all passing:

.. code-block:: text

   PASS scan shift: 4096 bits through chains of 1987/1987/1987/1987/1987/145/212/212 flops
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 93.4% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 3.177 and 0.491 ns, clk_pix_a
        1.778 and 0.113 ns, clk_pix_b 1.733 and 0.105 ns, worst enable slack 8.3067 ns
   PASS idle power: standard cells 2.868 mW with both cameras stopped against 21.424 mW
        in the workload, 13.4% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 45.7% (cells 532288 um2, macros 2019951 um2,
        core 5585538 um2)

``make views`` passed the abstract's read-back with the keep-out and the corridor open,
the GDS openings check, the plain SDC read-back of both modes at three corners, and the
comparison of the three models with the block's own timing within 0.05 ns (largest
difference 0.048 ns, on the output hold of m_axis_pix_tvalid), and each of them refused
its damaged copy.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_05 (f42ae4c)
     - signoff_07 (fa19229)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.295
     - +1.231
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +2.953
     - +1.762
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.093
     - +0.082
   * - clk_core insertion and skew, ss_100C_1v60 (ns)
     - 3.471, 0.543
     - 3.177, 0.491
   * - sign-off clock latency and skew (ns)
     - 3.158, 0.262
     - 2.911, 0.216
   * - idle against workload power
     - 11.9% at tt_025C_1v80
     - 13.4% at ss_100C_1v60 (12.0% at tt_025C_1v80)
   * - sign-off power and static IR drop
     - 107.11 mW, 0.28% at tt_025C_1v80
     - 102.07 mW, 0.34% (5.50 mV) at ss_100C_1v60
   * - mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage (lines, branches)
     - 97.8%, 94.9%
     - 97.97%, 95.37%
   * - synthesized cells, without the macros
     - 39,353
     - 41,144
   * - die (um), cell area (um2)
     - 3,013 x 1,883, 523,150
     - 3,018 x 1,886, 532,288
   * - global-route overflow after repair (tracks)
     - not read
     - 1

The shift mode's setup slack fell with the new netlist. Its worst path, like every one
in shift, has more than 1.7 ns in hand. The blender fix changed one gate, yet
synthesis came out 1,791 cells larger, which moved the die by 5 x 3 um within the
locked outline goal.

Not checked or only partly: the sign-off equivalence of the RTL against the netlist
rests on 20,000 random cycles for 505 of its 32,023 compare points (a note of the rtl
check); SRAM paths, power and IR use the SRAMs' typical-only views and are estimates;
no metal fill was inserted and density was not checked; the clock-tree slew has no
limit in the constraints, so its own check reports the worst slew (0.508 ns at the
clk_cfg root at ss_100C_1v60) and judges nothing, while sign-off's clock slew at the
typical corner is 121 ps against 150 ps.
