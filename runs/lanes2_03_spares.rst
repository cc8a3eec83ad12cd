lanes2_03: spare islands in the two-lane grade
===============================================

From release 1.4 the two-lane grade's layout carries spare cells, so that later fixes
can be made in metal. The islands go in after global placement and before detailed
placement (flow/spares.tcl), each a strip of 14 cells in one row: a conb_1, two inv_1,
two nand2_1, two nor2_1, an and2_1, an or2_1, an a21oi_1, an o21ai_1, a mux2_1 and two
diode_2, 65 um2 in all. Every input, the diodes' included, is on the island's net
spare_<column>_<row>_lo from the conb_1's LO pin, and every output and the HI pin stay
open. The cells are dont_touch, so repair leaves them, and their names start with
``spare_``. Every conb_1 of the grade is padded by one site on each side before each
legalization (flow/tie_padding.tcl). The settings are the grade's (FLOW_SPARE_PITCH,
FLOW_TIE_PADDING), and the one-lane final DEFs kept their SHA-256 (bbd5a85e… and
908452cc…) after every change below, rebuilt at 8 threads.

First grid
----------

The first grid had 15 x 9 points at 200 um, centred on the core. Points that fell on a
macro, a blockage or a halo moved to the nearest clear row strip within half a pitch.
It gave 87 islands (1,218 cells, 5,660 um2) and routed clean, but the own clock report
read clk_core at 3.011 ns insertion and 0.616 ns skew at ss_100C_1v60, over the 0.6 ns
limit and wider than release 1.3's 0.538 ns::

    clk_core   histogram      1173     2.323     3.011     0.528
    clk_core   all           11986     2.323     3.011     0.616   targets 3.5 and 0.6 ns

The earliest sinks were u_hist's clock pin and the SRAM capture registers beside
u_delay_a, and the latest were input B's slot registers and the histogram's divider,
east of the trunk and just south of the sensor corridor. The same islands added to release 1.3's routed layout without
placing it again left the tree and its 0.538 ns as they were, so the cause was the new
placement. The grid's odd column count put column 7 at x = 1,522 to 1,533 um, on the
die's vertical centre line, where the clk_core trunk runs and the regional gates are
fixed::

    - spare_07_03_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1527660 758880 ) FS
    - u_gate_histogram.u_cell sky130_fd_sc_hd__sdlclkp_4 + FIXED ( 1537780 761600 ) N

The first try also set dont_touch on the islands' tie nets. The ECO's first disconnect
of a spare input from such a net then stopped (the message is in the tools' log
excerpts), so only the cells are dont_touch now.

Clock-tree tries
----------------

Before the column was found, the tree builder's settings were tried on the first
grid, each read from the builder's log and the own clock report at ss_100C_1v60 in
functional mode. The builder's log gave a tree of 295 ps, which routing and the 5%
derates widened to 0.616 ns. The builder's own options for each row are in the tools'
log excerpts.

.. list-table::
   :header-rows: 1

   * - grid, tree builder setting
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - note
   * - first grid, none
     - 3.011
     - 0.616
     - builder's tree 295 ps
   * - first grid, no skew spent on purpose
     - 3.011
     - 0.616
     - the same tree, so no skew was spent on purpose
   * - first grid, skew bound 0.45 ns
     - 3.268
     - 0.608
     - builder's tree 248 ps
   * - first grid, skew bound 0.3 ns
     - 3.277
     - 0.620
     -
   * - first grid, skew bound 0.2 ns
     - 3.534
     - 0.590
     - insertion over 3.5 ns
   * - first grid, non-default rules on every level (-apply_ndr full)
     - 3.025
     - 0.620
     -
   * - first grid, leaf clusters of 50 um at most (-sink_clustering_max_diameter 50)
     - 3.135
     - 0.602
     -
   * - first grid, sinks' and gates' delays ignored (-no_insertion_delay)
     -
     -
     - builder's tree 2,866 ps, gates not balanced
   * - even grid, none
     - 3.080
     - 0.593
     -
   * - even grid, skew bound 0.40, 0.45 or 0.50 ns
     - 3.447
     - 0.493
     - the same tree for all three, builder's tree 101 ps

Fix
---

The grid now has an even count of points each way (16 x 10), so its columns stand
100 um either side of the trunk and its rows 68 um from the branches. With that alone
the skew was 0.593 ns, still wider than release 1.3's. The grade also bounds the tree
builder's skew at 0.45 ns (FLOW_CTS_MAX_SKEW, passed as the builder's own option by
the tools' make include), which the builder otherwise lets grow to a tenth of the
shortest period (1.18 ns). Bounds of 0.40 and 0.50 ns gave the same
tree, so the figure is not a tuned one. The bound costs clk_core insertion (3.447 ns
against the 3.5 ns limit) and setup slack: the balanced tree takes away skew that the
unbounded builder had given the cross-power multiplier paths, whose worst slack at ss
fell to about +0.48 ns in the own timing.

The final grid gives 100 islands, 29 of them moved off their point and 60 points
without room (inside macros and the keep-out)::

    spares: 100 islands on a 200 um grid of 16 x 10 points, 29 moved off their point, 60 points without room
    spares: 1400 cells, 6506.2 um2
    spares: every row point lies within 483.4 um of an island, and every point clear of blockages and halos within 180.8 um

The plan's reach of about 141 um holds for the open rows in the grid's interior, but
not everywhere. The rows in the ring gaps and edge channels lie in the placer's 40 um
macro halos, where islands may not go, and the farthest open row point lies 180.8 um
from an island.

Result
------

The kept layout's sign-off run with the record option (``make signoff-lanes2
SIGNOFF_RECORD=--record`` at 6ca6989) gave SIGNOFF PASS with 29 checks passing, and
every own check passed::

    PASS  drc          3 of 3 items passed, 2870 s
    SIGNOFF PASS siarnaq_pcs_lanes2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS clock regions: worst insertion and skew clk_core 3.447 and 0.493 ns, clk_pix_a 1.808 and 0.114 ns, clk_pix_b 1.881 and 0.102 ns
    PASS final floorplan: utilization 45.7% (cells 621946 um2, macros 2019951 um2, core 5793722 um2)
    spares: 1400 cells in 100 islands, 0 of them flops, 6506 um2, 0.11% of the core

The drc pass covers the padded tie cells (design review R4-5). The final floorplan's
cell area is the function's, and the spares' 6,506 um2 stand on their own line. The
utilization of 45.7% counts both.

.. list-table:: Two-lane grade before and after the spares
   :header-rows: 1

   * - figure
     - release 1.3 (signoff_10)
     - with spares (this run)
   * - setup slack at ss, func and shift
     - +1.185, +2.515 ns
     - +0.479, +2.891 ns
   * - hold slack at ff
     - +0.091 ns
     - +0.092 ns
   * - clk_core insertion and skew (own clock report)
     - 3.128, 0.538 ns
     - 3.447, 0.493 ns
   * - clk_pix_a, clk_pix_b insertion and skew
     - 1.833, 0.109 ns; 1.872, 0.099 ns
     - 1.808, 0.114 ns; 1.881, 0.102 ns
   * - worst clock-tree pin, register clock slew at tt
     - 0.266 ns, 144.1 ps
     - 0.287 ns, 140.8 ps
   * - gated share, idle power
     - 94.3%, 10.6%
     - 94.3%, 11.3%
   * - power, IR drop
     - 106.23 mW, 5.72 mV (0.36%)
     - 106.46 mW, 5.71 mV (0.36%)
   * - cell area (sign-off), utilization (own check)
     - 624,266 um2, 45.6%
     - 628,453 um2, 45.7%
   * - cells: function, spares
     - 49,355, none
     - 49,355 (synthesis), 1,400
   * - scan chains
     - 2374/2373/2374/2373/2373/160/212/212
     - the same
   * - final equivalence
     - 554 points proved
     - 554 points proved

Every figure meets its target, and clk_core's skew is 45 ps narrower than in release
1.3. The cost is setup slack, whose worst path is now a cross-power multiplier path
at +0.479 ns, and clk_core insertion, 53 ps under its 3.5 ns limit. Both stand in the
README's open items.
