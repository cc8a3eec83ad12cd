lanes2_90mhz_02: layout of the 90 MHz grade
============================================

With no pipeline stage to add (lanes2_90mhz_01), the grade's outline was fixed from the
first synthesis of its copy at 90 MHz, and the grade was laid out on it with the
two-lane grade's settings of release 1.4:

.. code-block:: text

   make lanes2-90mhz-outline THREADS=8
   make lanes2-90mhz-final lanes2-90mhz-place THREADS=8

Synthesis gave 581,271 um2 of cells with scan twins counted, so the die at 45% and
1.6:1 is 3,068 x 1,917 um (5,881,356 um2, inside the locked goal of 5,839,000 to
6,100,000 um2). The macros, pins, keep-out and corner blockages follow from the die by
the floorplan scripts, as the floorplan notes give them.

Spare islands
-------------

The first layout on the fixed outline placed 122 islands and routed clean, with
clk_core at 3.364 ns of insertion and 0.486 ns of skew. The final floorplan check
refused it with 31 faults. Detailed placement had moved four islands by one row and
up to 7 um sideways, off their clear strips and into soft corner blockages::

   FAIL spares: spare_03_09_mux lies in the placement blockage at 723.48 1860.78 783.48 1906.72
   FAIL final floorplan: 31 faults, see .../own_checks/floorplan.log

The spare script set spare_03_09 at y = 1,857.76 um, one row below the blockage, and
legalization moved it to 1,860.48 um. Three ways of keeping the islands out were built
in scratch folders and read in the own clock report at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - islands
     - islands kept
     - floorplan check
     - clk_core insertion (ns)
     - clk_core skew (ns)
   * - placed, legalized with the rest (first layout)
     - 122
     - 31 faults
     - 3.364
     - 0.486
   * - fixed where set, stepping over the taps
     - 112
     - passes
     - 3.595
     - 0.645
   * - placed, 8 um clear of every blockage
     - 118
     - passes
     - 3.567
     - 0.664
   * - placed, moved ones removed after legalization, the rest fixed
     - 118
     - passes
     - 3.311
     - 0.624
   * - placed, moved ones removed after legalization (kept)
     - 118
     - passes
     - 3.369
     - 0.499

Fixed islands and a clearance both changed the placement of the function enough to
move the tree. The earliest sinks were u_delay_a's clock pins and their capture
registers (2.67 ns) and the latest the transpose unit's G hold registers beside
u_xpose (3.31 to 3.60 ns), so the skew follows where the placer leaves those two
groups. Removing the islands that legalization moved, after detailed placement and
before the checks (``flow/spare_prune.tcl``, the grade's FLOW_SPARE_PRUNE), leaves the
first layout's placement but for four islands, and its tree. The grade keeps 118
islands, 1,652 cells and 7,677 um2. The spare script gave a reach of 140.1 um for
every row point with all 122 islands; the reach with the four removed was not
measured. The released grades do not set FLOW_SPARE_PRUNE, and their four final
DEFs rebuilt after each change kept their SHA-256.

The clk_core skew keeps 0.10 ns to its limit here, but the tries show that a small
change of placement can take it over. A later change of the grade's placement must be
read in the own clock report before anything else.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at ss (ns)
     - failing endpoints
     - hold WNS at ff (ns)
   * - detailed placement, ideal clocks
     - -0.183
     - 3
     - 0.107
   * - global route, propagated clocks
     - +0.628
     - 0
     - 0.104
   * - routed, ECO stage
     - +0.631
     - 0
     - 0.104

The three placed misses are two scan outputs (the last flops of chains 3 and 4) and
one bit of ring B's unpack adder, within 1.7% of the period. Global routing left 5
edges over their adjusted capacity, all with free tracks, and detailed routing ended
with no violation.

Record run
----------

The record run on that layout, with the own checks beside it (sources of ff0d004)::

   signoff run signoff/siarnaq_pcs_lanes2_90mhz.toml -j 8 --record \
       -D power_sources=build/lanes2_90mhz/flow/final/power_sources.toml --out build/signoff/siarnaq_pcs_lanes2_90mhz
   make own-checks-lanes2-90mhz THREADS=4

   SIGNOFF PASS siarnaq_pcs_lanes2_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz grade
     - two-lane grade, release 1.4 (ID ECO)
   * - setup slack at ss_100C_1v60, func and shift
     - +0.651, +2.638 ns
     - +0.479, +2.891 ns
   * - hold slack at ff_n40C_1v95
     - +0.082 ns
     - +0.092 ns
   * - clk_core insertion and skew (own clock report)
     - 3.369, 0.499 ns
     - 3.447, 0.492 ns
   * - clk_pix_a, clk_pix_b insertion and skew
     - 1.736, 0.105 ns and 1.720, 0.096 ns
     - 1.808, 0.114 ns and 1.881, 0.102 ns
   * - worst clock-tree pin, register clock-pin slew at tt_025C_1v80
     - 0.273 ns, 136.2 ps
     - 0.287 ns, 140.8 ps
   * - clk_core behind regional gates
     - 94.3%
     - 94.3%
   * - standard cells with both cameras stopped, against the workload
     - 11.1% (3.593 of 32.238 mW)
     - 11.3% (2.96 of 26.29 mW)
   * - total power in the workload, IR drop at ss_100C_1v60
     - 115.66 mW, 6.13 mV (0.38%)
     - 106.46 mW, 5.71 mV (0.36%)
   * - estimate, refresh
     - 1,268 cycles, every 4 lines
     - 1,274 cycles, every 4 lines
   * - synthesized cells, registers
     - 47,639, 12,451
     - 49,355, 12,451
   * - spares
     - 118 islands, 1,652 cells
     - 100 islands, 1,400 cells
   * - die, placed cell area, utilization at the end
     - 3,068 x 1,917 um, 635,138 um2, 46.0%
     - 3,072 x 1,920 um
   * - mutants caught, all and control; line and branch coverage
     - 90% (27 of 30), 85% (17 of 20); 97.56%, 95.37%
     - 90%, 85%; 97.47%, 95.26%

Sign-off's own measures gave clk_core a mean arrival of 3.091 ns, 0.240 ns of clock
skew and 0.108 ns of port skew. The worst setup path at ss_100C_1v60 keeps 0.651 ns,
the worst clk_cfg to clk_core path (the blender's gain product) +0.88 ns, the worst
PEAK_MIN path +2.009 ns, and the worst stream output +1.34 ns of its budget from the
mean arrival (the own timing of the extracted layout). The mutant draw of the grade's
copy at 90 MHz leaves the two-lane grade's six survivors (0, 20, 24, 90, 101 and 105),
each listed in ``tb/pending`` with the test that it needs. Every own check passed and
refused its damaged copies.

``make views-lanes2-90mhz THREADS=2`` wrote and read back the grade's views in 21
minutes. Every read-back passed and refused its damaged copy, the pin map equals
``doc/pin_map_lanes2_90mhz.rst``, and the names check passed over the three top names
and refused a copy of the grade's abstract renamed siarnaq_pcs_lanes2.

Copy and released layouts
-------------------------

The copy's patch and substitutions fail on a bad input. The revision patch on the
two-lane grade's copy without the ID patch stops with both hunks failed, and the
top's substitution on a copy already renamed stops::

   1 out of 1 hunk FAILED -- saving rejects to file rtl/pcs_regs.sv.rej
   substitute: /tmp/t.sv: '^module siarnaq_pcs_lanes2 #\(' matched 0 times, expected 1

The four released final DEFs were rebuilt after every change of a shared file
(``make final peak-min-final lanes2-final lanes2-id-final``, at 2, 3 and 4 threads) and
compared by SHA-256 with release 1.4's. Each kept its value (bbd5a85e..., 908452cc...,
dfdf9ef5... and e01375c0...), the last time after ff0d004.

Not checked
-----------

- The reach of the 118 spare islands was not measured after the four were removed.
- The stream output registers were not pulled to their pins. They lie up to 1,087 um
  from them, and the outputs keep +1.34 ns.
