Siarnaq-PCS floorplan and clocking
==================================

The floorplan follows the data flow. The transform engine takes the west part of the
block, with camera A's ring and input unit in the north half and camera B's in the
south half, and the transpose memory, the cross-power unit, the peak search and the
sequencer between them at mid-height. The pixel side takes the east part, where the
line delays, the histogram memory, the blender and the register bank sit beside the
pins they serve. The clocks enter at the middle of the south edge and run north in the
channel between the two parts.

The floorplan scripts find every object by query and take every position from the die
that the outline step sized, so the figures below follow the synthesized area. Figures
marked planned are derived by hand from the areas given here. We have measured none of
them on a routed layout, and the clock figures below are those that the own checks
report.

Outline
-------

The outline is a 1.6:1 rectangle whose core holds the cells and the macros at 45%
utilization, with the core 10 um inside the die on every side. Every flop is counted at
the size of its scan twin, since the flops are swapped for their twins right after the
floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - five 32x512 macros (four ring halves and u_xpose), 683.1 x 416.54 um
     - 1,422,692 um2
   * - two 8x1024 macros (u_delay_a, u_delay_b), 455.3 x 446.46 um
     - 406,546 um2
   * - one 32x256 macro (u_hist), 479.78 x 397.5 um
     - 190,713 um2
   * - macros
     - 2,019,951 um2

The die height h solves ``(1.6 h - 20)(h - 20) = core area``, rounded up to whole
microns, and the width is 1.6 h rounded up.

.. list-table::
   :header-rows: 1

   * - netlist
     - cell area
     - core area
     - die
   * - plan, about 0.45 mm2 of cells
     - 450,000 um2
     - 5,488,781 um2
     - 2,991 x 1,869 um (planned)
   * - first synthesis of the top, LANES = 2, scan twins counted (placement runs)
     - 584,422 um2
     - 5,786,039 um2
     - 3,071 x 1,919 um
   * - LANES = 1, route_02's netlist
     - 518,760 um2
     - 5,641,580 um2
     - 3,032 x 1,895 um
   * - LANES = 1, the RTL of 0d3d843 (signoff_05)
     - 486,985 um2
     - 5,570,969 um2
     - 3,013 x 1,883 um
   * - LANES = 1, the frozen RTL of 99a1d4d (release 1.0)
     - 495,489 um2
     - 5,589,867 um2
     - 3,018 x 1,886 um

The block is built with one lane, so the last row is the outline in use. The sign-off
limits hold the die area to within 1% of the 3,013 x 1,883 um outline set at the first
freeze, and the 5,691,948 um2 of releases 1.0 and 1.1 lies 0.3% above it. The blender
fix of 99a1d4d changed one gate, yet synthesis came out 1.7% larger. The routed layout
of release 1.1 holds 530,734 um2 of cells, 45.7% of the core with the macros, and
the ECO of release 1.2 adds 171 cells (532,208 um2, still 45.7%) in free or filler
sites, moving none (run record eco_01). The
outline step recomputes the die from every synthesis. The ring rows need the die's
middle east of 1,461.2 um, so the die may not be narrower than about 2,925 um without
moving the clock pins.

Macros and channels
-------------------

Every macro has pins on all four sides, so every side that faces a die edge keeps a
routing channel of 25 um, and a corner macro keeps one on each of its two outer sides.
Positions snap to the rows away from the nearer die edge, so a channel never narrows.

.. list-table::
   :header-rows: 1

   * - macro
     - place (lower-left corner)
     - orientation
   * - u_ring_a0, u_ring_a1
     - north edge, x = 25 and x = 753.1 um
     - MX, read port facing south
   * - u_ring_b0, u_ring_b1
     - south edge, x = 25 and x = 753.1 um
     - R0, read port facing north
   * - u_xpose
     - west edge, centred at mid-height
     - R0
   * - u_delay_a
     - north-east corner
     - MX, read port facing the blender
   * - u_delay_b
     - south-east corner
     - R0
   * - u_hist
     - south edge, centred between the die's middle and u_delay_b
     - R0

Each ring row is 25 + 683.1 + 45 + 683.1 + 25 = 1,461.2 um long, counting the channel
east of it. The 45 um between the two halves of a ring carries the address and select
pins of both. Both rows therefore end west of the clock pins at the middle of the south
edge. Rows stop 5 um short of every macro, and row pieces too short to hold a tap cell
within reach of both ends are dropped, so the channels stay free for routing.

Keep-out
--------

The keep-out is a square of a fifth of the die height on a side, centred 40% in from the
west edge at mid-height, for the chip's process monitor and thermal sensor. On the
3,018 x 1,886 um die it is 377.2 um on a side, from x = 1,018.6 to 1,395.8 um and
y = 754.4 to 1,131.6 um. Obstructions on met1 to met4 keep every wire of the block out
of it, supply straps included, so the met4 straps stop at its edges and those layers are
left whole to the sensor. The met5 straps of both supply nets pass over it, and the
sensor takes its supply from them. The rows are cut and a placement blockage is laid
one routing cell (6.9 um) wider than the obstruction, because cells set against the
obstruction left pins in routing cells with no free track.

The keep-out clears the ring rows and u_xpose by about 315 um. Those bands hold ring A's
logic and input A to the north, ring B's logic and input B to the south, and the
cross-power unit, the peak search and the sequencer between u_xpose and the keep-out,
so the hottest logic surrounds the sensor.

Sensor corridor
---------------

The sensor's signals leave the keep-out eastwards through a corridor of 24 met3 tracks
that runs flush with the keep-out's north edge to the die's east edge. We chose met3
and the east edge for these reasons:

- Every macro closes met1 to met4 over its whole area, and u_xpose, ring A and ring B
  lie west, north and south of the keep-out, so east is the only straight way out.
- The clk_core trunk runs north on met4 in the channel east of the keep-out, and the
  pixel side's logic is fed by north-south wires on met2 and met4. A horizontal
  corridor on met3 crosses both without taking a vertical track.
- The stream pins on the east edge lie within 160 um of mid-height, below the corridor.

The flow finds the keep-out's met3 obstruction and the met3 track grid, takes the
highest track whose half pitch fits under the keep-out's north edge, and lays a met3
obstruction 24 pitches (16.32 um) high from the keep-out's east edge to the die edge,
so that the band holds exactly 24 tracks. Rows within a met3 pitch of it are cut too, so
no met1 rail lies under it or at its edge, where the rail's via stack would need met3. Block wires cross the corridor on met1, met2 and met4, and
the met4 straps cross it. It costs the pixel side about 22 um of rows over 1,620 um,
under 1% of the core. The coordinates are in the Siarnaq-PCS integration notes.

Pins
----

Each pin group is spread evenly over its stretch of edge, with buses in index order.
North and south pins are on met2, east and west pins on met3. The stretches follow the
die, and the figures below are the pins' centres on the 3,018 x 1,886 um die of
releases 1.0 and 1.1. The pin map beside the integration notes gives every pin's place.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - stretch
   * - clk_pix_a, rst_pix_a_n, camera A inputs
     - west, between u_xpose and ring A
     - y = 1,181 to 1,415 um
   * - clk_pix_b, rst_pix_b_n, camera B inputs
     - west, between ring B and u_xpose
     - y = 472 to 705 um
   * - clk_core, clk_cfg
     - south, within 6 um of the middle
     - x = 1,505.8 and 1,511.8 um
   * - rst_core_n, rst_cfg_n
     - south, just east of the clocks
     - x = 1,534 and 1,544 um
   * - test_mode, scan_en, scan_in, scan_out
     - south, between the resets and u_hist
     - x = 1,574 to 1,758 um
   * - pixel and estimate streams
     - east, within 160 um of mid-height
     - y = 786 to 1,100 um, below the sensor corridor
   * - AXI4-Lite
     - north, between ring A and u_delay_a
     - x = 1,506 to 2,493 um

Clock trunk and regional gates
------------------------------

The clk_core trunk runs north from its pin through the channel east of the keep-out. It
turns west along two branches 40 um above and below the keep-out and closes around the
keep-out's west side, where it reaches the cross-power, transpose and peak region and
the sequencer. The 40 um keeps the branches clear of u_xpose. East of the trunk the
tree reaches the histogram, the blender and the stream registers. The farthest sinks
are the clock pins of u_ring_a0 and u_ring_b0 at the west edge, about 3.2 mm of wire
from the pin, against an insertion limit of 3.5 ns. Clock nets are routed on met3 and
met4.

Each region (lane A, lane B, ring A, ring B, cross-power, transpose and peak, input A,
input B, histogram, blend) has one integrated clock gate. With one lane there is no
lane B, so nine gates are placed. Before the tree is built, each gate is fixed at the point of the trunk
nearest the centre of the sinks that it clocks, which is where the trunk enters its
region. The tree builder then treats the gates as taps of the trunk, builds the local
trees below them and balances the gated branches against the free ones. The tree is
built from the kit's strong clock inverters and buffers (clkinv_16, clkinv_8, inv_16,
inv_12, bufinv_16, bufinv_8, bufbuf_16, buf_12, clkbuf_16, clkbuf_8) and a few smaller
ones for balancing. Left to choose, the tree builder kept to the clkbuf family alone on
this floorplan, which added 0.7 ns to every tree (run record clock_01). The sequencer,
the estimate stream's output registers, the clk_cfg exchange registers and the read
sides of the input FIFOs stay on the free trunk. At least 85% of the clk_core flops
must sit behind the regional gates.

A region's enable is a register of the sequencer, set in the cycle before the region's
first edge. The gate's clock leads its flops by the subtree delay, so the enable has
less than the period to arrive:

``13.333 - subtree delay - gate setup - 0.4 uncertainty``

which comes to about 11 ns with a subtree of 1.5 ns and a setup of 0.3 ns (planned).
The own checks time each enable into its gate with the tree in place.

clk_cfg drives about 150 sinks, the register bank under the AXI4-Lite pins and the
exchange registers, and would arrive about 0.7 ns before clk_core at the slow corner.
After the trees are built, clkbuf_8 cells are added after the clk_cfg pin until the
middle of the exchange registers' arrivals lies within half a cell of the middle of
clk_core's, which puts the exchange registers inside clk_core's spread and keeps them
within the 0.6 ns skew limit. The cells sit at the pin, and the last one drives the
wire to the root of the clk_cfg tree. Release 1.0 used clkbuf_2 cells, and the last
gave its 196 um of wire a transition of 0.508 ns at ss_100C_1v60. Each pixel clock
drives a short tree from its west pin to its input unit's write side, within 3.0 ns of
insertion and 0.5 ns of skew.

The own checks report these figures for the final layout of the clean sign-off run
at ss_100C_1v60 in functional mode (run record signoff_08, release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reported
   * - clk_core insertion delay, every region and the clk_cfg exchange registers
     - at most 3.5 ns
     - 3.158 ns
   * - clk_core skew
     - at most 0.6 ns
     - 0.486 ns
   * - pixel clock insertion delay and skew
     - at most 3.0 ns and 0.5 ns
     - 1.897 and 0.108 ns (clk_pix_a), 1.555 and 0.096 ns (clk_pix_b)
   * - worst regional enable slack at its gate
     - positive
     - +8.560 ns
   * - clk_core sinks behind the regional gates
     - at least 85%
     - 93.4%

Clock transition
----------------

Both modes limit the transition at every pin of every clock tree to 0.30 ns, with
``set_max_transition -clock_path`` on all clocks. The limit binds at the slow corner,
where the edges are slowest, and holds at every corner. We derive it from the
register clock pins, the tree's own cells and the period:

- Sign-off allows 150 ps at the register clock pins at tt_025C_1v80. At the loads of a
  leaf net (0.05 to 0.1 pF), the kit's clock buffers (clkbuf_8, clkbuf_16, buf_12) have
  1.55 to 1.6 times the output transition at ss_100C_1v60 that they have at
  tt_025C_1v80, so the registers can take about 0.24 ns at the slow corner.
- A pin inside the tree drives the next clock cell, whose delay grows with its input
  transition. For clkbuf_8 at 0.03 pF and ss_100C_1v60, the Liberty tables give
  0.336 ns at 0.24 ns in, 0.362 ns at 0.30 ns and 0.403 ns at 0.40 ns, about 40 ps for
  each 0.1 ns. We allow the inner pins 0.06 ns more than the registers, which costs
  about 25 ps a stage and keeps each stage's delay, and the 5% derate on it, close to
  that of a sharp edge.
- At 0.30 ns a transition is 2.3% of clk_core's 13.333 ns period and 2.6% of the pixel
  clocks' 11.764 ns in functional mode, and 0.75% of the 40 ns of scan shift, so it
  takes a small share of any half period.

Scan shift gets the same 0.30 ns, since its trees and registers are those of
functional mode and the register figure does not depend on the period.

The layout flow builds the trees to 95% of the limit (0.285 ns), so that routing
keeps a margin. The tree builder then aims at 0.219 ns at the registers, under the
0.24 ns above. The own clock-slew check reads the transition at every pin of every
tree (buffers, inverters, clock gates, any other cell on a clock net, and the flop and
macro clock pins) at the three corners in both modes, and fails on any pin over the
limit. A run with the limit cut to 0.10 ns must fail.

On the layout of release 1.1 (run record signoff_08) the worst pin at ss_100C_1v60 is
0.271 ns on clk_core, 0.266 ns on clk_cfg, 0.219 ns on clk_pix_a and 0.211 ns on
clk_pix_b, in both modes. Sign-off reads 143.5 ps at the register clock pins at
tt_025C_1v80, against its 150 ps.

Release 1.2's ECO hangs its 15 PEAK_MIN flops on one clock buffer of their own, a
clkbuf_16 placed beside the free clk_cfg leaf clkbuf_leaf_7_clk_cfg and fed from the
same branch, so they arrive with the other exchange flops (2.727 to 3.121 ns at
ss_100C_1v60, against 2.720 to 3.102 ns for release 1.1's 88). clk_core's skew with
the exchange flops counted is 0.501 ns, the worst clk_cfg pin 0.270 ns, and sign-off
still reads 143.5 ps at the register clock pins (run record eco_01). A first try that
placed the buffer by the flops, 155 um from the branch's clkbuf_2, slowed that branch
to 0.411 ns and failed both own clock checks.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - 5.44 um
   * - met4
     - north to south
     - 1.6 um
     - 27.14 um
   * - met5
     - east to west
     - 1.6 um
     - 27.2 um

Each SRAM carries its supply as a met4 ring, which the met5 straps reach through vias.
The met4 straps stop at the keep-out's edges, and the met5 straps cross it, so the
sensor can tap both supply nets from above. The met5 straps are the block's supply
pins. They span the core and stop 10 um inside the die, and the chip joins them at
their west and east ends only. An analysis of the drop must therefore feed each strap
just inside both ends and nowhere else, because a feed along the whole strap would hide
the drop that it carries.

The static IR limit is 3% per rail, which is 48 mV at the slow corner (1.60 V). We
estimate the drop along the met5 straps, which carry the current across the block.
On the 3,018 x 1,886 um die a strap of 2,998 um at 1.6 um wide and 0.0285 ohm per square
has 53.4 ohm, and 68 straps per net share the current. With a uniform load and a feed
at both ends, the drop at the middle of a strap is ``I R / 8``:

``drop = P / (1.60 V x 68) x 53.4 ohm / 8 = 0.061 mV per mW``

The eight SRAMs at 8 mW each give 64 mW and about 4 mV, and the 101 mW of the whole
block in the workload at ss_100C_1v60 give about 6.2 mV. The straps alone would reach
48 mV at about 780 mW, so the grid has a wide margin, and the met4 straps and the vias
come on top of this estimate, as does the chip's share of the drop. Sign-off's static
analysis at ss_100C_1v60 of release 1.1, fed at the strap ends, gives 5.49 mV (0.34%).

Two-lane grade
--------------

The two-lane grade (siarnaq_pcs_lanes2, release 1.3) is laid out by the same scripts
from its own netlist. Each rule above is written against the die, so each place below
follows from the grade's outline, and no script of its own places anything.

.. list-table::
   :header-rows: 1

   * - item
     - two-lane grade
     - one-lane grade
   * - cells at the floorplan (scan twins counted)
     - 588,502 um2
     - 495,489 um2 (release 1.1)
   * - die, core
     - 3,072 x 1,920 um, 3,052 x 1,900 um
     - 3,018 x 1,886 um, 2,998 x 1,866 um
   * - utilization at the floorplan
     - 45.0%
     - 45.0%
   * - keep-out
     - 384 um square from (1,036.8, 768.0)
     - 377.2 um square
   * - ring A, u_xpose, ring B (lower-left y)
     - 1,477.0, 753.4, 27.2 um
     - 1,444.3, 737.1, 27.2 um
   * - u_hist, u_delay_a, u_delay_b (lower-left x)
     - 1,823.9, 2,591.6, 2,591.6 um
     - 1,783.4, 2,537.4, 2,537.4 um

The pins keep their groups and edges, spread over the grade's edges. Their places are
in the two-lane pin map beside the integration notes.

The grade's first global route overflowed by 8 tracks at four corners: the keep-out's
south-west corner, u_xpose's south-east corner, the mouth of the channel between ring
A's macros and u_hist's north-west corner. A soft placement blockage of 60 um square,
centred on every corner of every macro and of the keep-out (36 in all), keeps the
global placer's cells out of the places where wires bend round an obstacle, and the
global route then ends with no overflow. The one-lane layouts have none.

The placer put lane A in the north band along ring A's read port, lane B south of the
keep-out beside ring B1's east end, and the cross-power unit between u_xpose and the
keep-out, around the keep-out's south-west corner. Both input units sit east of the
keep-out, next to the blender, the histogram and the line delays that they feed.
Fences that put each lane and input into its band, as planned, raised the routing
demand by up to a fifth and overflowed at the bands' east ends, and the tree's skew
rose to 0.35 to 0.73 ns, so they were left out (run record lanes2_02).

The trunk and its branches follow the grade's keep-out. Lane B's gate is the tenth
regional gate and is fixed on the vertical trunk in the south band, where the trunk
enters lane B's region, as lane A's gate is on the north branch.

.. list-table::
   :header-rows: 1

   * - regional gate
     - place (um)
     - sinks
   * - u_gate_lane_a
     - (1,233.7, 1,191.4)
     - 1,913
   * - g_gate_lane_b.u_gate_lane_b
     - (1,535.9, 571.2)
     - 1,913
   * - u_gate_ring_a, u_gate_ring_b
     - (1,307.8, 1,191.4), (1,327.1, 729.0)
     - 495, 474
   * - u_gate_cross_power, u_gate_transpose
     - (748.0, 729.0), (996.8, 949.3)
     - 1,437, 767
   * - u_gate_input_a, u_gate_input_b
     - (1,535.9, 1,387.2), (1,535.9, 922.1)
     - 221, 221
   * - u_gate_histogram, u_gate_blend
     - (1,535.9, 761.6), (1,535.9, 1,079.8)
     - 590, 738

The plan expected about 3.3 ns of clk_core insertion, 4% above release 1.1's, for the
farthest ring macro. On release 1.3's layout the own clock report gave 3.128 ns of
insertion and 0.538 ns of skew at ss_100C_1v60, with the gated regions and the
clk_cfg exchange flops, and 0.266 ns at the worst clock-tree pin. Lane B's region
holds 1,913 sinks, its gate's clock pin was reached at 1.379 ns, and it spread by
0.181 ns (run record signoff_10). From release 1.4 the grade's tree builder is bounded
at 0.45 ns of skew, and on the layout with spares the report gives clk_core 3.447 ns of
insertion and 0.493 ns of skew at ss_100C_1v60 in functional mode (run record
lanes2_03, and Spare cells below).

The grid is the one-lane grade's, stretched to the outline. The grade's block draws
106.2 mW in the two-lane workload at ss_100C_1v60, and sign-off's static analysis fed
at the strap ends gives 5.72 mV (0.36%) (run record signoff_10).

90 MHz grade
------------

The 90 MHz grade (siarnaq_pcs_lanes2_90mhz, release 1.5) is the two-lane grade's RTL,
synthesized for a clk_core period of 11.111 ns and laid out by the same scripts with
the two-lane grade's settings. Its outline was fixed from the first synthesis at
90 MHz (``lanes2_90mhz/outline.mk``), so later runs cannot move it, and every place
below follows from the die by the rules above.

.. list-table::
   :header-rows: 1

   * - item
     - 90 MHz grade
     - two-lane grade
   * - cells at the floorplan (scan twins counted)
     - 581,271 um2
     - 588,502 um2
   * - die, core
     - 3,068 x 1,917 um, 3,048 x 1,897 um
     - 3,072 x 1,920 um, 3,052 x 1,900 um
   * - keep-out
     - 383.4 um square from (1,035.5, 766.8)
     - 384 um square from (1,036.8, 768.0)
   * - ring A, u_xpose, ring B (lower-left y)
     - 1,474.2, 750.7, 27.2 um
     - 1,477.0, 753.4, 27.2 um
   * - u_hist, u_delay_a, u_delay_b (lower-left x)
     - 1,820.7, 2,587.5, 2,587.5 um
     - 1,823.9, 2,591.6, 2,591.6 um

The die is 0.3% smaller than the two-lane grade's, since synthesis for the shorter
period gave 1.2% less cell area. The corner blockages, the tie padding, the spare grid
and the tree builder's skew bound of 0.45 ns are the two-lane grade's settings. The
regional gates are fixed on the trunk as in the two-lane grade, lane B's at
(1,533.6, 544.0).

On this outline, detailed placement moved four of the 122 spare islands by a row and
a few sites into soft corner blockages, where the floorplan rules keep no spare. The
grade therefore removes, after detailed placement, every island that legalization
moved into a placement blockage or a macro's spare halo (``flow/spare_prune.tcl``).
Fixing the islands where they were set, with each island stepping over the taps of its
row, and a clearance of 8 um around the blockages both kept every island out, but both
moved the placement enough to take clk_core's insertion to 3.57 to 3.60 ns and its skew
to 0.65 to 0.66 ns. With the four islands removed, the own clock report gives
clk_core 3.369 ns of insertion and 0.499 ns of skew at ss_100C_1v60 (run record
lanes2_90mhz_02).

Spare cells
-----------

From release 1.4 the two-lane grade's layout carries spare cells, so that later fixes
to the grade can be made in metal alone. They stand in islands, which are placed after
global placement and legalized by detailed placement with the rest. The one-lane
layouts have none.

An island is a strip of 14 cells in one row, 65.1 um2 in all. Each cell is named
spare_<col>_<row>_<kind> after the island's grid point and its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - tie
     - conb_1
   * - inv0, inv1
     - inv_1
   * - nand0, nand1
     - nand2_1
   * - nor0, nor1
     - nor2_1
   * - and, or
     - and2_1, or2_1
   * - aoi, oai
     - a21oi_1, o21ai_1
   * - mux
     - mux2_1
   * - diode0, diode1
     - diode_2

Every input pin of an island, the diodes' included, is on the island's net
spare_<col>_<row>_lo, which the conb_1's LO pin drives. The HI pin and every output
are left open. The cells are dont_touch, so that timing repair leaves them. The tie
nets are not, because the ECO must take a spare's input off its tie net, and a
dont_touch tie net stopped the ECO at its first disconnect. The checks and the
ECO find the spares by their name and in no other way.

Grid
~~~~

The islands stand on a grid of 200 um pitch, centred on the core. Its count of points
is rounded up to an even number each way, 16 x 10 on the grade's core, so the columns
fall half a pitch either side of the die's vertical centre line and none lies on it.
The clk_core trunk runs up that line with the regional gates fixed on it. The first
grid had 15 x 9 points, and its middle column put islands on the trunk beside the
gates (Clock tree below).

Where a point falls on a macro, a placement blockage, a macro's halo or a gap between
rows, the island goes to the nearest row strip within half a pitch that is clear of
them all. The keep-out, the soft corner blockages and the placer's 40 um macro halos
count as blockages, and the spare halo keeps islands 5 um from every macro, which is
the rows' own cut from the macros. Where no strip within half a pitch is clear, the
point stays empty.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid, 15 x 9
     - final grid, 16 x 10
   * - islands
     - 87
     - 100
   * - moved off their point, points without room
     -
     - 29, 60
   * - cells
     - 1,218
     - 1,400
   * - area
     - 5,660.4 um2
     - 6,506.2 um2

On a full grid no point of the rows would lie more than half a diagonal, 141 um, from
an island. Where islands moved or points stayed empty the reach is longer. Every
point of the rows that is clear of blockages and of the placer's 40 um macro halos
lies within 180.8 um of an island's centre. Counting every row point, the ring gaps
and edge channels inside those halos included, the farthest lies 483.4 um away. The
placement step prints both figures (run record lanes2_03).

``make spare-reach`` takes the same measure on the finished layouts, with each
island's centre where its cells stand and the macro halos read from the placed
layout, since the flow removes them after placement.

.. list-table::
   :header-rows: 1

   * - finished layout
     - islands
     - open rows
     - every row point
   * - two-lane grade (and its ID ECO)
     - 100
     - 180.8 um
     - 484.8 um
   * - 90 MHz grade
     - 118
     - 182.6 um
     - 204.2 um

These figures are of the layouts of release 1.6. Release 1.7's layouts, made again
from the mended RTL, were not measured with ``make spare-reach``. The two-lane grade
there removes the islands that legalization moved, as the 90 MHz grade does.

The two-lane grade's figures are those that its placement step printed. The 90 MHz
grade's placement step printed 140.1 um for its 122 islands before four were removed.
With those four gone and the rest where legalization left them, the open rows reach
182.6 um, 1.8 um more than in the two-lane grade. Macro placement left no soft halo around the
90 MHz grade's macros, so every row point there counts as open apart from the corner
blockages and the keep-out, and the farthest point lies 204.2 um away, against
484.8 um in the two-lane grade's halos.

Pitch
~~~~~

The pitch follows from what an ECO net can afford. On a 200 um grid a spare gate
drives at most about 200 um of wire (Manhattan, 141 um straight) back to the path that
it mends. In the platform's RC, met1 and met2 carry 0.17 and 0.14 fF/um and
0.89 ohm/um, so 200 um of wire is about 30 fF, and its own RC delay is negligible. A
nand2_1 at ss_100C_1v60 with an input slew of 0.22 ns takes 0.18 ns at 4.3 fF and
about 0.43 ns at 30 fF. A one-gate fix with a leg out to the island and a leg back
therefore costs about 0.5 ns at the slow corner, and a 400 um pitch would cost about
0.9 ns.

Against release 1.3's worst clk_core setup slack of +1.185 ns, a fix of about 0.5 ns
fits and one of about 0.9 ns leaves little, and clk_cfg's 26.7 ns period takes either.
With spares and the bounded tree the worst clk_core path reads about +0.48 ns (Clock
tree below), so a fix on the slowest clk_core paths would not fit at any pitch and
must be judged against its own path's slack. Where the nearest island is farther than
141 um, as it is for open rows up to 180.8 um away, the cost lies between the two
figures above.

Mix
~~~

The mix covers the ID change of release 1.4 and a typical one-gate fix. The ID change's
logic (two NOR2, two NAND2, two inverters, an OR2 and an AND2 for the decode and bit
0, and an inverter and a NAND2 for bit 1) fits one island's gates. Its two registers
lie about 590 um apart, so it took its bit-1 gates from a second island near bit 1's
register, to keep every wire within its driver's capacitance limit (run record
lanes2_04). On release 1.7's layout bit 1's old next state comes from an a31oi_1, whose
40 fF limit the wire to that island broke, so its inverter takes the island nearest
that driver and carries the inverse on (run record signoff_15). A one-gate fix inverts a term, gates it with another (NAND2, NOR2, AND2,
OR2), adds a term to an AND-OR (AOI21, OAI21) or selects between two (MUX2). The
diodes mend an antenna on a long new wire without a new cell. A first layout of the
ECO needed both on one net, and the final one none.

Islands hold no flop. A spare flop with its clock tied is an unclocked register, which
the flow's constraint check after placement and sign-off's constrained check refuse,
and one hung on a clock tree would load trees whose skew margin is thin. No run was
made with spare flops in the layout. The checks were shown to accept named spare
flops on test layouts and to fail an ordinary flop tied off the same way (Siarnaq-PCS
own checks). A fix that needs a new register is therefore a functional ECO, with new
base layers, as release 1.2's PEAK_MIN was (R4-1 in the design review record).

Tie cell padding
~~~~~~~~~~~~~~~~

A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule, and a DRC
fault in the base layers cannot be mended by a later metal-only change. Every conb_1
of the grade is therefore padded by one site on each side before detailed placement,
before the clock tree, before global and detailed routing and in the ECO stage, and
the island keeps a free site on each side of its own tie cell (R4-5 in the design
review record). The padding and the islands are settings of the grade
(FLOW_TIE_PADDING, FLOW_SPARE_PITCH), so the one-lane layouts keep their flow. Both
one-lane final DEFs kept their SHA-256 (bbd5a85e... and 908452cc...), rebuilt at 8
threads after every flow change.

Clock tree
~~~~~~~~~~

The islands move cells of the function, and release 1.3 left clk_core 62 ps of skew to
its limit. The first grid raised the skew to 0.616 ns. The even grid alone brought it
to 0.593 ns, still wider than release 1.3's. The grade therefore bounds the tree
builder's skew at 0.45 ns (FLOW_CTS_MAX_SKEW), which the builder otherwise lets grow to
a tenth of the shortest period. Bounds of 0.40 and 0.50 ns gave the same tree, so the
value is not tuned to this layout. Tighter bounds, non-default rules and smaller sink
clusters, tried on the first grid, gave 0.590 to 0.620 ns, and a bound of 0.2 ns took
the insertion over 3.5 ns (run record lanes2_03).

.. list-table:: clk_core in the own clock report at ss_100C_1v60, functional mode
   :header-rows: 1

   * - layout
     - tree builder
     - insertion
     - skew
   * - release 1.3, no spares
     - unbounded
     - 3.128 ns
     - 0.538 ns
   * - first grid, 15 x 9
     - unbounded
     - 3.011 ns
     - 0.616 ns
   * - first grid, 15 x 9
     - bounded at 0.45 ns
     - 3.268 ns
     - 0.608 ns
   * - final grid, 16 x 10
     - unbounded
     - 3.080 ns
     - 0.593 ns
   * - final grid, 16 x 10 (release 1.4)
     - bounded at 0.45 ns
     - 3.447 ns
     - 0.493 ns

The bound costs insertion and setup. clk_core's insertion of 3.447 ns keeps 53 ps to
its 3.5 ns limit, and the worst clk_core setup slack, on a path of the cross-power
multiplier, falls to about +0.48 ns in the own timing at ss_100C_1v60, against about
+1.16 ns before.

On release 1.7's RTL the bounded tree reached 3.539 ns. Its latest flops sat behind
small synthesis gates that the builder had given an inverter pair, and the regions of
input_a, input_b, histogram and transpose ended 50 to 90 ps after the others. The
grade therefore gives each synthesis gate of up to eight flops with such a pair the
largest gate size, and the gate drives its flops itself where their slew on the
placement estimates stays within 0.24 ns at the slow corner (FLOW_GATE_PAIRS). Gates
that drove their flops with up to 0.297 ns gave 170 ps at tt_025C_1v80, over the
register clock pins' 150 ps limit, so 17 of 69 keep their pair. The grade's ECO stage
then resizes seven clock cells, listed with their reasons in ``lanes2/clock_eco.txt``:
four that feed late regions' gates, one of clk_cfg's that feeds the read gate, the leaf
of the earliest SRAM clock and one synthesis gate of 16 flops. Each was timed on a
layout's extracted parasitics before it was listed, since the global-route estimates
did not rank the regions as the extraction does (run record signoff_15). The list
names cells of one layout, and the ECO stage stops where a cell is missing or has
another size, so a new layout of the grade needs a new list.

Utilization
~~~~~~~~~~~

The 1,400 spare cells hold 6,506.2 um2, about 1.0% of the grade's cell area, in the
same outline. The floorplan check counts them in the utilization, leaves them out of
the cell area of the function and prints their count, islands, flops and area on a
line of its own. Spares serve only later fixes. They are never counted as function
and never used to reach a size.

SRAM timing guard band
----------------------

The slacks below are those of the layouts of release 1.5 and 1.6 (run record
sram_01). ``make sram-guard-band`` was not run on release 1.7's layouts, whose
SRAM-path slacks at the guard band's factors are therefore not known.

The kit's three SRAM macros come with a typical view alone (TT, 1.80 V, 25 C), and
the block is timed at ss_100C_1v60 for setup and ff_n40C_1v95 for hold with that view
at both corners. The constraints derate the SRAM arcs by 10%, 1.10 late and 0.90
early. Here we derive the factor from the kit.

The kit holds seven views of an older macro of the same compiler,
sram_1rw1r_32_256_8, at SS, TT and FF for 1.80 V and 25 C, and at TT for 1.70 and
1.90 V and for 0 and 100 C. Its clock-to-output delay (clk0 to dout0, at the least
and the largest load of the table) reads as follows against the TT view at 1.80 V and
25 C.

.. list-table::
   :header-rows: 1

   * - view
     - clock to output
     - setup, hold
   * - TT_1p8V_25C
     - 0.449 to 0.595 ns
     - 0.165, -0.052 ns
   * - SS_1p8V_25C, FF_1p8V_25C
     - 1.10, 0.90 times
     - unchanged
   * - TT_1p7V_25C, TT_1p9V_25C
     - 1.06, 0.95 times
     - unchanged
   * - TT_1p8V_0C
     - 0.765 times
     - unchanged
   * - TT_1p8V_100C
     - 13.2 times
     - unchanged

The process views move the delay by exactly 10% either way, and the voltage views
follow 1.8 V over the supply to within 0.3%. These read as one typical figure scaled
by fixed rules, not as a characterization at each corner. By those rules the macro
would read 1.10 x 1.8 / 1.6 = 1.24 times its typical delay at SS and 1.60 V, and
0.90 x 1.8 / 1.95 = 0.83 times at FF and 1.95 V. The setup and hold figures are the
same in all seven views, so the views say nothing about how the checks move.

We set aside both temperature views. The 100 C view gives 13.2 times the 25 C delay
and the 0 C view 0.765 times, and the two fit no common curve. The kit's cells at
1.80 V change by -5% to +0.5% between 25 and 100 C, so neither view is supported.

The standard cells are characterized at each corner. The table gives their delay at
ss_100C_1v60 and ff_n40C_1v95 against tt_025C_1v80, at 0.1225 ns input transition and
9 fF load (the fourth point of the kit's seven-point axes), with rise and fall
averaged. The flop's setup is read at 0.1225 ns on both pins.

.. list-table::
   :header-rows: 1

   * - arc
     - tt_025C_1v80
     - ss_100C_1v60
     - ff_n40C_1v95
   * - dfxtp_1 CLK to Q
     - 0.358 ns
     - 1.90
     - 0.65
   * - inv_2, buf_2
     - 0.075, 0.154 ns
     - 1.44, 1.66
     - 0.71, 0.71
   * - nand2_1, nor2_1
     - 0.115, 0.145 ns
     - 1.60, 1.58
     - 0.73, 0.72
   * - clkbuf_4
     - 0.167 ns
     - 1.61
     - 0.73
   * - dfxtp_1 D setup
     - 0.093 ns
     - 2.19
     - 0.68

The cells move much further than the older macro's rules. Their voltage step alone,
from ss_n40C_1v76 to ss_n40C_1v60, is 1.17 to 1.32 times, where the macro's rule of
1.8 V over the supply gives 1.10. The SRAM's decoders, word-line drivers, sense
amplifiers and output drivers are built from the same devices, and its read data leave
a clocked stage as a flop's output does. We therefore take the guard band from the
cells and use the flop's clock-to-Q ratio, which is the widest delay ratio in the
table:

- late factor 1.90 at ss_100C_1v60
- early factor 0.65 at ff_n40C_1v95

Both factors cover the older macro's own scaling (1.24 and 0.83) and every cell arc
above except the flop's setup at the slow corner (2.19). At 2.19, the block's SRAM
setup figure of 0.103 ns would grow by 0.03 ns more than at 1.90, which is small
against the slack of every SRAM path. The minimum period of the 32x512 macro
(1.956 ns) becomes 3.72 ns at 1.90, against the 90 MHz grade's 11.111 ns.

The timer's cell-delay derate, in the form that the constraints use, reaches the
SRAM's clock-to-output arcs only. The SRAM's setup and hold checks take a check derate
of their own. On every layout the worst setup and hold paths into an SRAM keep the
same slack with the SRAM derate at 1.00 and at the released 1.10 and 0.90, and a check
derate moves them by the check figure times the factor's distance from 1 (run record
sram_01). The released 10% therefore widens the clock-to-output delay and leaves the
checks at the typical figures. The guard band applies each factor to both the
clock-to-output delay and the setup and hold checks. On the macros' negative hold figure
(-0.056 ns) the early factor brings the requirement closer to zero, which is the
pessimistic direction.

The released constraints keep their 10%, because sign-off asks for that derate on
every instance with a typical view alone and this release changes no constraint.
``make sram-guard-band`` times the five final layouts at the guard band's factors
and at 2.0 and 0.5, and every SRAM path keeps positive slack. The tightest are
+3.921 ns of setup (90 MHz grade, at 1.90) and +0.206 ns of hold (two-lane grade and
its ID ECO, at 0.65) (run record sram_01). ``make sram-corner-ratios`` prints the
ratios above from the kit's views.
