signoff_08: release 1.1, make signoff and the release run from a clean checkout of f4155ab
==========================================================================================

This is the run of release 1.1. Against release 1.0 (signoff_07, fa19229) it adds a
clock-path transition limit of 0.30 ns to both modes' constraints, with the trees
built to 0.285 ns and the clk_cfg balance made of clkbuf_8 (run record clock_02), a
GDS on the kit's layers only, the own proof of the final netlist against the RTL, and
its own sign-off record. The RTL and the synthesized netlist are those of release 1.0.

The record came first. ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on the
working tree at 06c2c81 built the layout, gave SIGNOFF PASS with the record written
and not compared, and every own check passed (29 minutes). Its ``runs/signoff.csv``
was committed alone as f4155ab. From a clean checkout of f4155ab, plain ``make signoff
THREADS=8`` then rebuilt synthesis, scan, floorplan, placement, clock trees, routing,
the ECO stage and the GDS, ran the whole sign-off and the own checks, and compared the
figures with the committed record. It took 42 minutes, as its own checks ran beside the
start of the release run. ``signoff run signoff/siarnaq_pcs.toml --release -j 8`` ran
on the same build in a folder of its own (28 minutes), and ``make views`` beside it.
The rebuilt final DEF is identical to that of the record run, and so are the views,
read-back logs aside from their paths. ``make bench-lanes2`` (12 of 12 runs) and ``make
model-check`` (515 cases, and both broken packings caught) passed on the same checkout.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 35 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  slack        45 of 45 items passed, 230 s
   PASS  clocks       28 of 28 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  lvs          12 of 12 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 96 s
   PASS  lvs          12 of 12 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1681 s
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, all passing:

.. code-block:: text

   PASS scan shift: 4096 bits through chains of 1987/1987/1987/1987/1987/145/212/212 flops
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 93.4% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 3.158 and 0.486 ns, clk_pix_a
        1.897 and 0.108 ns, clk_pix_b 1.555 and 0.096 ns, worst enable slack 8.5602 ns
   PASS clock slew: worst clock-tree slew 0.271 ns at clkbuf_leaf_0__00559_/A
        (ss_100C_1v60, func), limits clk_core=0.30,clk_cfg=0.30,clk_pix_a=0.30,clk_pix_b=0.30 ns
   clock slew: refuses the layout under a clock-path limit of 0.10 ns
   PASS idle power: standard cells 2.664 mW with both cameras stopped against 20.529 mW
        in the workload, 13.0% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 45.7% (cells 530734 um2, macros 2019951 um2,
        core 5585538 um2)
   PASS final equivalence: all 551 compare points proved (86 outputs, 420 macro pins,
        45 register inputs) in 18 s
   final equivalence: refuses a copy with one NAND of the blender's multipliers turned into a NOR

``make views`` passed every read-back, each refusing its damaged copy:

.. code-block:: text

   PASS lef read-back
   lef read-back: refuses a copy with obstructions in the keep-out and the corridor
   PASS gds openings: nothing drawn below met5 in the keep-out, nor on met3 in the corridor
   gds: 51 layers and datatypes drawn, 51 named by the kit
   PASS gds layers: every drawn layer and datatype is named by the kit
   gds layers: refuses a copy with a shape on 14/0
   PASS sdc read-back (func_ss_100C_1v60.sdc): 4 clocks, 386 port slacks within 0.2963 ns
        below the layout's
   sdc read-back: refuses a copy with a port renamed and one with a clock renamed
   PASS liberty arcs: 6 checks within 0.05 ns of the block's own timing
   liberty read-back: refuses the fast model against the slow corner's own timing

Worst clock-tree transition at ss_100C_1v60, from the own clock-slew report. Release
1.0's figures come from the same walk of its final layout with its own parasitics,
since its constraints set no limit and its check read the worst pin alone. Both modes
have the same trees, and each figure holds in func and in shift.

.. list-table::
   :header-rows: 1

   * - clock
     - signoff_07 (fa19229), func and shift
     - signoff_08 (f4155ab), func and shift
   * - clk_core
     - 0.347 ns (leaf buffer input behind an inv_12)
     - 0.271 ns (clkbuf_leaf_0__00559_/A)
   * - clk_cfg
     - 0.508 ns (the root, behind the clkbuf_2 balance cell)
     - 0.266 ns (clkbuf_2_0__f_clk_cfg/A); the root has 0.098 ns
   * - clk_pix_a
     - 0.287 ns
     - 0.219 ns
   * - clk_pix_b
     - 0.278 ns
     - 0.211 ns

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_07 (fa19229)
     - signoff_08 (f4155ab)
   * - clock-path transition limit
     - none
     - 0.30 ns, both modes
   * - clk_core insertion and skew, ss_100C_1v60 (ns)
     - 3.177, 0.491
     - 3.158, 0.486
   * - clk_pix_a insertion and skew (ns)
     - 1.778, 0.113
     - 1.897, 0.108
   * - clk_pix_b insertion and skew (ns)
     - 1.733, 0.105
     - 1.555, 0.096
   * - sign-off clock-pin slew at the registers, tt_025C_1v80
     - 120.9 ps
     - 143.5 ps
   * - sign-off clock latency and skew (ns)
     - 2.911, 0.216
     - 2.912, 0.230
   * - setup slack, func and shift, ss_100C_1v60 (ns)
     - +1.231, +1.762
     - +1.299, +3.409
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.082
     - +0.078
   * - sign-off power and static IR drop, ss_100C_1v60
     - 102.07 mW, 5.50 mV
     - 101.18 mW, 5.49 mV
   * - idle against workload power, ss_100C_1v60
     - 13.4% (12.0% at tt_025C_1v80)
     - 13.0% (11.5% at tt_025C_1v80)
   * - synthesized cells, cell area (um2)
     - 41,144, 532,288
     - 41,144, 530,734
   * - global-route overflow after repair (tracks)
     - 1
     - 5
   * - final netlist proved against the RTL
     - not run
     - all 551 compare points

One line from each report:

.. code-block:: text

   ss_100C_1v60, func: 12980 clock-tree pins, worst slew 0.271 ns at clkbuf_leaf_0__00559_/A,
     limit clk_core=0.30,clk_cfg=0.30,clk_pix_a=0.30,clk_pix_b=0.30, 0 over
   clk_core   all   10039   2.620   3.158   0.486   targets 3.5 and 0.6 ns
   figures: power_mw=101.18 setup_slack_ns=1.2985 hold_slack_ns=0.07809 synth_cells=41144
   PASS idle power: standard cells 2.664 mW with both cameras stopped against 20.529 mW in
     the workload, 13.0% (at most 15%) at ss_100C_1v60
   PASS final equivalence: all 551 compare points proved (86 outputs, 420 macro pins,
     45 register inputs) in 18 s
   PASS gds layers: every drawn layer and datatype is named by the kit

The limit cost no clk_core insertion (3.177 to 3.158 ns) and moved the pixel trees by
0.12 and -0.18 ns, all within their targets. It did cost margin at the registers at the
typical corner: the tree builder aims the registers at 77% of the limit it reads, so
sign-off's clock-pin slew rose from 120.9 to 143.5 ps against its 150 ps. Scan shift
gained 1.6 ns of setup slack on its worst path, from rst_cfg_n through the
synchronizer bypass to s_axil_arready. We did not trace what shortened that path.

Not checked or only partly: SRAM paths, power and IR use the SRAMs' typical-only views
and are estimates. No metal fill was inserted and density was not checked. Sign-off's
rtl check still compares 504 of its compare points (505 in release 1.0) over random
cycles, and the own final-equivalence check covers them with a complete proof.
