eco_01: release 1.2's minimum peak value as an ECO on release 1.1's routed layout
=================================================================================

Release 1.2 adds PEAK_MIN (0x030) and the rule that flags an estimate whose peak is
at most min_peak. The change is made as an ECO on release 1.1's routed database, the
``6_final`` database that make rebuilds from the unchanged rtl/, constraints/ and
flow/ (its synthesized netlist is byte for byte that of release 1.1). The RTL, model,
testbench and case changes are ``eco/peak_min.patch``, which make applies to a copy
under ``build/peak_min/src`` and synthesizes with the same script as the reference of
sign-off's equiv. The ECO itself is ``eco/peak_min.tcl`` (with ``eco/eco_procs.tcl``)
and ``eco/peak_min_timing.tcl``, run in a flow variant of its own. Extraction, the
final report and the GDS merge are release 1.1's.

The added logic is ``eco/peak_min_logic.sv``, a module whose ports are nets of release
1.1, synthesized with the block's library and rules but without clock gating (102
cells, 15 of them flops). The script finds every net and cell it touches by query:
registers by their RTL name, ports past their input buffer or hold delay gate, the
clk_cfg reset through its tree of buffers and inverters, and the no-estimate net by
its function (the first net whose inputs are exactly the 16 peak bits and which
reaches SHIFT[25], the packet flag and the blender's hold). The new terms are OR-ed
in by new cells: each cut load (the D pins of ``aw_mapped``, ``ar_mapped`` and
``s_axil_rdata[14:0]``, and the loads of the no-estimate net) moves onto the new
cell's output. No existing cell is moved, resized or replaced. A database is saved
after each stage: ``6_1_1_eco_logic``, ``6_1_2_eco_place``, ``6_1_3_eco_scan``,
``6_1_4_eco_route`` and ``6_1_fill`` (timing).

Estimates and counts
--------------------

We estimated the cells from the plan's 100 to 150 cells for the logic, of which the
module gave 102, plus one clock leaf buffer, buffers on release 1.1's nets whose new
loads lie far from their drivers, and repeaters on the 15 min_peak bits, which run
about 2 mm from the register bank (x = 2,206 um, y = 1,846 um) to the peak search
(x = 1,000 um, y = 1,170 um): 150 cells. The nets were estimated as one for each new
cell's output (150) and the existing nets that the module reads or cuts, which its
ports name (about 95): 245 nets. The ECO's goals are twice these.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured (sign-off frozen)
   * - cells_added
     - 150
     - at most 300
     - 171 (102 logic, 1 clock leaf, 10 taps, 58 repair buffers)
   * - cells_moved, cells_removed, cells_resized
     - 0
     - cells_moved 0
     - 0, 0, 0
   * - nets_rerouted
     - 245
     - at most 490
     - 309 (267 routed by the ECO, the rest moved by the router to make way)

The repair put 58 buffers on the new nets, most of them repeaters on the min_peak
wires, so the count is above the module's by two thirds but within the goal.

Where the new cells went
------------------------

.. image:: ../doc/eco_cells.png
   :width: 480
   :alt: the ECO layout with each new cell marked by a square

Each new cell is marked by a 40 um square (``make eco-picture``); the line along the
sensor corridor is the picture's own marker of the corridor.

- The 15 flops sit in the free sites nearest to the register bank's centre, within
  20 x 30 um at x = 2,191 to 2,211 um, y = 1,828 to 1,858 um.
- Their leaf buffer, a clkbuf_16 (the strongest cell among the free clk_cfg
  leaves), sits beside the free leaf clkbuf_leaf_7_clk_cfg and joins its branch.
- The comparator and the OR into the no-estimate net (37 cells) sit beside the peak
  search's ``best`` register, so that the long wires are the 15 min_peak bits.
- Each OR-in cell sits between its cut load and release 1.1's driver of it, the
  address decode beside the AXI4-Lite input buffers on the north edge.
- Ten release 1.1 nets whose new loads lay over 100 um from their driver feed them
  through a tap buffer beside the driver: the clk_cfg reset branch, ``ar_held``,
  ``ar_mapped``, one peak bit, five AXI4-Lite address inputs past their input
  buffers and one output's net ahead of its output buffer.
- Only fillers gave way: 243 were removed (listed at the end) and 197 new fillers,
  named ``eco_peak_min.filler_*``, fill the gaps left. Sign-off's placement item does
  not judge physical cells, so they are listed here and not in [frozen].
- The 15 flops join the clk_cfg scan chain ahead of ``u_regs.s_axil_rvalid``, which
  now has 160 flops.

Cause and fix
-------------

The first ECO layout (1145bb9) placed each cell at the centre of what it joined and
left the nets as synthesized. Sign-off failed slack by 11.806 ns (from
``eco_peak_min.min_peak[1]`` to ``u_blend.hold_line[6]``) and electrical on 175 pins,
because the comparator's cells had spread along the 1.9 mm between the bank and the
peak search on unit-size drivers (9.6 ns of slew on one o21ai_0). The own checks
also failed its clock: the new leaf hung 155 um from its branch's clkbuf_2, whose
net reached 0.411 ns of slew, and clk_core's skew rose to 0.734 ns.

The fixes, tried on a development variant of the flow and judged by sign-off's
slack and electrical checks (about 3 minutes a try):

- The cells are grouped as listed above.
- Slew, load, wire length (400 um), setup and hold are repaired on the new nets
  alone. Every release 1.1 net and cell is held for the repair and every cell is
  fixed, because the repair moved held cells to make room for its buffers.
- The comparator is synthesized for one clk_core period, since a clk_cfg register
  reaches clk_core logic in one.
- Ports are tapped past their input buffer or delay gate (one had become a hold
  delay gate, and the first try tapped the port's net itself, which sign-off's port
  buffer item refused).
- The taps above, after the write strobes' nets reached 227 fF against 107 fF. With
  the reset taken near the bank (below), the strobes' new loads lie close enough to
  need none.
- The reset is taken from its tree at the branch nearest the bank, with its
  polarity followed through inverters. From the tree's root at the south edge a tap
  drove 227 fF.

The bench then failed four runs in sign-off, which runs every bench from the
project's root, where release 1.1's cases lack the new ones. The patched bench now
takes its case folder from a define, which the ECO's design description sets.

The ECO's timing stage stops on a path through the new cells that misses setup or
the 0.05 ns hold margin. It times placement estimates, because the layout tool's
extraction of the reloaded routed database gave the new nets no wire load. It was
seen to refuse the layout at a 0.5 ns margin.

Results
-------

``signoff run signoff/siarnaq_pcs_peak_min.toml --record`` on the ECO layout (tree of
4cb7729; the later commits up to f3f5044 leave the layout identical) gave SIGNOFF
PASS and wrote the ECO's record. ``make own-checks-peak-min`` passed every own check.
The release run from a clean checkout is signoff_09.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  bench        18 of 18 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  clocks       28 of 28 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1654 s
   SIGNOFF PASS siarnaq_pcs_peak_min: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS scan shift: 4096 bits through chains of 1987/1987/1987/1987/1987/160/212/212 flops
   PASS clock regions: worst insertion and skew clk_core 3.158 and 0.501 ns, clk_pix_a
        1.897 and 0.108 ns, clk_pix_b 1.555 and 0.096 ns, worst enable slack 8.5598 ns
   clock regions: 15 clk_cfg exchange flops match eco_peak_min.min_peak*
   PASS final equivalence: all 551 compare points proved (86 outputs, 420 macro pins,
        45 register inputs) in 24 s

Worst paths through the new cells (``make eco-paths``, on the own checks' extracted
parasitics, port budgets measured on the built tree):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ns)
     - hold (ns)
   * - ss_100C_1v60, func
     - +1.161, ``eco_peak_min.min_peak[1]`` to ``u_blend.hold_line[6]``
     - +0.829
   * - ss_100C_1v60, shift
     - +11.931
     - +0.829
   * - ff_n40C_1v95, func and shift
     - +9.196 (func)
     - +0.209, ``eco_peak_min.min_peak[12]`` to ``eco_peak_min.min_peak[6]`` (scan)

The setup path is now the block's worst: the clk_cfg register launches, the bit
crosses about 1.9 mm to the comparator and the blender's hold logic takes the flag
in the same clk_core cycle.

clk_cfg before and after, at ss_100C_1v60 in func, from the own clock reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - exchange flops, insertion and skew
     - 88 flops, 2.720 to 3.102 ns, 0.197 ns
     - 103 flops, 2.727 to 3.121 ns, 0.209 ns
   * - all clk_cfg flops
     - 145 flops, 2.684 to 3.102 ns, 0.233 ns
     - 160 flops, 2.692 to 3.121 ns, 0.244 ns
   * - worst clk_cfg tree pin
     - 0.266 ns
     - 0.270 ns
   * - clk_core skew, exchange flops counted
     - 0.486 ns
     - 0.501 ns

Every target against signoff_08 (release 1.1):

.. list-table::
   :header-rows: 1

   * - target
     - signoff_08 (f4155ab)
     - eco_01 (ECO layout)
   * - setup slack, ss_100C_1v60, func and shift
     - +1.299, +3.409 ns
     - +1.160, +3.461 ns
   * - hold slack, ff_n40C_1v95
     - +0.078 ns
     - +0.083 ns
   * - clk_core insertion and skew
     - 3.158, 0.486 ns
     - 3.158, 0.501 ns
   * - pixel clocks, insertion and skew
     - 1.897/0.108, 1.555/0.096 ns
     - 1.897/0.108, 1.555/0.096 ns
   * - worst clock-tree pin
     - 0.271 ns
     - 0.271 ns
   * - sign-off register clock slew, tt_025C_1v80
     - 143.5 ps
     - 143.5 ps
   * - gated share
     - 93.4%
     - 93.4%
   * - idle power, ss_100C_1v60
     - 13.0%
     - 13.1% (2.697 against 20.564 mW)
   * - power, IR drop
     - 101.18 mW, 5.49 mV (0.34%)
     - 101.21 mW, 5.49 mV (0.34%)
   * - estimate time per 4 lines
     - 1,222.5 cycles
     - 1,222.5 cycles
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - mutants, coverage
     - 28/30 and 18/20; 97.97% and 95.37%
     - 28/30 and 18/20; 98.02% and 95.86%
   * - utilization (own floorplan check)
     - 45.7%
     - 45.7% (cells 532,208 um2)

Notes
-----

- The patched copy's synthesis, the reference of equiv, has 39,152 cells against
  release 1.1's 41,152. It serves only that check; the ECO layout keeps release
  1.1's netlist with the 171 cells added.
- Sign-off's rtl check rests 509 of its 32,068 compare points on random runs, as in
  release 1.1; the own final equivalence proves every point of the ECO netlist
  against the patched RTL.
- Two single-byte writes of PEAK_MIN while estimates run are tested at the register
  and unit level only (the own checks notes, Release 1.2 testbench).
- The SRAM figures, the power and the IR drop rest on typical-only SRAM views and are
  estimates, as in release 1.1.

Removed fillers
---------------

Name, cell and origin (um) of each filler that gave way to a new cell, as
``eco/peak_min.tcl`` writes them to ``build/peak_min/reports/removed_fillers.txt``:

.. code-block:: text

   FILLER_677_4209 sky130_fd_sc_hd__fill_8 1946.260 1852.320
   FILLER_677_4217 sky130_fd_sc_hd__fill_8 1949.940 1852.320
   FILLER_677_4225 sky130_fd_sc_hd__fill_8 1953.620 1852.320
   FILLER_674_4763 sky130_fd_sc_hd__fill_8 2201.100 1844.160
   FILLER_674_4771 sky130_fd_sc_hd__fill_8 2204.780 1844.160
   FILLER_674_4779 sky130_fd_sc_hd__fill_8 2208.460 1844.160
   FILLER_675_4763 sky130_fd_sc_hd__fill_8 2201.100 1846.880
   FILLER_675_4771 sky130_fd_sc_hd__fill_8 2204.780 1846.880
   FILLER_675_4779 sky130_fd_sc_hd__fill_8 2208.460 1846.880
   FILLER_672_4763 sky130_fd_sc_hd__fill_8 2201.100 1838.720
   FILLER_672_4771 sky130_fd_sc_hd__fill_8 2204.780 1838.720
   FILLER_672_4779 sky130_fd_sc_hd__fill_8 2208.460 1838.720
   FILLER_676_4763 sky130_fd_sc_hd__fill_8 2201.100 1849.600
   FILLER_676_4771 sky130_fd_sc_hd__fill_8 2204.780 1849.600
   FILLER_676_4779 sky130_fd_sc_hd__fill_8 2208.460 1849.600
   FILLER_671_4757 sky130_fd_sc_hd__fill_8 2198.340 1836.000
   FILLER_671_4765 sky130_fd_sc_hd__fill_8 2202.020 1836.000
   FILLER_671_4773 sky130_fd_sc_hd__fill_8 2205.700 1836.000
   FILLER_671_4781 sky130_fd_sc_hd__fill_4 2209.380 1836.000
   FILLER_677_4757 sky130_fd_sc_hd__fill_8 2198.340 1852.320
   FILLER_677_4765 sky130_fd_sc_hd__fill_8 2202.020 1852.320
   FILLER_677_4773 sky130_fd_sc_hd__fill_8 2205.700 1852.320
   FILLER_677_4781 sky130_fd_sc_hd__fill_2 2209.380 1852.320
   FILLER_677_4783 sky130_fd_sc_hd__fill_1 2210.300 1852.320
   FILLER_674_4787 sky130_fd_sc_hd__fill_8 2212.140 1844.160
   FILLER_674_4795 sky130_fd_sc_hd__fill_8 2215.820 1844.160
   FILLER_674_4803 sky130_fd_sc_hd__fill_8 2219.500 1844.160
   FILLER_670_4763 sky130_fd_sc_hd__fill_8 2201.100 1833.280
   FILLER_670_4771 sky130_fd_sc_hd__fill_8 2204.780 1833.280
   FILLER_670_4779 sky130_fd_sc_hd__fill_8 2208.460 1833.280
   FILLER_678_4763 sky130_fd_sc_hd__fill_8 2201.100 1855.040
   FILLER_678_4771 sky130_fd_sc_hd__fill_8 2204.780 1855.040
   FILLER_678_4779 sky130_fd_sc_hd__fill_8 2208.460 1855.040
   FILLER_669_4757 sky130_fd_sc_hd__fill_8 2198.340 1830.560
   FILLER_669_4765 sky130_fd_sc_hd__fill_8 2202.020 1830.560
   FILLER_669_4773 sky130_fd_sc_hd__fill_8 2205.700 1830.560
   FILLER_669_4781 sky130_fd_sc_hd__fill_8 2209.380 1830.560
   FILLER_679_4757 sky130_fd_sc_hd__fill_8 2198.340 1857.760
   FILLER_679_4765 sky130_fd_sc_hd__fill_8 2202.020 1857.760
   FILLER_679_4773 sky130_fd_sc_hd__fill_8 2205.700 1857.760
   FILLER_679_4781 sky130_fd_sc_hd__fill_8 2209.380 1857.760
   FILLER_672_4787 sky130_fd_sc_hd__fill_8 2212.140 1838.720
   FILLER_672_4795 sky130_fd_sc_hd__fill_8 2215.820 1838.720
   FILLER_672_4803 sky130_fd_sc_hd__fill_8 2219.500 1838.720
   FILLER_676_4787 sky130_fd_sc_hd__fill_8 2212.140 1849.600
   FILLER_676_4795 sky130_fd_sc_hd__fill_8 2215.820 1849.600
   FILLER_676_4803 sky130_fd_sc_hd__fill_8 2219.500 1849.600
   FILLER_672_4735 sky130_fd_sc_hd__fill_8 2188.220 1838.720
   FILLER_672_4743 sky130_fd_sc_hd__fill_8 2191.900 1838.720
   FILLER_672_4751 sky130_fd_sc_hd__fill_8 2195.580 1838.720
   FILLER_672_4759 sky130_fd_sc_hd__fill_2 2199.260 1838.720
   FILLER_672_4761 sky130_fd_sc_hd__fill_1 2200.180 1838.720
   FILLER_668_4763 sky130_fd_sc_hd__fill_8 2201.100 1827.840
   FILLER_668_4771 sky130_fd_sc_hd__fill_8 2204.780 1827.840
   FILLER_668_4779 sky130_fd_sc_hd__fill_8 2208.460 1827.840
   FILLER_680_3803 sky130_fd_sc_hd__fill_8 1759.500 1860.480
   FILLER_680_3811 sky130_fd_sc_hd__fill_8 1763.180 1860.480
   FILLER_682_3639 sky130_fd_sc_hd__fill_8 1684.060 1865.920
   FILLER_682_3647 sky130_fd_sc_hd__fill_8 1687.740 1865.920
   FILLER_641_4493 sky130_fd_sc_hd__fill_8 2076.900 1754.400
   FILLER_624_4479 sky130_fd_sc_hd__fill_8 2070.460 1708.160
   FILLER_624_4487 sky130_fd_sc_hd__fill_8 2074.140 1708.160
   FILLER_665_4493 sky130_fd_sc_hd__fill_8 2076.900 1819.680
   FILLER_665_4501 sky130_fd_sc_hd__fill_8 2080.580 1819.680
   FILLER_439_4509 sky130_fd_sc_hd__fill_8 2084.260 1204.960
   FILLER_439_4517 sky130_fd_sc_hd__fill_1 2087.940 1204.960
   FILLER_627_4481 sky130_fd_sc_hd__fill_8 2071.380 1716.320
   FILLER_627_4489 sky130_fd_sc_hd__fill_2 2075.060 1716.320
   FILLER_659_4493 sky130_fd_sc_hd__fill_8 2076.900 1803.360
   FILLER_659_4501 sky130_fd_sc_hd__fill_8 2080.580 1803.360
   FILLER_435_4525 sky130_fd_sc_hd__fill_8 2091.620 1194.080
   FILLER_435_4533 sky130_fd_sc_hd__fill_8 2095.300 1194.080
   FILLER_443_4517 sky130_fd_sc_hd__fill_8 2087.940 1215.840
   FILLER_443_4525 sky130_fd_sc_hd__fill_8 2091.620 1215.840
   FILLER_437_4501 sky130_fd_sc_hd__fill_8 2080.580 1199.520
   FILLER_437_4509 sky130_fd_sc_hd__fill_1 2084.260 1199.520
   FILLER_435_4501 sky130_fd_sc_hd__fill_8 2080.580 1194.080
   FILLER_435_4509 sky130_fd_sc_hd__fill_8 2084.260 1194.080
   FILLER_443_4541 sky130_fd_sc_hd__fill_8 2098.980 1215.840
   FILLER_443_4549 sky130_fd_sc_hd__fill_8 2102.660 1215.840
   FILLER_440_4531 sky130_fd_sc_hd__fill_8 2094.380 1207.680
   FILLER_443_4501 sky130_fd_sc_hd__fill_8 2080.580 1215.840
   FILLER_443_4509 sky130_fd_sc_hd__fill_8 2084.260 1215.840
   FILLER_440_4479 sky130_fd_sc_hd__fill_8 2070.460 1207.680
   FILLER_440_4487 sky130_fd_sc_hd__fill_1 2074.140 1207.680
   FILLER_427_2449 sky130_fd_sc_hd__fill_8 1136.660 1172.320
   FILLER_427_2457 sky130_fd_sc_hd__fill_2 1140.340 1172.320
   FILLER_427_2459 sky130_fd_sc_hd__fill_1 1141.260 1172.320
   FILLER_426_2113 sky130_fd_sc_hd__fill_8 982.100 1169.600
   FILLER_426_2121 sky130_fd_sc_hd__fill_8 985.780 1169.600
   FILLER_425_2113 sky130_fd_sc_hd__fill_8 982.100 1166.880
   FILLER_425_2121 sky130_fd_sc_hd__fill_4 985.780 1166.880
   FILLER_428_2112 sky130_fd_sc_hd__fill_8 981.640 1175.040
   FILLER_428_2120 sky130_fd_sc_hd__fill_8 985.320 1175.040
   FILLER_425_2105 sky130_fd_sc_hd__fill_8 978.420 1166.880
   FILLER_429_2111 sky130_fd_sc_hd__fill_8 981.180 1177.760
   FILLER_429_2119 sky130_fd_sc_hd__fill_8 984.860 1177.760
   FILLER_428_2128 sky130_fd_sc_hd__fill_2 989.000 1175.040
   FILLER_428_2104 sky130_fd_sc_hd__fill_8 977.960 1175.040
   FILLER_426_2102 sky130_fd_sc_hd__fill_4 977.040 1169.600
   FILLER_426_2106 sky130_fd_sc_hd__fill_2 978.880 1169.600
   FILLER_426_2108 sky130_fd_sc_hd__fill_1 979.800 1169.600
   FILLER_423_2118 sky130_fd_sc_hd__fill_4 984.400 1161.440
   FILLER_423_2122 sky130_fd_sc_hd__fill_1 986.240 1161.440
   FILLER_430_2113 sky130_fd_sc_hd__fill_8 982.100 1180.480
   FILLER_430_2121 sky130_fd_sc_hd__fill_8 985.780 1180.480
   FILLER_425_2125 sky130_fd_sc_hd__fill_2 987.620 1166.880
   FILLER_427_2106 sky130_fd_sc_hd__fill_2 978.880 1172.320
   FILLER_427_2108 sky130_fd_sc_hd__fill_1 979.800 1172.320
   FILLER_424_2127 sky130_fd_sc_hd__fill_2 988.540 1164.160
   FILLER_424_2129 sky130_fd_sc_hd__fill_1 989.460 1164.160
   FILLER_429_2127 sky130_fd_sc_hd__fill_4 988.540 1177.760
   FILLER_428_2131 sky130_fd_sc_hd__fill_8 990.380 1175.040
   FILLER_424_2108 sky130_fd_sc_hd__fill_2 979.800 1164.160
   FILLER_424_2110 sky130_fd_sc_hd__fill_1 980.720 1164.160
   FILLER_422_2115 sky130_fd_sc_hd__fill_8 983.020 1158.720
   FILLER_423_2126 sky130_fd_sc_hd__fill_4 988.080 1161.440
   FILLER_423_2109 sky130_fd_sc_hd__fill_4 980.260 1161.440
   FILLER_423_2113 sky130_fd_sc_hd__fill_2 982.100 1161.440
   FILLER_422_2123 sky130_fd_sc_hd__fill_4 986.700 1158.720
   FILLER_429_2131 sky130_fd_sc_hd__fill_2 990.380 1177.760
   FILLER_429_2133 sky130_fd_sc_hd__fill_1 991.300 1177.760
   FILLER_424_2134 sky130_fd_sc_hd__fill_8 991.760 1164.160
   FILLER_428_2139 sky130_fd_sc_hd__fill_8 994.060 1175.040
   FILLER_428_2096 sky130_fd_sc_hd__fill_8 974.280 1175.040
   FILLER_421_2117 sky130_fd_sc_hd__fill_8 983.940 1156.000
   FILLER_430_2129 sky130_fd_sc_hd__fill_1 989.460 1180.480
   FILLER_680_4043 sky130_fd_sc_hd__fill_8 1869.900 1860.480
   FILLER_680_4051 sky130_fd_sc_hd__fill_8 1873.580 1860.480
   FILLER_680_3897 sky130_fd_sc_hd__fill_8 1802.740 1860.480
   FILLER_676_3887 sky130_fd_sc_hd__fill_8 1798.140 1849.600
   FILLER_676_3895 sky130_fd_sc_hd__fill_8 1801.820 1849.600
   FILLER_683_3773 sky130_fd_sc_hd__fill_8 1745.700 1868.640
   FILLER_683_3781 sky130_fd_sc_hd__fill_8 1749.380 1868.640
   FILLER_682_3655 sky130_fd_sc_hd__fill_8 1691.420 1865.920
   FILLER_679_3871 sky130_fd_sc_hd__fill_8 1790.780 1857.760
   FILLER_683_3743 sky130_fd_sc_hd__fill_8 1731.900 1868.640
   FILLER_684_3691 sky130_fd_sc_hd__fill_8 1707.980 1871.360
   FILLER_683_3789 sky130_fd_sc_hd__fill_8 1753.060 1868.640
   FILLER_683_3797 sky130_fd_sc_hd__fill_8 1756.740 1868.640
   FILLER_684_3399 sky130_fd_sc_hd__fill_8 1573.660 1871.360
   FILLER_677_4653 sky130_fd_sc_hd__fill_8 2150.500 1852.320
   FILLER_677_4661 sky130_fd_sc_hd__fill_8 2154.180 1852.320
   FILLER_675_4673 sky130_fd_sc_hd__fill_8 2159.700 1846.880
   FILLER_673_4681 sky130_fd_sc_hd__fill_8 2163.380 1841.440
   FILLER_673_4689 sky130_fd_sc_hd__fill_8 2167.060 1841.440
   FILLER_674_4703 sky130_fd_sc_hd__fill_8 2173.500 1844.160
   FILLER_674_4711 sky130_fd_sc_hd__fill_8 2177.180 1844.160
   FILLER_673_4725 sky130_fd_sc_hd__fill_4 2183.620 1841.440
   FILLER_673_4729 sky130_fd_sc_hd__fill_2 2185.460 1841.440
   FILLER_673_4731 sky130_fd_sc_hd__fill_1 2186.380 1841.440
   FILLER_677_4741 sky130_fd_sc_hd__fill_8 2190.980 1852.320
   FILLER_677_4749 sky130_fd_sc_hd__fill_8 2194.660 1852.320
   FILLER_674_4748 sky130_fd_sc_hd__fill_8 2194.200 1844.160
   FILLER_671_4741 sky130_fd_sc_hd__fill_8 2190.980 1836.000
   FILLER_671_4749 sky130_fd_sc_hd__fill_8 2194.660 1836.000
   FILLER_675_4661 sky130_fd_sc_hd__fill_8 2154.180 1846.880
   FILLER_678_4931 sky130_fd_sc_hd__fill_8 2278.380 1855.040
   FILLER_675_4787 sky130_fd_sc_hd__fill_4 2212.140 1846.880
   FILLER_672_4811 sky130_fd_sc_hd__fill_8 2223.180 1838.720
   FILLER_674_4811 sky130_fd_sc_hd__fill_8 2223.180 1844.160
   FILLER_672_4831 sky130_fd_sc_hd__fill_8 2232.380 1838.720
   FILLER_672_4839 sky130_fd_sc_hd__fill_8 2236.060 1838.720
   FILLER_672_4863 sky130_fd_sc_hd__fill_8 2247.100 1838.720
   FILLER_675_4853 sky130_fd_sc_hd__fill_8 2242.500 1846.880
   FILLER_672_4891 sky130_fd_sc_hd__fill_8 2259.980 1838.720
   FILLER_672_4899 sky130_fd_sc_hd__fill_8 2263.660 1838.720
   FILLER_674_4756 sky130_fd_sc_hd__fill_4 2197.880 1844.160
   FILLER_674_4760 sky130_fd_sc_hd__fill_2 2199.720 1844.160
   FILLER_677_5159 sky130_fd_sc_hd__fill_8 2383.260 1852.320
   FILLER_677_5167 sky130_fd_sc_hd__fill_8 2386.940 1852.320
   FILLER_683_3633 sky130_fd_sc_hd__fill_8 1681.300 1868.640
   FILLER_684_3335 sky130_fd_sc_hd__fill_2 1544.220 1871.360
   FILLER_684_3337 sky130_fd_sc_hd__fill_1 1545.140 1871.360
   FILLER_676_4427 sky130_fd_sc_hd__fill_8 2046.540 1849.600
   FILLER_684_3909 sky130_fd_sc_hd__fill_4 1808.260 1871.360
   FILLER_683_3413 sky130_fd_sc_hd__fill_8 1580.100 1868.640
   FILLER_683_3421 sky130_fd_sc_hd__fill_1 1583.780 1868.640
   FILLER_683_3434 sky130_fd_sc_hd__fill_4 1589.760 1868.640
   FILLER_683_3438 sky130_fd_sc_hd__fill_1 1591.600 1868.640
   FILLER_684_3455 sky130_fd_sc_hd__fill_8 1599.420 1871.360
   FILLER_684_3477 sky130_fd_sc_hd__fill_8 1609.540 1871.360
   FILLER_681_4493 sky130_fd_sc_hd__fill_8 2076.900 1863.200
   FILLER_679_4465 sky130_fd_sc_hd__fill_8 2064.020 1857.760
   FILLER_679_4473 sky130_fd_sc_hd__fill_8 2067.700 1857.760
   FILLER_681_3833 sky130_fd_sc_hd__fill_8 1773.300 1863.200
   FILLER_401_2039 sky130_fd_sc_hd__fill_8 948.060 1101.600
   FILLER_401_2047 sky130_fd_sc_hd__fill_8 951.740 1101.600
   FILLER_675_4507 sky130_fd_sc_hd__fill_8 2083.340 1846.880
   FILLER_675_4515 sky130_fd_sc_hd__fill_2 2087.020 1846.880
   FILLER_675_4517 sky130_fd_sc_hd__fill_1 2087.940 1846.880
   FILLER_434_4487 sky130_fd_sc_hd__fill_8 2074.140 1191.360
   FILLER_434_4495 sky130_fd_sc_hd__fill_8 2077.820 1191.360
   FILLER_678_4787 sky130_fd_sc_hd__fill_8 2212.140 1855.040
   FILLER_433_4484 sky130_fd_sc_hd__fill_8 2072.760 1188.640
   FILLER_433_4492 sky130_fd_sc_hd__fill_8 2076.440 1188.640
   FILLER_669_4789 sky130_fd_sc_hd__fill_2 2213.060 1830.560
   FILLER_624_4495 sky130_fd_sc_hd__fill_8 2077.820 1708.160
   FILLER_426_2455 sky130_fd_sc_hd__fill_8 1139.420 1169.600
   FILLER_680_4779 sky130_fd_sc_hd__fill_8 2208.460 1860.480
   FILLER_664_4495 sky130_fd_sc_hd__fill_8 2077.820 1816.960
   FILLER_428_2455 sky130_fd_sc_hd__fill_8 1139.420 1175.040
   FILLER_427_2461 sky130_fd_sc_hd__fill_8 1142.180 1172.320
   FILLER_427_2441 sky130_fd_sc_hd__fill_8 1132.980 1172.320
   FILLER_677_4421 sky130_fd_sc_hd__fill_8 2043.780 1852.320
   FILLER_427_2469 sky130_fd_sc_hd__fill_8 1145.860 1172.320
   FILLER_683_3664 sky130_fd_sc_hd__fill_8 1695.560 1868.640
   FILLER_623_4481 sky130_fd_sc_hd__fill_8 2071.380 1705.440
   FILLER_623_4489 sky130_fd_sc_hd__fill_2 2075.060 1705.440
   FILLER_623_4491 sky130_fd_sc_hd__fill_1 2075.980 1705.440
   FILLER_434_4531 sky130_fd_sc_hd__fill_8 2094.380 1191.360
   FILLER_434_4539 sky130_fd_sc_hd__fill_8 2098.060 1191.360
   FILLER_664_4503 sky130_fd_sc_hd__fill_8 2081.500 1816.960
   FILLER_434_4503 sky130_fd_sc_hd__fill_8 2081.500 1191.360
   FILLER_434_4511 sky130_fd_sc_hd__fill_8 2085.180 1191.360
   FILLER_623_4493 sky130_fd_sc_hd__fill_8 2076.900 1705.440
   FILLER_623_4501 sky130_fd_sc_hd__fill_8 2080.580 1705.440
   FILLER_658_4495 sky130_fd_sc_hd__fill_8 2077.820 1800.640
   FILLER_658_4503 sky130_fd_sc_hd__fill_8 2081.500 1800.640
   FILLER_435_4489 sky130_fd_sc_hd__fill_8 2075.060 1194.080
   FILLER_435_4497 sky130_fd_sc_hd__fill_2 2078.740 1194.080
   FILLER_435_4499 sky130_fd_sc_hd__fill_1 2079.660 1194.080
   FILLER_659_4509 sky130_fd_sc_hd__fill_8 2084.260 1803.360
   FILLER_435_4517 sky130_fd_sc_hd__fill_8 2087.940 1194.080
   FILLER_443_4533 sky130_fd_sc_hd__fill_8 2095.300 1215.840
   FILLER_670_4743 sky130_fd_sc_hd__fill_8 2191.900 1833.280
   FILLER_663_4501 sky130_fd_sc_hd__fill_8 2080.580 1814.240
   FILLER_662_4495 sky130_fd_sc_hd__fill_8 2077.820 1811.520
   FILLER_662_4503 sky130_fd_sc_hd__fill_8 2081.500 1811.520
   FILLER_435_4481 sky130_fd_sc_hd__fill_8 2071.380 1194.080
   FILLER_426_2447 sky130_fd_sc_hd__fill_8 1135.740 1169.600
   FILLER_624_4463 sky130_fd_sc_hd__fill_8 2063.100 1708.160
   FILLER_624_4471 sky130_fd_sc_hd__fill_8 2066.780 1708.160
   FILLER_670_4751 sky130_fd_sc_hd__fill_8 2195.580 1833.280
   FILLER_670_4787 sky130_fd_sc_hd__fill_8 2212.140 1833.280
   FILLER_625_4497 sky130_fd_sc_hd__fill_8 2078.740 1710.880
   FILLER_625_4505 sky130_fd_sc_hd__fill_8 2082.420 1710.880
   FILLER_676_4435 sky130_fd_sc_hd__fill_8 2050.220 1849.600
   FILLER_675_4653 sky130_fd_sc_hd__fill_8 2150.500 1846.880
   FILLER_667_4493 sky130_fd_sc_hd__fill_8 2076.900 1825.120
   FILLER_667_4501 sky130_fd_sc_hd__fill_8 2080.580 1825.120
   FILLER_401_2055 sky130_fd_sc_hd__fill_4 955.420 1101.600
   FILLER_401_2059 sky130_fd_sc_hd__fill_1 957.260 1101.600
