signoff_09: release 1.2, make signoff and the release runs from a clean checkout of 8a0f3e9
===========================================================================================

This is the run of release 1.2. Its layout is the ECO of run record eco_01 on release
1.1's layout, which make rebuilds from the unchanged sources. The record of the ECO
configuration came from eco_01's sign-off run with the record option, and
``runs/signoff.csv`` with both configurations' records was committed alone as
8a0f3e9.

From a clean checkout of 8a0f3e9, plain ``make signoff THREADS=8`` rebuilt release
1.1's layout from synthesis to the GDS, the patched copy and its synthesis, the added
logic and the ECO to its GDS, then ran the whole sign-off and the own checks on each
layout (80 minutes). Both configurations gave SIGNOFF PASS with the record check
passing, and every own check passed on each layout, each refusing its damaged copy.
Both rebuilt final DEFs are identical to those of eco_01's build. That checkout lay
outside the project's parent folder, so sign-off's lock check had no locked copy to
compare there (N/A). ``signoff run ... --release -j 8`` for each configuration then
ran on the same build from a second checkout of 8a0f3e9 beside the locked copy, each
in a folder of its own, where the lock check passed. ``make views`` ran on the clean
checkout's build.

make signoff, release 1.1's layout:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

make signoff, the ECO layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 222 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 306 s
   PASS  slack        45 of 45 items passed, 313 s
   PASS  gatesim      24 of 24 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1607 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs_peak_min: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks on the ECO layout:

.. code-block:: text

   PASS scan chains: 10519 flops on eight chains of 1987/1987/1987/1987/1987/160/212/212
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 93.4% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 3.158 and 0.501 ns, clk_pix_a
        1.897 and 0.108 ns, clk_pix_b 1.555 and 0.096 ns, worst enable slack 8.5598 ns
   PASS clock slew: worst clock-tree slew 0.271 ns at clkbuf_leaf_0__00559_/A
   PASS idle power: standard cells 2.697 mW with both cameras stopped against 20.564 mW
        in the workload, 13.1% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 45.7% (cells 532208 um2, macros 2019951 um2,
        core 5585538 um2)
   PASS final equivalence: all 551 compare points proved (86 outputs, 420 macro pins,
        45 register inputs) in 18 s

On release 1.1's layout the own checks gave release 1.1's figures (signoff_08): chain
5 of 145 flops, clk_core skew 0.486 ns, idle power 13.0%, final equivalence 551 points
proved.

The release runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults

``make views`` (22 minutes on 4 threads) wrote and read back the views of both
layouts. On the ECO layout:

.. code-block:: text

   PASS pin map: release 1.2 has every pin where release 1.1 has it
   PASS lef read-back
   PASS gds layers: every drawn layer and datatype is named by the kit
   PASS sdc read-back (func_ss_100C_1v60.sdc): 4 clocks, 386 port slacks within 0.2980 ns
        below the layout's
   PASS liberty arcs: 6 checks within 0.05 ns of the block's own timing
   PASS clock regions: worst insertion and skew clk_core 3.158 and 0.501 ns, clk_pix_a
        1.897 and 0.108 ns, clk_pix_b 1.555 and 0.096 ns, worst enable slack 8.5598 ns

Each read-back refused its damaged copy. The pin map of the integration notes is now
written from the ECO layout; it differs from release 1.1's in the line that names the
layout only.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_08 (release 1.1)
     - signoff_09 (release 1.2, ECO layout)
   * - setup slack, ss_100C_1v60, func and shift
     - +1.299, +3.409 ns
     - +1.160, +3.461 ns
   * - hold slack, ff_n40C_1v95
     - +0.078 ns
     - +0.083 ns
   * - clk_core skew, exchange flops counted
     - 0.486 ns
     - 0.501 ns
   * - idle power
     - 13.0%
     - 13.1%
   * - power, IR drop
     - 101.18 mW, 5.49 mV
     - 101.21 mW, 5.49 mV
   * - cells added, moved; nets rerouted
     - none
     - 171, 0; 309
   * - scan chain 5
     - 145 flops
     - 160 flops
   * - SDC read-back, worst port slack lost at ss_100C_1v60
     - 0.2963 ns
     - 0.2980 ns

Nothing was pending in either configuration. Not run on the release: ``make
bench-lanes2`` and ``make model-check`` on the patched copy. During the patch's
development the two-lane bench passed every run, and the model check was started but
its result was not read, so it stands as not run.

