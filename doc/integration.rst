Siarnaq-PCS integration notes
=============================

Siarnaq-PCS is one flat hard block in sky130hd, one per chip, between the two camera
receivers and the frame assembler. It runs at 75 MHz with eight SRAM macros. It is
built with one FFT lane (LANES = 1, about 40,700 cells in synthesis), so it makes one
misregistration estimate every 8 lines, each within 2,600 core cycles. These notes give
what the chip needs to place, clock, reset, feed and test it. The port list and the
register map are in the Siarnaq-PCS interface specification, and the floorplan in the
Siarnaq-PCS floorplan and clocking notes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin edge
     - relation
   * - clk_core
     - 13.333 ns (75 MHz)
     - chip PLL
     - south, middle
     - main clock
   * - clk_cfg
     - 26.666 ns (37.5 MHz)
     - the same PLL divided by two
     - south, beside clk_core
     - synchronous 2:1, rising edges aligned with every other clk_core rising edge
   * - clk_pix_a
     - 11.764 ns (85 MHz) or slower
     - camera A receiver
     - west, upper part
     - asynchronous to the core and to camera B
   * - clk_pix_b
     - 11.764 ns (85 MHz) or slower
     - camera B receiver
     - west, lower part
     - asynchronous to the core and to camera A

clk_cfg is declared as a clock generated from clk_core at the block's pin, and the paths
between the two domains are ordinary timed paths. The chip must therefore deliver both
clocks from the same PLL with their rising edges aligned at the block's pins. Any offset
between the two pins adds directly to the skew of the exchange paths. Inside the block,
the clk_cfg tree is delayed to clk_core's mean arrival, so that the exchange registers
stay within the 0.6 ns skew limit of clk_core. The divider should sit next to the PLL
output that feeds clk_core, and the two nets should be routed as a pair to the middle of
the south edge.

The only crossings from the pixel clocks are the input FIFOs and the reset
synchronizers, so the chip needs no relation between the camera clocks and the core.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps in the block's
constraints.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously. In clk_core and
clk_cfg the reset passes a two-flop synchronizer on both edges and acts as a synchronous
clear. On the pixel side it clears at once and is released through a two-flop
synchronizer on the pixel clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect of this reset alone
   * - rst_core_n
     - 5 clk_core cycles (66.7 ns)
     - Clears the sequencer, the transform engine, the histogram (which then clears
       u_hist), the blender and the estimate output. A packet being offered ends without
       its remaining words. Both input FIFOs are reset on both sides, so both cameras
       are discarded until their next frame start. The register bank keeps its values,
       and a register transfer in progress completes.
   * - rst_pix_a_n, rst_pix_b_n
     - 5 clk_core cycles (66.7 ns), whatever the state of the pixel clock
     - Resets that camera's input FIFO on both sides. The camera's line in progress is
       dropped and its data is discarded until its next frame start. The histogram
       keeps its period and counts, and the blender treats the camera as missing.
   * - rst_cfg_n
     - 3 clk_cfg cycles (80 ns)
     - Returns the register bank to its reset values and clears STICKY. A register
       transfer in progress is abandoned without a response, and events in the reset
       are not recorded. The core runs on with the reset values of CTRL, HIST_PERIOD,
       HIST_PCT and GAIN, and its counts, SHIFT and STATUS keep their values.

Because the clk_core and clk_cfg registers are cleared synchronously, the outputs of
those domains are defined only from the third rising edge of their clock after the
reset is asserted, with the clock running. Until then a stream's tvalid or an AXI4-Lite
ready can show its power-up value, so the chip must hold the receivers of both streams
and the AXI4-Lite master in reset, or ignore the block's outputs, for that long after
power-up.

The resets may be asserted together in any order. No port takes a transfer while the
logic behind it is in reset. The camera ports ignore their inputs from the assertion
until the third pixel clock edge after release, and the AXI4-Lite ports take a transfer
from the first clk_cfg cycle after the synchronized reset rises.

When a camera receiver loses its clock, the chip must hold that camera's reset low until
the clock runs again. A stopped pixel clock cannot release the FIFO's write side, so the
FIFO stays in reset, and its read side follows it through the core-side synchronizer.
A camera that only pauses between lines with its clock running needs no reset. Its FIFO
empties, the block closes its clock regions, and the next pixel opens them again.

Modes and test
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
eight chains, and no chain changes clock:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - scan_in[4:0] to scan_out[4:0]
     - clk_core
   * - scan_in[5] to scan_out[5]
     - clk_cfg
   * - scan_in[6] to scan_out[6]
     - clk_pix_a
   * - scan_in[7] to scan_out[7]
     - clk_pix_b

The flow swaps every flop for its scan twin after the floorplan and stitches the eight
chains by placement after global placement. Each chain enters and leaves through a
buffer beside its port. ``make check-scan-shift`` traces the chains on the final layout
and shifts a pattern through each on its netlist. We have not run it.

Port budgets
------------

Each budget is the time used outside the block, counted from the clock's mean arrival at
the block's own registers rather than from the clock pin. The chip therefore balances
its tree for each clock to the block's insertion delay, which the timing model will give
(at most 3.5 ns for clk_core and 3.0 ns for the pixel clocks).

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
     - south, beside the clocks (pixel resets on the west with their cameras)
     - 6.0 ns from the pin to every register it reaches in functional mode, 20 ns in scan
       shift
   * - test_mode, scan_en
     - static
     - south
     - held in each mode

The AXI4-Lite budget is wide because the fabric is across the die.

Hand-off views
--------------

``make views`` writes the views that the chip integrates into ``build/views/``. They
are made from the routed DEF and GDS that ``make final`` leaves in
``build/flow/final/``, and the flow is run again first if the layout is older than its
sources.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - GDS, with pin shapes also on drawn metal
     - ``siarnaq_pcs.gds``
     - copied from the final GDS
   * - abstract LEF
     - ``siarnaq_pcs.lef``
     - written by the router from the routed DEF, with the signal pins on their edges
       and layers and VDD and VSS on the met5 straps
   * - netlist
     - ``siarnaq_pcs.v`` without fill, decap and tap cells, ``siarnaq_pcs.pg.v`` with
       supply pins and every cell
     - written by the router from the routed DEF
   * - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``siarnaq_pcs_ss_100C_1v60.lib``, ``siarnaq_pcs_tt_025C_1v80.lib``,
       ``siarnaq_pcs_ff_n40C_1v95.lib``
     - written by the router in a session of its own for each corner, from the
       functional constraints with propagated clocks and that corner's SPEF
   * - SPEF at each corner
     - ``spef/ss_100C_1v60.spef`` and the like
     - extracted by OpenROAD with the kit's rules for the corner, by the own checks'
       rule
   * - SDC for functional mode and scan shift
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - copied from the repository, with the scan ports constrained in each
   * - clock insertion delay and skew per region
     - ``clock/clock_regions.rpt``
     - the clock regions check of the own checks, on the SPEF above

The abstract closes every layer in use over the block, except within 12 um of the
boundary, where the routed shapes are kept. The chip can therefore reach every pin
and the west and east ends of the met5 straps in the block's 10 um margin, and it
cannot route over the keep-out.

Each timing model is a library named after its corner (``siarnaq_pcs_ss_100C_1v60``)
that contains the cell ``siarnaq_pcs``. The models are written from a copy of
``func.sdc`` without its set_driving_cell lines, because the writer would count the
driving cell into every arc and the chip adds its own drivers. Only one corner is
loaded in each session, so each model keeps its own corner's clock-to-output delays.
Every arc through an SRAM uses the macros' typical view at all three corners, so those
figures are estimates.

Both SDC files source the sign-off command's helper for port budgets, which counts
each budget from the clock's mean arrival at the block's registers. A chip-level timer
that reads them needs the same helper.

``make views`` fails unless both read-backs pass:

- OpenROAD reads the abstract beside the routed DEF. The macro must have the die's size
  (3,018 x 1,886 um on the current layout) and the same pins as the DEF, each with the
  same use and layers (203 pins, of which VDD and VSS are supply pins).
- OpenSTA reads each timing model. It must have a pin for every signal pin of the
  layout (201), and the clock-to-output arc from clk_core to m_axis_pix_tvalid.

The target also fails where the clock regions check misses a target, after the other
views have been written.

Power grid
----------

The grid has met1 rails under the rows, met4 straps running north to south and met5
straps running east to west, and it reaches each macro's met4 supply ring from met5.
The block's supply pins (VDD and VSS) are its met5 straps, 1.6 um wide at a pitch of
27.2 um per net. They run across the whole core and stop at the core edge, 10 um inside
the die. The chip must join them at both their east and west ends, because the block's
IR estimate assumes a feed at both ends of every strap. Any drop in the chip's own grid up to the block's pins adds to it, so
the chip keeps that drop within its own share of the chip-level limit.

The keep-out
------------

The square keep-out in the block (a fifth of the block's height on a side, centred 40%
in from the west edge at mid-height) is for the chip's process monitor and thermal
sensor. That is where the block runs hottest, because the lanes, the cross-power unit
and the peak search surround it. The block puts no cells, macros, pins or signal wires
there. Its met4 and met5 supply straps pass over it.

The block offers no signal path between the keep-out and the chip. Its signal routing
uses met1 to met4 on every side of the keep-out, and met5 carries the supply. The route
for the monitor's and sensor's own signals, and whether they may draw their supply from
the block's straps, are still to be agreed with the chip.

Status
------

The block is signed off on the run record signoff_05: ``make signoff`` from a clean
checkout of f42ae4c rebuilt every stage to the GDS, the sign-off command gave SIGNOFF
PASS in both modes at the three corners, and every own check passed.

- Setup slack +0.295 ns (func) and +2.953 ns (shift) at ss_100C_1v60, hold slack
  +0.093 ns at ff_n40C_1v95, with extracted parasitics and 5% OCV.
- clk_core insertion delay 3.471 ns and skew 0.543 ns at the slow corner, clk_cfg's
  exchange flops included, so only 29 ps remain against the 3.5 ns target.
- Static IR drop 4.96 mV (0.28%) with the supply fed at both ends of every met5 strap.
- Standard-cell power with both cameras stopped is 11.9% of the workload's.
- ``make views`` builds the LEF, the Liberty models, the netlists, SPEF, SDC and the
  clock report, each read back before the target passes.
- The keep-out has no agreed route for the monitor's and sensor's signals.
- The SRAM macros have a typical timing view only, so every timing figure that uses
  them is an estimate.
