signoff_10: release 1.3, make signoff from a clean checkout of db5d2a9
======================================================================

This is the run of release 1.3. It signs off the three layouts: release 1.1's, the
ECO of release 1.2 on it, and the two-lane grade, laid out from synthesis. The
grade's record came from its sign-off run with the record option on the layout of
run record lanes2_02, and ``runs/signoff.csv`` with the three configurations'
records was committed as 8305fec. The release commit db5d2a9 adds only the make
target ``lanes2-signoff`` and the second row of ``tb/pending`` to it.

From a clean checkout of db5d2a9 beside the locked copy, plain ``make signoff
THREADS=8`` rebuilt the three layouts from synthesis to the GDS,
then ran the one-lane grade's two configurations one after the other, beside the
two-lane grade's, each followed by the own checks on its layout (81 minutes in all). Every
configuration gave SIGNOFF PASS with the lock and record checks passing, and every
own check passed on each layout, each refusing its damaged copy. CI ran on the
machine at the same time (1,045 s, passing).

The one-lane layouts did not move. Both final DEFs, rebuilt at 8 threads, are byte
for byte those of release 1.2's clean run (signoff_09, commit 8a0f3e9), compared by
SHA-256:

.. list-table::
   :header-rows: 1

   * - final DEF
     - signoff_09 (8a0f3e9)
     - signoff_10 (db5d2a9)
   * - release 1.1's layout, ``build/flow/final/siarnaq_pcs.def``
     - bbd5a85e...60aeaa
     - bbd5a85e...60aeaa
   * - the ECO layout, ``build/peak_min/final/siarnaq_pcs.def``
     - 908452cc...983e0
     - 908452cc...983e0
   * - the two-lane grade, ``build/lanes2/flow/final/siarnaq_pcs_lanes2.def``
     - none
     - e4b9a12b...bd2c76

The grade's DEF is also the one of its record run and of two earlier rebuilds at 8
threads (in the working tree and in a second clone), so it repeats exactly.

make signoff, release 1.1's layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

make signoff, the ECO layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       4 of 4 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults

make signoff, the two-lane grade:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS siarnaq_pcs_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on the two-lane grade:

.. code-block:: text

   PASS scan chains: 12451 flops on eight chains of 2374/2373/2374/2373/2373/160/212/212
   PASS reset outputs (netlist): 12 control outputs known from the last cycle of their reset
   PASS gated share: 94.3% of clk_core flops and SRAM clock pins behind regional gates
   PASS clock regions: worst insertion and skew clk_core 3.128 and 0.538 ns, clk_pix_a
        1.833 and 0.109 ns, clk_pix_b 1.872 and 0.099 ns, worst enable slack 8.5828 ns
   PASS clock slew: worst clock-tree slew 0.266 ns at clkbuf_leaf_15__000435_/A
   PASS idle power: standard cells 2.772 mW with both cameras stopped against 26.062 mW
        in the workload, 10.6% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 45.6% (cells 624266 um2, macros 2019951 um2,
        core 5793722 um2)
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins,
        48 register inputs) in 23 s

On the one-lane layouts the own checks gave release 1.2's figures (signoff_09): on
release 1.1's layout chain 5 of 145 flops, clk_core 3.158 ns and 0.486 ns, idle power
13.0% and 551 points proved, and on the ECO layout chain 5 of 160 flops, clk_core 3.158 ns and 0.501 ns, idle power
13.1% and 551 points proved.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_09, ECO layout (one lane)
     - signoff_10, two-lane grade
   * - setup slack, ss_100C_1v60, func and shift
     - +1.160, +3.461 ns
     - +1.185, +2.515 ns
   * - hold slack, ff_n40C_1v95
     - +0.083 ns
     - +0.091 ns
   * - clk_core insertion and skew (own clock report)
     - 3.158, 0.501 ns
     - 3.128, 0.538 ns
   * - worst clock-tree pin, register clock slew
     - 0.271 ns, 143.5 ps
     - 0.266 ns, 144.1 ps
   * - gated share, idle power
     - 93.4%, 13.1%
     - 94.3%, 10.6%
   * - power, IR drop
     - 101.21 mW, 5.49 mV
     - 106.23 mW, 5.72 mV
   * - estimate cycles, refresh
     - 2,445, every 8 lines
     - 1,274, every 4 lines
   * - synthesized cells, final cell area, utilization
     - 41,144 (before the ECO), 532,208 um2, 46.7%
     - 49,355, 624,266 um2, 46.6%
   * - mutants, coverage
     - 28 of 30, 18 of 20; 98.02%, 95.86%
     - 27 of 30, 17 of 20; 97.47%, 95.26%
   * - final equivalence
     - 551 points proved
     - 554 points proved

``signoff run ... --release -j 4`` for each configuration then ran on the same build
from the same checkout, each in a folder of its own, side by side with ``make
views``. All three gave SIGNOFF PASS with nothing pending: siarnaq_pcs with 30 checks
passing, siarnaq_pcs_peak_min with 31 and siarnaq_pcs_lanes2 with 30. The rows of
``tb/pending`` carry keys of the project's own, which no sign-off item fails under.

``make views THREADS=4`` (39 minutes) wrote and read back the views of the three
layouts. On the two-lane grade:

.. code-block:: text

   PASS lef read-back
   PASS gds openings: nothing drawn below met5 in the keep-out, nor on met3 in the corridor
   PASS gds layers: every drawn layer and datatype is named by the kit
   PASS sdc read-back (func_ss_100C_1v60.sdc): 4 clocks, 386 port slacks within 0.2864 ns
        below the layout's
   PASS liberty arcs: 6 checks within 0.05 ns of the block's own timing
   PASS clock regions: worst insertion and skew clk_core 3.128 and 0.538 ns, clk_pix_a
        1.833 and 0.109 ns, clk_pix_b 1.872 and 0.099 ns, worst enable slack 8.5828 ns
   PASS pin map: the two-lane views have every pin where doc/pin_map_lanes2.rst has it
   PASS names: every view of the two-lane grade names siarnaq_pcs_lanes2, every view of
        the one-lane grade names siarnaq_pcs
   names: refuses a copy of the two-lane abstract whose macro is named siarnaq_pcs

Each read-back refused its damaged copy. The ECO layout's pin map still equals
release 1.1's, and the one-lane views passed every read-back as in signoff_09.

Not run for this release: ``make model-check`` and ``make bench-lanes2``. The
testbench ran at LANES = 2 through the grade's configuration instead (sign-off's bench
and gatesim checks), on the grade's copy with the top renamed.
