Siarnaq-PCS integration notes
=============================

Siarnaq-PCS is one flat hard block in sky130hd, one per chip, between the two camera
receivers and the frame assembler. It has eight SRAM macros and comes in three
grades. At 75 MHz, siarnaq_pcs with one FFT lane (LANES = 1) makes one
misregistration estimate every 8 lines, and siarnaq_pcs_lanes2 with two lanes makes
one every 4 lines. The third, siarnaq_pcs_lanes2_90mhz, is the two-lane block at
90 MHz, for a chip whose PLL runs at that rate. These notes give what the chip needs
to place, clock, reset, feed, test and time the block. The port list and the register
map are in the Siarnaq-PCS interface specification, and the floorplan in Siarnaq-PCS
floorplan and clocking.

Release 1.7 mends four faults of the RTL that legal input showed at the ports: a
camera reset during the row pass of an estimate's last pair, the trigger's frame after
a reset of camera A, histogram periods that fell out of step after a camera error, a
camera reset or a HIST_PERIOD write, and a HIST_PCT write during a scan (run record
faults_01). Every grade therefore has new base layers: each layout is made again from
synthesis, and the PEAK_MIN and ID ECOs are made again on the new bases by the same
scripts. Ports, pins, register map, modes and constraints are unchanged. The masks of
releases 1.1 to 1.6 carry the four faults, and ID does not tell them from release
1.7's. The figures in Grades are release 1.7's (run records signoff_14 and
signoff_15). The sections
after it give figures of earlier layouts where they name them, and those were not
measured again on release 1.7's.

This is release 1.3 (commit db5d2a9, clean run record signoff_10). It adds the
two-lane grade, a layout of its own from synthesis, and leaves the one-lane grade as
release 1.2 has it. Figures of the two-lane grade come from its sign-off run with the
record option, whose record commit 8305fec holds, called the record run below, from
the own checks on the same final layout and from ``make views``. The clean run of
db5d2a9 rebuilt that layout byte for byte and gave the same figures.

The one-lane grade is release 1.2 (commit 8a0f3e9, clean run record signoff_09). It is
the routed layout of release 1.1 (commit f4155ab, run record signoff_08) with the
PEAK_MIN register added by a scripted ECO, which placed 171 new cells, moved none and
rerouted 309 nets. Every figure of the one-lane grade that is taken from a layout comes
from this ECO layout, through the sign-off of its own configuration (run record
eco_01_peak_min), ``make views`` and the own checks. Where a figure changed, release
1.1's is given beside it. The die is still 3,018 x 1,886 um, and every pin is where
release 1.1 has it. The sections after Grades give the one-lane grade's figures where
the two differ, and the two-lane grade's beside them or in Grades.

Release 1.5 adds the 90 MHz grade, a layout of its own from synthesis of the two-lane
grade's sources of release 1.4 with 1 in ID[7:4] and the top renamed, with clk_core at
90 MHz and clk_cfg at 45 MHz. Its sign-off configuration is
``signoff/siarnaq_pcs_lanes2_90mhz.toml``, and its figures come from its record run
(run record lanes2_90mhz_02).

Grades
------

The grades have release 1.2's function, with the same 201 signal ports and the same
register map. Their modes and port budgets are identical, and so are the one-lane and
two-lane grades' constraints. The 90 MHz grade's constraints differ in the clk_core
and clk_cfg periods and their setup uncertainties. Each pin of the two-lane grade lies
on the same edge, in the same order and on the same layer as in the one-lane grade,
but at other coordinates, since the outlines differ. The 90 MHz grade places its pins
by the same rules on its own outline. The timing models, power and the names of the
LEF macro, GDS top cell, Liberty cell and netlist module differ as well.

.. list-table::
   :header-rows: 1

   * - figure
     - one-lane grade
     - two-lane grade
     - 90 MHz grade
   * - top module and cell of every view
     - siarnaq_pcs
     - siarnaq_pcs_lanes2
     - siarnaq_pcs_lanes2_90mhz
   * - layout
     - from synthesis (release 1.7), with the PEAK_MIN ECO
     - from synthesis with spares (release 1.7), with the ID ECO
     - from synthesis (release 1.7)
   * - sign-off configuration of the hand-off layout
     - ``signoff/siarnaq_pcs_peak_min.toml``, the ECO on the base of
       ``signoff/siarnaq_pcs.toml``
     - ``signoff/siarnaq_pcs_lanes2_id.toml``, the ID ECO on the base of
       ``signoff/siarnaq_pcs_lanes2.toml``
     - ``signoff/siarnaq_pcs_lanes2_90mhz.toml``
   * - clk_core and clk_cfg
     - 75 and 37.5 MHz
     - 75 and 37.5 MHz
     - 90 and 45 MHz
   * - FFT lanes
     - 1
     - 2
     - 2
   * - ID (0x000)
     - 0x5043_5301
     - 0x5043_5302 from release 1.4
     - 0x5043_5312
   * - estimate refresh, and cycles per estimate in the workload run
     - every 8 lines, 2,445 cycles
     - every 4 lines, 1,274 cycles
     - every 4 lines, 1,268 cycles
   * - die, utilization at the floorplan
     - 3,012 x 1,882 um, 45.0%
     - 3,068 x 1,917 um, 45.0%
     - 3,068 x 1,917 um, fixed from the first synthesis at 45%
   * - keep-out, lower-left corner and side
     - (1,016.6, 752.8), 376.4 um
     - (1,035.5, 766.8), 383.4 um
     - (1,035.5, 766.8), 383.4 um
   * - pin map
     - Pin map of the one-lane grade
     - Pin map of the two-lane grade
     - Pin map of the 90 MHz grade
   * - scan chains 0 to 4
     - 1,991 flops each
     - 2,378, 2,377, 2,378, 2,377 and 2,377 flops
     - 2,378, 2,377, 2,378, 2,377 and 2,377 flops
   * - setup slack at ss_100C_1v60, func and shift
     - +1.104 and +2.604 ns
     - +1.262 and +2.676 ns
     - +0.348 and +3.605 ns
   * - hold slack at ff_n40C_1v95
     - +0.095 ns
     - +0.096 ns
     - +0.078 ns
   * - clk_core insertion delay and skew at ss_100C_1v60
     - 3.182 and 0.579 ns
     - 3.487 and 0.535 ns
     - 3.452 and 0.585 ns
   * - total power at ss_100C_1v60 in the workload
     - 101.59 mW
     - 106.75 mW
     - 115.51 mW
   * - standard-cell power with both cameras stopped, against the workload's
     - 14.2%
     - 12.0%
     - 11.8%
   * - static IR drop at ss_100C_1v60
     - 5.46 mV (0.34%)
     - 5.74 mV (0.36%)
     - 6.12 mV (0.38%)
   * - hand-off views
     - ``build/peak_min/views/siarnaq_pcs.*``
     - ``build/lanes2/views/siarnaq_pcs_lanes2.*``, from the ID ECO layout
     - ``build/lanes2_90mhz/views/siarnaq_pcs_lanes2_90mhz.*``

Every figure of the table is of release 1.7's hand-off layouts: the one-lane ECO
layout, the two-lane grade's ID ECO layout and the 90 MHz grade, from their record
runs and from the own checks on the same final layouts (run record signoff_14, and
for the two-lane grade's layouts of b44a449, run record signoff_15). Power and IR drop
are estimates, because the SRAMs' views are typical only. The one-lane and two-lane
outlines come from the synthesis of release 1.7's RTL and differ from release 1.6's
(3,018 x 1,886 and 3,072 x 1,920 um), so every pin of those grades moved: the pin
maps are release 1.7's. The 90 MHz grade's die is the outline fixed from the first
synthesis of its sources at 90 MHz, and its pins are where release 1.5 put them.

The two-lane grade meets the statement of work's headline rate, one estimate every 4
lines within 1,300 core cycles, and a chip that needs that rate must take it. The
one-lane grade refreshes every 8 lines. Its die is 3.5% smaller (5.692 against
5.898 mm2), and it draws 5.0 mW less in the workload. A chip whose PLL runs at 90 MHz
takes the 90 MHz grade, which keeps the two-lane grade's rules in cycles.

In function at the ports the one-lane and two-lane grades differ only in the estimate
stream's rate, a packet every 4 lines in place of every 8, and in when a new shift
reaches the pixel stream (from output line T + 5 in place of T + 9 for trigger line T,
Siarnaq-PCS interface specification, Events that meet), and in the value of ID. The
90 MHz grade has the two-lane grade's function at the ports in cycles. It differs in
its clocks, in ID and in the camera offset that it accepts (Cameras, below).

Software tells the grades apart by a read of ID at 0x000, whose bits 3:0 give the
number of FFT lanes and bits 7:4 the revision. The one-lane grade reads 0x5043_5301.
The two-lane grade reads 0x5043_5302 from release 1.4, whose metal-only ECO changed
it. The 90 MHz grade reads 0x5043_5312, with revision 1. In release 1.3 both the
one-lane and the two-lane grade read 0x5043_5301, so software on a chip with release
1.3's two-lane layout must know which grade it holds.

.. list-table::
   :header-rows: 1

   * - ID bits
     - field
     - value
   * - 31:8
     - block code
     - 0x504353
   * - 7:4
     - revision
     - 0, or 1 in the 90 MHz grade
   * - 3:0
     - FFT lanes
     - 1 or 2

A chip takes every view from one grade. The names differ so that a library holding
several, or a hand-off that mixed one grade's LEF with the other's GDS, fails by name
rather than taking the wrong abstract (L2-2 in the Siarnaq-PCS design review record).
From release 1.4 the two-lane grade's views are written from its ID ECO layout
(``build/lanes2_id/final/``) into ``build/lanes2/views/``, as before. The ECO moved no
cell and no pin, so the grade's pin map is unchanged. The 90 MHz grade's views are
written from its final layout (``build/lanes2_90mhz/flow/final/``) into
``build/lanes2_90mhz/views/``.

Spare cells and later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-lane grade's layout carries 100 spare islands (1,400 cells, 6,506.2 um2) for
later fixes in metal. Each cell is named spare_<col>_<row>_<kind>, its inputs are tied
low through its island's own tie cell, and its output is open. The spares appear in
the grade's netlists and GDS like any cell, but they are never function and must
never be counted as such. The block's own checks know them by their name alone. The
ID ECO of release 1.7 uses ten gates of three islands (two in release 1.4). The
one-lane grade has no spares. The 90 MHz grade carries islands by the same rules
(200 um grid, the same mix, names starting with ``spare_``) on its own outline: 118
islands and 1,652 cells. Detailed placement
moved four of the 122 that were placed into corner blockages, and the grade's flow
removed them (Siarnaq-PCS floorplan and clocking, 90 MHz grade).

A metal-only change of the grade needs new masks only for the layers that it touched.
Against the grade's base layout with spares, the ID ECO of release 1.4 changed 19 nets
and the masks of mcon, met1, via and met2. Every other mask, li1, via2 and above and
the base layers included, is unchanged (run record lanes2_04). A later metal-only
change is compared with the base layout in the same way, and its run record lists
the masks that it needs. Release 1.3's two-lane layout has no spares and other base
layers, so a chip on its masks cannot take these changes in metal alone.

The islands hold no flop. A change that needs a new register is therefore a functional
ECO, which adds cells and needs new base layers, as release 1.2's PEAK_MIN did in the
one-lane grade.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, one-lane and two-lane grades
     - period, 90 MHz grade
     - source
     - pin
     - relation
   * - clk_core
     - 13.333 ns (75 MHz)
     - 11.111 ns (90 MHz)
     - chip PLL
     - south edge, middle, met2
     - main clock
   * - clk_cfg
     - 26.666 ns (37.5 MHz)
     - 22.222 ns (45 MHz)
     - the same PLL divided by two
     - south edge, beside clk_core, met2
     - synchronous 2:1, rising edges aligned with every other clk_core rising edge
   * - clk_pix_a
     - 11.764 ns (85 MHz) or slower
     - 11.764 ns (85 MHz) or slower
     - camera A receiver
     - west edge, upper part, met3
     - asynchronous to the core and to camera B
   * - clk_pix_b
     - 11.764 ns (85 MHz) or slower
     - 11.764 ns (85 MHz) or slower
     - camera B receiver
     - west edge, lower part, met3
     - asynchronous to the core and to camera A

In the one-lane grade clk_cfg enters at x = 1,505.8 um and clk_core at x = 1,511.8 um
on the south edge, clk_pix_a at y = 1,395.0 um and clk_pix_b at y = 685.8 um on the
west edge. In the two-lane grade the same pins are at x = 1,532.95 um and
1,538.93 um, and at y = 1,426.98 um and 700.74 um (see the pin maps). The 90 MHz
grade's pin map gives the positions on its outline.

clk_cfg is declared as a clock generated from clk_core at the block's pin, and the
paths between the two domains are ordinary timed paths. The chip must deliver both
clocks from the same PLL with their rising edges aligned at the block's pins, so the
divider should sit next to the PLL output that feeds clk_core, and the two nets should
be routed as a pair to the middle of the south edge. Any offset between the two pins
adds directly to the skew of the exchange paths, which the block's own figures take
as zero. Inside the block, the clk_cfg tree is delayed to clk_core's mean arrival,
so the exchange flops are judged against clk_core's skew limit of 0.6 ns. The 15
PEAK_MIN flops of release 1.2 are exchange flops too, since the core's no_estimate
comparison reads them. In the one-lane grade they sit beside the register bank on a
clk_cfg leaf buffer of their own. In the two-lane and 90 MHz grades they are part of
the register bank (``u_regs.min_peak*``) and of its tree.

The only crossings from the pixel clocks are the input FIFOs and the reset
synchronizers, so the chip needs no relation between the camera clocks and the core.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps in the block's
constraints.

The chip balances its own tree to the block's insertion delay. The clock report of each
grade (``siarnaq_pcs_clocks.rpt``, ``siarnaq_pcs_lanes2_clocks.rpt``,
``siarnaq_pcs_lanes2_90mhz_clocks.rpt``) gives it for every region. The totals of the
one-lane grade in functional mode are:

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60, min to max (skew)
     - ff_n40C_1v95, min to max (skew)
   * - clk_core, with the clk_cfg exchange flops
     - 2.620 to 3.158 ns (0.501)
     - 0.969 to 1.186 ns (0.217)
   * - clk_cfg exchange flops alone, 103 flops
     - 2.727 to 3.121 ns
     - 1.028 to 1.186 ns
   * - clk_cfg, every sink, 160 flops
     - 2.692 to 3.121 ns (0.244)
     - 1.013 to 1.186 ns (0.102)
   * - clk_pix_a
     - 1.700 to 1.897 ns (0.108)
     - 0.647 to 0.722 ns (0.039)
   * - clk_pix_b
     - 1.393 to 1.555 ns (0.096)
     - 0.525 to 0.591 ns (0.040)

Insertion runs from the earliest early arrival to the latest late one, with 5%
derates, and the SRAM clock pins are among the sinks. Scan shift gives the same
figures, since the timer passes the clocks through the regional gates in both modes.

In release 1.1 the 88 exchange flops arrived 2.720 to 3.102 ns at ss_100C_1v60, and
clk_core's skew was 0.486 ns there and 0.194 ns at ff_n40C_1v95. The insertion delay
of clk_core at ss_100C_1v60 is unchanged at 3.158 ns, and the pixel clocks are within
1 ps of release 1.1's figures.

In the two-lane grade of release 1.4 clk_core, with the exchange flops, reaches
3.447 ns of insertion with 0.492 ns of skew at ss_100C_1v60, and the pixel clocks keep
within their targets of 3.0 and 0.5 ns, clk_pix_a at 1.808 and 0.114 ns and clk_pix_b
at 1.881 and 0.102 ns (own clock check on the ID ECO layout, lanes2_04). Release 1.3's
layout gave 3.128 and 0.538 ns (signoff_10). Lane B's region
adds a tenth regional gate (``g_gate_lane_b.u_gate_lane_b.u_cell``, 1,913 sinks), whose
clock pin is reached at 1.379 ns. The grade's clock report gives the other figures.

In the 90 MHz grade the report gives clk_core 3.369 ns of insertion and 0.499 ns of
skew, clk_pix_a 1.736 and 0.105 ns and clk_pix_b 1.720 and 0.096 ns at ss_100C_1v60,
with the same ten regional gates, lane B's at (1,533.6, 544.0) um.

Cameras
-------

The rules on the line period and on the offset between the cameras are counted in
clk_core cycles, so their value in time depends on the grade. The offset is the time
from the end of a line of one camera to the end of the line with the same number of
the other camera, in either direction (Siarnaq-PCS interface specification, Cameras).

.. list-table::
   :header-rows: 1

   * - rule
     - one-lane and two-lane grades (75 MHz)
     - 90 MHz grade
   * - line period, at least
     - 375 cycles, 5.00 us (200 kHz)
     - 375 cycles, 4.17 us (240 kHz)
   * - camera offset, at most, with both cameras at 85 MHz
     - 300 cycles, 4.00 us
     - 297 cycles, 3.30 us
   * - latency from an input pixel to the output pixel that uses it
     - 8 lines plus 16 cycles (8 lines plus 0.21 us)
     - 8 lines plus 16 cycles (8 lines plus 0.18 us)

At 90 MHz a strip at 85 MHz takes 50.8 core cycles, and the 300-cycle bound falls by
the 2.8 cycles beyond 48, to 297 cycles (Siarnaq-PCS specification, offset between the
cameras). A camera whose strip takes longer than 48 core cycles reduces the bound by
the excess in every grade, so at 75 MHz a pixel clock below 75 MHz also shortens it.
At the cameras' line rate of 200 kHz a line is 450 cycles in the 90 MHz grade.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously. In clk_core
and clk_cfg the reset passes a two-flop synchronizer on both edges and acts as a
synchronous clear. On the pixel side it clears at once and is released through a
two-flop synchronizer on the pixel clock. The minimum lengths are derived in the
Siarnaq-PCS specification (Pixel side, Reset length, and Register bank, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what this reset alone clears
   * - rst_core_n
     - 5 clk_core cycles (66.7 ns, 55.6 ns in the 90 MHz grade)
     - The sequencer, the transform engine, the histogram (which then clears u_hist),
       the blender and the estimate output. A packet being offered ends without its
       remaining words. Both input FIFOs are reset on both sides, so both cameras are
       discarded until their next frame start. The register bank keeps its values,
       and a register transfer in progress completes.
   * - rst_pix_a_n, rst_pix_b_n
     - 5 clk_core cycles (66.7 ns, 55.6 ns in the 90 MHz grade), whatever the state of
       the pixel clock
     - That camera's input FIFO on both sides. The camera's line in progress is
       dropped and its data is discarded until its next frame start. The histogram
       keeps its period and counts, and the blender treats the camera as missing.
   * - rst_cfg_n
     - 3 clk_cfg cycles (80 ns, 66.7 ns in the 90 MHz grade)
     - The register bank, to its reset values, and STICKY. A register transfer in
       progress is abandoned without a response, and events during the reset are not
       recorded. The core runs on with the reset values of CTRL, HIST_PERIOD,
       HIST_PCT, GAIN and PEAK_MIN, and its counts, SHIFT and STATUS keep their
       values.

The resets may be asserted together and in any order. Because the clk_core and
clk_cfg registers are cleared synchronously, the outputs of those domains are defined
only from the third rising edge of their clock after the reset is asserted, with the
clock running. Until then a stream's tvalid or an AXI4-Lite ready can show its
power-up value, so the chip must hold the receivers of both streams and the AXI4-Lite
master in reset, or ignore the block's outputs, for that long after power-up.

No port takes a transfer while the logic behind it is in reset. The camera ports
ignore their inputs from the assertion until the third pixel clock edge after release,
and the AXI4-Lite ports take a transfer from the first clk_cfg cycle after the
synchronized reset rises.

When a camera receiver loses its clock, the chip must hold that camera's reset low
until the clock runs again. A stopped pixel clock cannot release the FIFO's write
side, so the FIFO stays in reset, and its read side follows it through the core-side
synchronizer. A camera that only pauses between lines with its clock running needs no
reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - as above
   * - scan shift
     - 1
     - 1
     - every clock at 40 ns (25 MHz) from the tester

In scan shift every regional clock gate is held open through its test enable, and the
reset synchronizers are bypassed, so the reset pins act directly. Scan is muxed-D with
eight chains on the south edge, each on one clock. The lengths come from the own scan
check on each grade's final layout, which traced every chain on the layout and
shifted bits through them on its netlist. No chain of the one-lane or two-lane grade
inverts its data (for the two-lane grade, run record signoff_10, and for the 90 MHz
grade, lanes2_90mhz_02).

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops, one-lane grade
     - flops, two-lane grade
     - flops, 90 MHz grade
   * - 0 to 4
     - scan_in[4:0] to scan_out[4:0]
     - clk_core
     - 1,987 each
     - 2,374, 2,373, 2,374, 2,373 and 2,373
     - 2,374, 2,373, 2,374, 2,373 and 2,373
   * - 5
     - scan_in[5] to scan_out[5]
     - clk_cfg
     - 160 (145 in release 1.1)
     - 160
     - 160
   * - 6
     - scan_in[6] to scan_out[6]
     - clk_pix_a
     - 212
     - 212
     - 212
   * - 7
     - scan_in[7] to scan_out[7]
     - clk_pix_b
     - 212
     - 212
     - 212

A bit entered at scan_in[i] leaves at scan_out[i] exactly the chain's length of shift
cycles later. The chain lengths change with every layout, so the test program must be
regenerated whenever the block's layout changes, and each grade needs its own. The
ECO stitched the 15 PEAK_MIN flops into chain 5, so release 1.1's test program does
not fit release 1.2. The two-lane grade's chains hold 12,451 flops in all.

Registers
---------

Release 1.2 adds one register to release 1.1's map, and moves the start of the
unmapped range from 0x030 to 0x034 (Siarnaq-PCS interface specification, Registers).
Every other register is unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x030
     - PEAK_MIN
     - RW, on clk_cfg
     - 0
     - [14:0] min_peak (unsigned), bits 31:15 read zero
   * - from 0x034, and every unaligned address
     - unmapped
     - SLVERR on both channels
     - none
     - a write changes nothing and a read returns zero

An estimate is flagged no_estimate when its peak value, taken as a signed 16-bit
number, is at most min_peak. On no_estimate the blender keeps its shift, flag [8] of
the packet and SHIFT[25] are set, and EST_COUNT counts the estimate, as in release 1.1.
PEAK_MIN is 0 after reset, which is release 1.1's rule exactly, so software that never
writes it gets release 1.1's flags. The register map itself is not compatible,
because 0x030 now answers OKAY. ID is unchanged, so software tells the releases apart
by a read of 0x030.

The chip's software must write PEAK_MIN before the scanner runs a textureless web (a
uniform web, or one with sensor noise alone). Such a strip gives a small positive
peak, which passes at min_peak = 0 and moves the shift to an arbitrary position, and
the blender then mixes misregistered pixels for at least 8 lines. The value must lie
above the peaks of the product's textureless strips and below those of its textured
ones. Word 4 of every estimate packet carries the peak (bits 31:16), so software can
measure both. In the testbench's textureless case an even web gave a peak of 144 and
the textured strips 3,109 to 12,113, and PEAK_MIN = 400 held the shift.

- rst_cfg_n alone returns PEAK_MIN to 0, so software must write it again after every
  rst_cfg_n. rst_core_n leaves it as it is.
- A write acts at the clk_cfg edge where its bvalid rises, and every estimate taken
  after that edge is judged with the new value (Siarnaq-PCS interface specification,
  Events that meet). The 90 MHz grade keeps this rule in cycles.
- While estimates run, both bytes should be written in one transfer with wstrb[1:0]
  high, because two single-byte writes leave a mixed value between them.

Port budgets
------------

Each budget is the time used outside the block, counted from the clock's mean arrival
at the block's own registers rather than from the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - budget
   * - cam_a_data, cam_a_valid, cam_a_line_start, cam_a_frame_start
     - clk_pix_a
     - west, upper part
     - input valid 1.0 to 4.7 ns after the clock
   * - cam_b_data, cam_b_valid, cam_b_line_start, cam_b_frame_start
     - clk_pix_b
     - west, lower part
     - input valid 1.0 to 4.7 ns after the clock
   * - m_axis_pix_*, m_axis_est_* outputs
     - clk_core
     - east, middle
     - 6.0 ns output delay
   * - m_axis_pix_tready, m_axis_est_tready
     - clk_core
     - east, middle
     - 6.0 ns input delay
   * - s_axil_* inputs and outputs
     - clk_cfg
     - north
     - 13.3 ns each way
   * - scan_in, scan_out
     - each chain's clock
     - south, east of the clocks
     - 8.0 ns each way
   * - rst_core_n, rst_cfg_n, rst_pix_a_n, rst_pix_b_n
     - asynchronous
     - south beside the clocks, pixel resets on the west with their cameras
     - 6.0 ns from the pin to every register it reaches in functional mode, 20 ns in
       scan shift
   * - test_mode, scan_en
     - static
     - south
     - held in each mode

The AXI4-Lite budget is wide because the fabric is across the die.

The budgets are the same in ns in every grade, so the 90 MHz grade keeps less of each
period inside the block. After the budget and the setup uncertainty, a stream output
keeps 11.111 - 6.0 - 0.333 = 4.78 ns against 13.333 - 6.0 - 0.400 = 6.93 ns at
75 MHz, and an AXI4-Lite port keeps 22.222 - 13.3 - 0.667 = 8.26 ns against
26.666 - 13.3 - 0.800 = 12.57 ns. The camera budgets keep their share, since the pixel
clocks are the same.

Keep-out and corridor
---------------------

The square keep-out (a fifth of the block's height on a side, centred 40% in from the
west edge at mid-height) holds the chip's process monitor and thermal sensor, where
the block runs hottest. The layout marks it with routing obstructions on met1 to met4
over the square and a hard placement blockage 6.9 um wider on every side. The block
draws nothing of its own on met1 to met4 inside it, because its met4 straps are cut at
the keep-out's edge.

The sensor's signals leave through a corridor on met3 that runs from the keep-out's
east edge to the die's east edge, flush with the keep-out's north end. It is 16.32 um
tall and holds exactly 24 met3 tracks at the 0.68 um pitch, with their centres at
y = 1,115.54 to 1,131.18 um. The layout marks it with one routing obstruction on met3
and a placement blockage of the same size. The block has no met3 shapes in the
corridor. Its own wires cross it on met1, met2 and met4, 59 met4 straps of each net
cross it, and the northernmost VDD met5 strap (y = 1,126.08 um) runs above it over its
whole length.

The figures of this section and the two tables below are release 1.1's and release
1.3's. Release 1.7's outlines move the keep-out and the corridor by the same rules; in
its routed DEFs the one-lane keep-out runs from (1,016.6, 752.8) to (1,393.0, 1,129.2)
um with its corridor from y = 1,112.48 to 1,128.80 um, and the two-lane keep-out from
(1,035.5, 766.8) to (1,418.9, 1,150.2) um with its corridor from y = 1,133.56 to
1,149.88 um, each corridor to the east edge. The 90 MHz grade's are the two-lane
grade's of release 1.7. The straps and tracks over them were not listed again.

.. list-table::
   :header-rows: 1

   * - item
     - lower-left corner (um)
     - upper-right corner (um)
   * - keep-out, obstructions on met1 to met4
     - 1,018.6, 754.4
     - 1,395.8, 1,131.6
   * - placement blockage of the keep-out
     - 1,011.7, 747.5
     - 1,402.7, 1,138.5
   * - corridor, obstruction on met3 and placement blockage
     - 1,395.8, 1,115.2
     - 3,018.0, 1,131.52

The two-lane grade follows the same rules on its own outline. Its keep-out is 384 um
square, and its corridor is again 16.32 um tall and flush with the keep-out's north
end. The corners below are taken from the grade's routed DEF of commit db5d2a9.

.. list-table::
   :header-rows: 1

   * - item, two-lane grade
     - lower-left corner (um)
     - upper-right corner (um)
   * - keep-out, obstructions on met1 to met4
     - 1,036.8, 768.0
     - 1,420.8, 1,152.0
   * - placement blockage of the keep-out
     - 1,029.9, 761.1
     - 1,427.7, 1,158.9
   * - corridor, obstruction on met3 and placement blockage
     - 1,420.8, 1,135.6
     - 3,072.0, 1,151.92

Fourteen met5 straps of each net pass over the keep-out from west to east, VDD at
y = 772.48 to 1,126.08 um and VSS at y = 758.88 to 1,112.48 um. They are 1.6 um wide
at 27.2 um per net, so VDD and VSS alternate every 13.6 um. The sensor takes its
supply from them by placing its own via4 from a strap down to its own met4 inside the
keep-out. The block has no met4 and no via4 under the straps there, so a tap can go
anywhere along the 377.2 um that each strap spends over the square. The sensor's own
current is not in the block's IR figures, and its wiring must keep the kit's spacing
to the block's shapes around both openings.

In the two-lane grade fourteen met5 straps of each net also pass over the keep-out,
VDD at y = 772.48 to 1,126.08 um and VSS at y = 786.08 to 1,139.68 um, for 384 um
each. The VSS strap at y = 1,139.68 um runs above the corridor.

The 90 MHz grade follows the same rules on its outline of 3,068 x 1,917 um, so its
keep-out is a fifth of 1,917 um, 383.4 um, on a side, centred at (1,227.2, 958.5) um.
As drawn, the keep-out's obstructions run from (1,035.5, 766.8) to (1,418.9, 1,150.2) um,
its placement blockage from (1,028.6, 759.9) to (1,425.8, 1,157.1) um, and the
corridor from (1,418.9, 1,133.56) to (3,068.0, 1,149.88) um. Fourteen met5 straps of
each net pass over the keep-out, VDD at y = 772.48 to 1,126.08 um and VSS at
y = 786.08 to 1,139.68 um, as in the two-lane grade.

In the abstract the keep-out is open on every layer below met5 (no obstruction and no
pin shape), and the corridor is open on met3. The met5 straps over the keep-out stay
in the abstract as supply pin shapes, 14 for VDD and 14 for VSS.

``make views`` finds both openings in the routed DEF by query, the keep-out as the
square covered on met1 to met4 and by a hard placement blockage, the corridor as the
met3 obstruction that touches the keep-out and reaches the die edge. It fails unless
the abstract is open there and the GDS draws nothing in either opening.

Power
-----

The block's supply pins are its met5 straps, VDD and VSS, which run east to west across
the core and stop about 10 um inside the die (68 VDD and 69 VSS straps, 1.6 um wide at a
pitch of 27.2 um per net, from x = 10.12 to 3,007.94 um). The chip must join every
strap at both its west and east ends, because the block's static IR analysis feeds each
strap 1 um inside both ends and nowhere else (136 points on VDD and 138 on VSS). The
supply table of each grade's pin map lists its straps.

The IR limit of 3% per rail is shared between the chip's grid up to the strap ends and
the block, since the drops add. We take 1% (16 mV at 1.60 V) for the block and leave 2%
(32 mV) for the chip up to the strap ends. Sign-off measured 5.49 mV (0.343%) on VDD
and 5.42 mV on VSS inside the block at ss_100C_1v60, both at u_ring_b1.u_macro (an
SRAM of ring B), with the supply fed at both strap ends and a total power of
101.21 mW (101.18 mW in release 1.1). Both drops are estimates, because each SRAM is
taken to draw 8 mW. The ECO added no strap and no supply pin.

The two-lane grade has 69 VDD and 70 VSS straps of the same width and pitch, from
x = 10.12 to 3,061.76 um, and its IR analysis feeds them at 138 points on VDD and 140
on VSS. Its record run measured 5.72 mV (0.357%) on VDD and 5.70 mV on VSS at
u_ring_b1.u_macro, with a total power of 106.23 mW at ss_100C_1v60. Of that power,
80.18 mW is in the macros, 7.73 mW in the clock network and 0.47 mW is leakage.

The 90 MHz grade has 69 VDD and 70 VSS straps of the same width and pitch, from
x = 10.12 to 3,057.62 um, fed at 138 points on VDD and 140 on VSS. Its record run
measured 6.13 mV (0.38%) on VDD and 6.08 mV on VSS at ss_100C_1v60, with a total power
of 115.66 mW. Of that power, 83.43 mW is in the macros, 10.03 mW in the clock network
and 0.47 mW is leakage. The chip joins its straps at both ends in the same way.

Timing models and constraints
-----------------------------

.. list-table::
   :header-rows: 1

   * - chip corner
     - timing model
     - constraints
     - parasitics
   * - ss_100C_1v60 (setup)
     - ``siarnaq_pcs_ss_100C_1v60.lib``
     - ``sdc/func_ss_100C_1v60.sdc``, ``sdc/shift_ss_100C_1v60.sdc``
     - ``spef/ss_100C_1v60.spef``
   * - tt_025C_1v80
     - ``siarnaq_pcs_tt_025C_1v80.lib``
     - ``sdc/func_tt_025C_1v80.sdc``, ``sdc/shift_tt_025C_1v80.sdc``
     - ``spef/tt_025C_1v80.spef``
   * - ff_n40C_1v95 (hold)
     - ``siarnaq_pcs_ff_n40C_1v95.lib``
     - ``sdc/func_ff_n40C_1v95.sdc``, ``sdc/shift_ff_n40C_1v95.sdc``
     - ``spef/ff_n40C_1v95.spef``

The table names the one-lane grade's files. The two-lane grade's models are named
``siarnaq_pcs_lanes2_<corner>.lib`` and the 90 MHz grade's
``siarnaq_pcs_lanes2_90mhz_<corner>.lib``, and their constraints and parasitics have
the same names as above in each grade's own folder. Each model is a library named
after its corner that contains the grade's top cell (``siarnaq_pcs``,
``siarnaq_pcs_lanes2`` or ``siarnaq_pcs_lanes2_90mhz``), written in a session with
that corner alone, in functional mode. Load one corner in each chip session as well. With several corners loaded, a timer
can give every corner the slow clock-to-output delays and so hide hold misses.

- The models' setup and hold checks already hold the block's 5% derates (10% on the
  SRAMs' clock-to-output delays) and the clock insertion inside the block. The SRAMs'
  own setup and hold figures enter at their typical values, since the constraints'
  cell-delay derate does not reach them.
- The clock-to-output arcs carry no derate. The chip must derate the model's delays
  by 5% early and late, as it derates any cell, and must not derate its checks.
  Without that derate the one-lane model's late arrival of clk_core to
  m_axis_pix_tvalid at ss_100C_1v60 is 0.269 ns early, and its early arrival 0.236 ns
  late.
- The models are written without driving cells on the inputs, so the chip's own
  drivers set the input slews. Outputs are tabled against the total load including
  the block's wire to the pin.
- Every arc that passes through an SRAM rests on the macros' typical view at all three
  corners, with a 10% derate on its delays, so every SRAM path figure is an estimate.
  The floorplan notes (SRAM timing guard band) derive 1.90 late and 0.65 early for
  the SRAMs' delays and checks from the kit's views, and every SRAM path of the five
  layouts keeps positive slack at those factors and at 2.0 and 0.5 (run record
  sram_01).

The constraints come in one file for each mode and corner. The block's own
constraints count each port budget from the mean clock arrival at the block's
registers, through a helper of the sign-off command that a chip-level timer does not
have. The hand-off files are plain SDC written by the timer from those constraints on
the routed layout, with the parasitics of that corner and propagated clocks. Each port
delay is moved from the register nearest the mean to the block's clock pin by that
register's arrival, late for input delays and early for output delays in setup, and
the other way round in hold. The numbers therefore hold at their own corner and on
their own layout, so each grade's files differ, and the comment at the head of each
file names the reference registers and their arrivals. For example, in the one-lane
grade at ss_100C_1v60 clk_core's reference register (u_ring_ctl_b.col_sample_k[0])
arrives 2.661 ns early and 2.941 ns late, so the 6.0 ns output budget becomes an
output delay of 3.339 ns at the pin.

Plain delays at the pin cannot carry the timer's credit for the clock path that a
port's register shares with the reference register, so the resolved files are tighter
than the block's own constraints by up to the spread between the reference register's
early and late arrival (0.297 ns for clk_cfg and 0.280 ns for clk_core at
ss_100C_1v60). One path runs the other way. The reset bounds ignore clock arrivals,
and in scan shift the reset pins reach the AXI4-Lite ready outputs through the
synchronizer bypass. On that path the resolved output delay gives the reference
arrival back, so rst_cfg_n to s_axil_arready has 6.283 ns of slack with the plain file
against 3.461 ns with the block's own at ss_100C_1v60. It is the block's worst path in
scan shift, and the chip should keep its own bound on it. In the two-lane grade it is
the worst path in scan shift too, with 2.515 ns of slack against the block's own
constraints in the record run.

The files also carry the clocks, the case analysis of the mode, the derates, the
loads and driving cells, the transition limits and the timing exceptions. The
exceptions keep the block's reasons. The resets are bounded from the pins, and the
pixel clock crossings are bounded to 10 ns without hold checks, because they pass only
through Gray-coded FIFO pointers and synchronizers.

Each file limits the transition to 1.5 ns across the design and sets
``set_max_transition -clock_path 0.3`` on each of the four clocks. The chip should keep
this limit at the block's clock pins, because the block's clock trees are built to it
(Siarnaq-PCS floorplan and clocking, Clock transition), and a slower edge at a clock
pin passes into the first stage of each tree. On the ECO layout the own clock-slew
check found the worst pin of any tree at 0.271 ns at ss_100C_1v60, as in release 1.1,
and the worst clk_cfg pin at 0.270 ns (0.266 ns in release 1.1). On the two-lane grade
it found the worst pin at 0.266 ns. The timing models give their clock pins only the
design-wide limit of about 1.5 ns, so the clock limit reaches the chip through the SDC
files alone.

When the files are timed, OpenSTA warns (1062) that the generated clock clk_cfg has no
path from clk_core to its source pin. This is expected, because the divider is in the
chip, and the warning comes after the files are read, so the read-back does not count
it.

Hand-off views
--------------

``make views`` was not run to its end on release 1.7's layouts. Its three hand-off
grades' views were written and read back one grade at a time (``make views-peak-min``,
``views-lanes2`` and ``views-lanes2-90mhz``, run record signoff_15):

- The two-lane and 90 MHz grades' views passed every read-back: LEF, GDS openings and
  layers, SDC at each corner and mode, Liberty at each corner, the clock report and
  the pin map against release 1.7's maps.
- The one-lane ECO layout's views passed every read-back but one: its Liberty view at
  ss_100C_1v60 gives the hold arc of m_axis_pix_tvalid 4.413 ns, where the block's
  own timing gives 4.490 ns, outside the read-back's 0.05 ns. That view must not be
  taken for hold on that port until the arc is mended.
- The check that no view of a grade shares a name with the one-lane base's views did
  not run, since the one-lane base's own views were not written.

``make views`` writes the views of release 1.2 into ``build/peak_min/views/``, from
the routed DEF and GDS of the ECO layout in ``build/peak_min/final/``. The same rules
write release 1.1's views into ``build/views/``, from the DEF and GDS that ``make
final`` leaves in ``build/flow/final/``. Run in the two-lane grade's build settings,
they write that grade's views into ``build/lanes2/views/``, from the DEF and GDS in
``build/lanes2/flow/final/``. ``make views-lanes2-90mhz``, which ``make views`` also
runs, writes the 90 MHz grade's views into ``build/lanes2_90mhz/views/`` from the DEF
and GDS in ``build/lanes2_90mhz/flow/final/``. Each layout is built first if it is
older than its sources.

The chip must take the LEF, GDS, netlists, timing models, SPEF and constraints of one
grade together. For the one-lane grade they are release 1.2's, and none of them may
come from release 1.1. For the two-lane grade they are those of
``build/lanes2/views/``, and none of them may come from the one-lane grade. For the
90 MHz grade they are those of ``build/lanes2_90mhz/views/``, and none of them may
come from another grade.

.. list-table::
   :header-rows: 1

   * - view
     - file (one-lane grade)
     - how it is built
   * - GDS, with pin shapes also on drawn metal
     - ``siarnaq_pcs.gds``
     - copied from the final GDS, which the merge writes on the kit's layers only
   * - abstract LEF
     - ``siarnaq_pcs.lef``
     - written by the router from the routed DEF, with the keep-out and the corridor
       cut out of its obstructions
   * - netlist
     - ``siarnaq_pcs.v`` without fill, decap and tap cells, ``siarnaq_pcs.pg.v`` with
       supply pins and every cell
     - written by the router from the routed DEF
   * - timing models
     - ``siarnaq_pcs_<corner>.lib``
     - written by the router, one corner in each session, from the functional
       constraints with propagated clocks and that corner's SPEF
   * - SPEF
     - ``spef/<corner>.spef``
     - extracted by OpenROAD with the kit's rules for the corner
   * - constraints
     - ``sdc/<mode>_<corner>.sdc``
     - resolved by OpenROAD on the routed layout, one mode and corner in each session
   * - clock report
     - ``siarnaq_pcs_clocks.rpt``
     - the own clock check's figures at ss_100C_1v60 and ff_n40C_1v95 in both modes,
       for every clock and region, with each regional gate's instance and its clock
       arrival, and the clk_cfg exchange flops against clk_core. The PEAK_MIN flops
       must be found among the exchange flops, ``eco_peak_min.min_peak*`` in release
       1.2 and ``u_regs.min_peak*`` in the two-lane grade.
   * - pin map (release 1.2 and the two-lane grade)
     - ``pin_map.rst``
     - written from the grade's routed DEF and compared with that grade's pin map in
       these notes, which must match apart from the line that names the layout

In the two-lane grade every file named after the block above carries the grade's
name, ``siarnaq_pcs_lanes2.gds``, ``siarnaq_pcs_lanes2.lef``, ``siarnaq_pcs_lanes2.v``,
``siarnaq_pcs_lanes2.pg.v``, ``siarnaq_pcs_lanes2_<corner>.lib`` and
``siarnaq_pcs_lanes2_clocks.rpt``, and every view declares the cell
siarnaq_pcs_lanes2. In the 90 MHz grade they carry its name in the same way
(``siarnaq_pcs_lanes2_90mhz.gds`` and so on), and every view declares the cell
siarnaq_pcs_lanes2_90mhz. The SPEF, constraints and pin map keep the names above.

The abstract keeps the shapes within 12 um of the boundary as drawn and closes the
rest of every layer in use, apart from the two openings. The chip can therefore reach
every pin and both ends of the met5 straps in the block's 10 um margin.

Release 1.2's pin map equals release 1.1's, but its abstract does not. The header and
all 203 pin shapes match. Four pins (s_axil_araddr[1], s_axil_araddr[10],
s_axil_awaddr[1] and s_axil_awaddr[2]) have different antenna figures, because the ECO
rerouted their nets. A few obstruction shapes on met1 to met3 change along the north
edge (x about 1,650 to 2,046 um), inside the 12 um band that the
abstract keeps as drawn, where the ECO's wiring runs near the AXI4-Lite pins and the
register bank. A chip that routed against release 1.1's abstract must check its
wiring near that part of the north edge again.

The GDS holds only layers and datatypes that the kit's layer properties name. Release
1.0 also drew the placement blockages on layer 14/0, which the kit does not name, and
the merge now leaves them out.

``make views`` fails unless every read-back passes, and each read-back must also
refuse a damaged copy:

.. list-table::
   :header-rows: 1

   * - read-back
     - passes when
     - must refuse
   * - abstract, in OpenROAD beside the routed DEF
     - the macro has the die's size and the DEF's pins with their uses and layers, the
       keep-out is open below met5 and the corridor on met3
     - a copy with a met3 obstruction across the corridor and a met4 obstruction in the
       keep-out
   * - GDS openings, in KLayout
     - no drawing or pin shape below met5 lies in the keep-out and none on met3 in the
       corridor
     - the same check with the keep-out moved west by its own width
   * - GDS layers, in KLayout
     - every layer and datatype drawn in the GDS is a layer of the kit's layer
       properties
     - a copy with one shape on 14/0
   * - constraints, in OpenSTA on the netlist and SPEF, without the helper
     - every file reads without a warning, has the layout's clocks with their periods
       and source ports, and gives every port a slack no better than the block's own
       constraints gave on the layout and no worse by more than the early-to-late
       spread of a reference register (paths from port to port left out)
     - a copy with m_axis_pix_tvalid renamed and one with clk_pix_b renamed
   * - timing models, in OpenSTA
     - each model has every signal pin of the layout, and the model and the block's own
       timing of the routed netlist at the same corner agree within 50 ps on the setup
       and hold slack of clk_core to m_axis_pix_tvalid, s_axil_wdata[0] against
       clk_cfg and cam_a_data[0] against clk_pix_a
     - the ff_n40C_1v95 model against the ss_100C_1v60 timing
   * - names of the two-lane grade, in KLayout
     - every LEF macro, GDS top cell, Liberty cell and netlist module of the two-lane
       views is siarnaq_pcs_lanes2, every one of the one-lane views (release 1.1's) is
       siarnaq_pcs, and each view declares exactly one
     - a copy of the two-lane abstract whose macro is renamed siarnaq_pcs
   * - names of the 90 MHz grade, in KLayout
     - every LEF macro, GDS top cell, Liberty cell and netlist module of the 90 MHz
       views is siarnaq_pcs_lanes2_90mhz, no view of the two-lane or the one-lane grade
       (release 1.1's) declares it, those two grades keep their names apart, and each
       view declares exactly one
     - a copy of the 90 MHz abstract whose macro is renamed siarnaq_pcs_lanes2

The target also fails where the clock check misses a target, after the other views and
the clock report have been written, for release 1.2 where its pin map differs from
release 1.1's, and for the two-lane and 90 MHz grades where a pin map differs from the
grade's own or the names check fails. The 90 MHz grade's own pin map is
``doc/pin_map_lanes2_90mhz.rst``. Each grade's pin map and names are checked even when
one of its read-backs fails.

What was run on the release layouts
-----------------------------------

One-lane grade
~~~~~~~~~~~~~~

``make views`` wrote and read back the views of release 1.2 on the build of the
clean run from commit 8a0f3e9 (run record signoff_09), whose ECO layout is identical,
byte for byte, to the one that sign-off passed in run record eco_01_peak_min. Every
read-back passed, each one refused its damaged copy, the clock check passed, and the
pin map matched release 1.1's.

.. list-table::
   :header-rows: 1

   * - read-back
     - result on the release layout
     - damaged copy, refused
   * - abstract
     - 228 obstructions were cut from the openings (229 in release 1.1) and no drawn
       shape had to be kept. The abstract read back at 3,018 x 1,886 um with the DEF's
       203 pins (2 of them supply), the keep-out open on the wells, li1 and met1 to
       met4 with their vias, and the corridor (1,622.2 x 16.3 um) open on met3.
     - the closed copy, for both its met3 obstruction in the corridor and its met4
       obstruction in the keep-out
   * - GDS openings
     - nothing is drawn below met5 in the keep-out, nor on met3 in the corridor
     - the keep-out moved west by its width, where 24 layers draw (82,542 shapes on
       met1 alone)
   * - GDS layers
     - 51 layers and datatypes are drawn, all of them named by the kit
     - the copy with one shape on 14/0, which the kit does not name
   * - constraints
     - all six files read with 4 clocks and 386 port slacks each. The worst slack lost
       against the block's own constraints was 0.2980 ns at ss_100C_1v60, 0.1654 ns at
       tt_025C_1v80 and 0.1121 ns at ff_n40C_1v95, the same in both modes and each
       time on an AXI4-Lite port, whose clk_cfg reference register has the widest
       early-to-late spread.
     - the copy with m_axis_pix_tvalid renamed (3 warnings, the port untimed) and the
       one with clk_pix_b renamed (34 warnings, the clock missing)
   * - timing models
     - each model has the layout's 201 signal pins, and its 6 checks came within
       1 ps of the block's own timing at ss_100C_1v60, within 3 ps at tt_025C_1v80
       and within 14 ps at ff_n40C_1v95
     - the ff_n40C_1v95 model against the ss_100C_1v60 timing, with differences of up
       to 3.68 ns
   * - pin map
     - the 201 signal pins and 2 supply nets of the ECO's DEF give release 1.1's pin
       map line for line, apart from the line that names the layout
     - none in the target. A copy with one pin moved by 10 um was refused when the
       comparison was written.

The comparison of the models at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - setup slack, model / block (ns)
     - hold slack, model / block (ns)
   * - m_axis_pix_tvalid
     - clk_core
     - 7.259 / 7.260
     - 4.449 / 4.449
   * - s_axil_wdata[0]
     - clk_cfg
     - 26.989 / 26.989
     - -1.900 / -1.900
   * - cam_a_data[0]
     - clk_pix_a
     - 11.263 / 11.262
     - -0.561 / -0.561

The largest difference at any corner is the hold slack at m_axis_pix_tvalid at
ff_n40C_1v95, where the model is the more pessimistic by 14 ps, well inside the 50 ps
tolerance. The hold slacks at s_axil_wdata[0] and cam_a_data[0] are negative in this
comparison only, because it gives each probed input a delay of 0 against its clock
instead of its budget. They say nothing about the block's hold margin. With the real
budgets, sign-off found every hold check met.

The clock check passed with clk_core at 3.158 ns insertion and 0.501 ns skew,
clk_pix_a at 1.897 and 0.108 ns, clk_pix_b at 1.555 and 0.096 ns, and a worst
regional enable slack of 8.560 ns. It found the 15 PEAK_MIN flops among the clk_cfg
exchange flops. The clock report holds the 9 regional gates at both corners in both
modes.

Beside ``make views`` we timed two paths in OpenSTA on the views of the ECO layout:
rst_cfg_n to s_axil_arready in scan shift with the plain file, and the slow model's
clk_core to m_axis_pix_tvalid without the derate. Both are quoted above.

Two-lane grade
~~~~~~~~~~~~~~

``make views`` wrote and read back the two-lane grade's views on the build of the clean
run from commit db5d2a9 (run record signoff_10), whose two-lane layout is the one that
the record run signed off. The figures of each read-back are in its log under
``build/lanes2/views/readback/``.

When the grade's views rules were added (commit 9a25e60), they ran on the grade's first
routed layout. Every read-back passed and refused its damaged copy, the clock report
showed lane B's region with its 1,913 sinks, and the names check passed and refused the
copy of the abstract whose macro was renamed siarnaq_pcs. The grade's pin map was
written again from the grade's final layout.

The clock check of the views is the own clock check. On the grade's ID ECO layout it
gave clk_core 3.447 ns of insertion and 0.492 ns of skew at ss_100C_1v60 and a worst
regional enable slack of 8.41 ns, and it found the 15 PEAK_MIN flops
(``u_regs.min_peak*``) among the clk_cfg exchange flops. The clock report holds the 10
regional gates, lane B's among them.

90 MHz grade
~~~~~~~~~~~~

``make views-lanes2-90mhz`` wrote and read back the grade's views from its record
layout (run record lanes2_90mhz_02). Every read-back passed and refused its damaged
copy, the SDC read-backs kept every port slack within 0.311 ns below the layout's, the
clock check passed with clk_core at 3.369 and 0.499 ns, the pin map equals
``doc/pin_map_lanes2_90mhz.rst``, and the names check passed over the three top names
and refused a copy of the grade's abstract renamed siarnaq_pcs_lanes2.

Not checked
-----------

- Metal fill and density. The flow inserts no fill, and no density rule was run on the
  GDS. The chip's fill must respect both openings.
- The models' minimum and maximum clock tree arcs, which the writer adds, are not
  compared with the clock report. Balance the chip's tree to the clock report.
- The abstract's antenna figures, as written by the router, are not compared with the
  GDS. The four pins whose figures changed in release 1.2 were compared with release
  1.1's abstract only.
- The constraints and models at tt_025C_1v80 are written and read back, but the clock
  report covers the slow and fast corners only.
- The names check reads the two-lane views against release 1.1's one-lane views.
  Release 1.2's views are written by the same rules and declare the same cell, but
  the check does not read them.

Status
------

The one-lane and two-lane grades are signed off. From release 1.4 the two-lane grade is
signed off on its layout with spares (siarnaq_pcs_lanes2) and on the ID ECO on it
(siarnaq_pcs_lanes2_id), whose record runs gave SIGNOFF PASS with 29 and 30 checks
passing, every own check passing on both layouts (run records lanes2_03 and lanes2_04),
and whose clean run is run record signoff_11. Release 1.3's two-lane grade was signed
off on its own layout. In the clean run from commit db5d2a9 (run record signoff_10) the sign-off
command gave SIGNOFF PASS on the grade's configuration in both modes at the three
corners, with 30 checks passing, the lock and record checks among them, and its
``--release`` run passed with nothing pending. Every own check passed on the layout
against the grade's RTL. The layout is deterministic: its DEF was the same in every
rebuild at THREADS=8, the clean run's included. The clean run also rebuilt both
one-lane layouts byte for byte and passed their records.

The one-lane grade is release 1.2, signed off on its ECO layout. The sign-off command
gave SIGNOFF PASS on the ECO configuration in both modes at the three corners (run
record eco_01_peak_min), with its frozen check passing on release 1.1's placement,
pins, pin order and outline, and every own check passed on the ECO layout against the
patched RTL. The clean run from commit 8a0f3e9 is run record signoff_09.

The 90 MHz grade is signed off on its own layout (siarnaq_pcs_lanes2_90mhz). Its record
run gave SIGNOFF PASS with 29 checks passing in both modes at the three corners, and
every own check passed on the same layout against the grade's RTL (run record
lanes2_90mhz_02). Its clean run is the release run of release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz grade, release 1.5
     - two-lane grade, release 1.4
     - release 1.2
     - release 1.1
   * - setup slack at ss_100C_1v60, func and shift
     - +0.651 and +2.638 ns
     - +0.479 and +2.891 ns
     - +1.160 and +3.461 ns
     - +1.299 and +3.409 ns
   * - hold slack at ff_n40C_1v95
     - +0.082 ns
     - +0.092 ns
     - +0.083 ns
     - +0.078 ns
   * - clk_core insertion delay and skew at ss_100C_1v60, exchange flops included
     - 3.369 and 0.499 ns
     - 3.447 and 0.492 ns
     - 3.158 and 0.501 ns
     - 3.158 and 0.486 ns
   * - worst clock-tree pin at ss_100C_1v60 (limit 0.30 ns)
     - 0.273 ns
     - 0.287 ns
     - 0.271 ns, clk_cfg 0.270 ns
     - 0.271 ns, clk_cfg 0.266 ns
   * - register clock-pin slew at tt_025C_1v80 (limit 150 ps)
     - 136.2 ps
     - 140.8 ps
     - 143.5 ps
     - 143.5 ps
   * - clk_core flops and SRAM clock pins behind regional gates
     - 94.3%
     - 94.3%
     - 93.4%
     - 93.4%
   * - total power at ss_100C_1v60
     - 115.66 mW
     - 106.46 mW
     - 101.21 mW
     - 101.18 mW
   * - static IR drop at ss_100C_1v60, fed at both ends of every met5 strap
     - 6.13 mV (0.38%)
     - 5.71 mV (0.36%)
     - 5.49 mV (0.34%)
     - 5.49 mV (0.34%)
   * - standard-cell power with both cameras stopped, against the workload's
     - 11.1%
     - 11.3%
     - 13.1%
     - 13.0%
   * - scan chain 5
     - 160 flops
     - 160 flops
     - 160 flops
     - 145 flops

In the 90 MHz grade the worst setup path in functional mode runs from scan_in[4] into
lane A's last butterfly stage (u_lane_a.u_bf5.out_re[4]) under its 8 ns input budget,
and the worst between registers is a CORDIC step of the cross-power unit
(u_cross_power.vector_y[7][14] to u_cross_power.rotation_v[8][12], +0.690 ns).
In the two-lane grade of release 1.4 the worst setup path in functional mode lies in
the cross-power unit's multiplier (u_cross_power.b_im_1[2] to
u_cross_power.ai_bi_low_2[20]).
In release 1.2 it runs from the PEAK_MIN flops (eco_peak_min.min_peak[1]) through the
no_estimate comparator to the blender's hold registers (u_blend.hold_line[6]). The
worst path in scan shift is rst_cfg_n to s_axil_arready in every layout.

- Setup and hold are checked with extracted parasitics and 5% OCV, and the clock
  targets are 3.5 ns insertion and 0.6 ns skew for clk_core.
- The ECO added 171 cells and moved none: 102 of the added logic, 1 clock leaf
  buffer, 10 taps and 58 repair buffers. It rerouted 309 nets. 243 fillers gave way
  and 197 new fillers fill the gaps that were left (run record eco_01_peak_min).
- The ECO netlist is proved equal to the patched RTL in functional mode (551 compare
  points), and sign-off's equivalence check found it equal to the patched synthesis.
- The hand-off views of the ECO layout pass every read-back, opening, layer and pin map
  check.
- The two-lane grade's final netlist is proved equal to its RTL in functional mode
  (554 compare points), and sign-off's equivalence check found it equal to its
  synthesis. Sign-off counts 49,355 synthesized cells (synthesis reports 49,363) and
  12,451 registers. The layout holds 624,266 um2 of cells at 46.6% utilization, with
  2.742 m of wire and no router violation. DRC, LVS and antennas are clean.
- The two-lane grade's bench passes all 12 runs, gatesim 24 of 24, and the mutant
  check catches 27 of 30 (90%) and 17 of 20 in control logic (85%). Two survivors are
  new at LANES = 2 and stand in ``tb/pending`` (the own checks notes, Release 1.3
  two-lane grade).

Pin map of the one-lane grade
-----------------------------

The pin map below was generated by ``make views`` from the ECO layout of release 1.2,
which checks it against release 1.1's and finds it equal, apart from the line that
names the layout.

.. include:: pin_map.rst

Pin map of the two-lane grade
-----------------------------

The pin map below is written by ``make pin-map-lanes2`` from the grade's routed DEF,
and ``make views`` holds the grade's views to it. It names the layout of commit
f5912ed, which the release commit db5d2a9 keeps, since no later commit changed the
layout.

.. include:: pin_map_lanes2.rst

Pin map of the 90 MHz grade
---------------------------

The pin map below is written by ``make pin-map-lanes2-90mhz`` from the grade's routed
DEF, and ``make views`` holds the grade's views to it. It names the layout of commit
ff0d004, the layout of the grade's record run.

.. include:: pin_map_lanes2_90mhz.rst
