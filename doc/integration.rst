Siarnaq-PCS integration notes
=============================

Siarnaq-PCS is one flat hard block in sky130hd, one per chip, between the two camera
receivers and the frame assembler. It runs at 75 MHz with eight SRAM macros and is
built with one FFT lane (LANES = 1), so it makes one misregistration estimate every
8 lines. These notes give what the chip needs to place, clock, reset, feed, test and
time the block. The port list and the register map are in the Siarnaq-PCS interface
specification, and the floorplan in Siarnaq-PCS floorplan and clocking.

Every figure below that is taken from a layout comes from the layout of release 1.1
(commit f4155ab, run record signoff_08), through ``make signoff``, ``make views`` and
``make pin-map`` on that layout. Its die is 3,018 x 1,886 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin
     - relation
   * - clk_core
     - 13.333 ns (75 MHz)
     - chip PLL
     - south edge, middle, met2
     - main clock
   * - clk_cfg
     - 26.666 ns (37.5 MHz)
     - the same PLL divided by two
     - south edge, beside clk_core, met2
     - synchronous 2:1, rising edges aligned with every other clk_core rising edge
   * - clk_pix_a
     - 11.764 ns (85 MHz) or slower
     - camera A receiver
     - west edge, upper part, met3
     - asynchronous to the core and to camera B
   * - clk_pix_b
     - 11.764 ns (85 MHz) or slower
     - camera B receiver
     - west edge, lower part, met3
     - asynchronous to the core and to camera A

clk_cfg enters at x = 1,505.8 um and clk_core at x = 1,511.8 um on the south edge,
clk_pix_a at y = 1,395.0 um and clk_pix_b at y = 685.8 um on the west edge (see the
pin map).

clk_cfg is declared as a clock generated from clk_core at the block's pin, and the
paths between the two domains are ordinary timed paths. The chip must deliver both
clocks from the same PLL with their rising edges aligned at the block's pins, so the
divider should sit next to the PLL output that feeds clk_core, and the two nets should
be routed as a pair to the middle of the south edge. Any offset between the two pins
adds directly to the skew of the exchange paths, which the block's own figures take
as zero. Inside the block, the clk_cfg tree is delayed to clk_core's mean arrival,
so the exchange flops are judged against clk_core's skew limit of 0.6 ns.

The only crossings from the pixel clocks are the input FIFOs and the reset
synchronizers, so the chip needs no relation between the camera clocks and the core.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps in the block's
constraints.

The chip balances its own tree to the block's insertion delay. The clock report
(``siarnaq_pcs_clocks.rpt``) gives it for every region, and the totals in
functional mode are:

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60, min to max (skew)
     - ff_n40C_1v95, min to max (skew)
   * - clk_core, with the clk_cfg exchange flops
     - 2.620 to 3.158 ns (0.486)
     - 0.969 to 1.166 ns (0.194)
   * - clk_cfg exchange flops alone
     - 2.720 to 3.102 ns
     - 1.026 to 1.163 ns
   * - clk_cfg, every sink
     - 2.684 to 3.102 ns (0.233)
     - 1.011 to 1.163 ns (0.082)
   * - clk_pix_a
     - 1.700 to 1.897 ns (0.108)
     - 0.647 to 0.722 ns (0.040)
   * - clk_pix_b
     - 1.393 to 1.555 ns (0.096)
     - 0.525 to 0.591 ns (0.040)

Insertion runs from the earliest early arrival to the latest late one, with 5%
derates, and the SRAM clock pins are among the sinks. Scan shift gives the same
figures, since the timer passes the clocks through the regional gates in both modes.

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
     - 5 clk_core cycles (66.7 ns)
     - The sequencer, the transform engine, the histogram (which then clears u_hist),
       the blender and the estimate output. A packet being offered ends without its
       remaining words. Both input FIFOs are reset on both sides, so both cameras are
       discarded until their next frame start. The register bank keeps its values,
       and a register transfer in progress completes.
   * - rst_pix_a_n, rst_pix_b_n
     - 5 clk_core cycles (66.7 ns), whatever the state of the pixel clock
     - That camera's input FIFO on both sides. The camera's line in progress is
       dropped and its data is discarded until its next frame start. The histogram
       keeps its period and counts, and the blender treats the camera as missing.
   * - rst_cfg_n
     - 3 clk_cfg cycles (80 ns)
     - The register bank, to its reset values, and STICKY. A register transfer in
       progress is abandoned without a response, and events during the reset are not
       recorded. The core runs on with the reset values of CTRL, HIST_PERIOD,
       HIST_PCT and GAIN, and its counts, SHIFT and STATUS keep their values.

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
check on the release layout, which traced every chain on the layout and shifted 4,096
bits through them on its netlist. No chain inverts its data.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 4
     - scan_in[4:0] to scan_out[4:0]
     - clk_core
     - 1,987 each
   * - 5
     - scan_in[5] to scan_out[5]
     - clk_cfg
     - 145
   * - 6
     - scan_in[6] to scan_out[6]
     - clk_pix_a
     - 212
   * - 7
     - scan_in[7] to scan_out[7]
     - clk_pix_b
     - 212

A bit entered at scan_in[i] leaves at scan_out[i] exactly the chain's length of shift
cycles later. The chain lengths change with every layout, so the test program must be
regenerated whenever the block's layout changes.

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

Fourteen met5 straps of each net pass over the keep-out from west to east, VDD at
y = 772.48 to 1,126.08 um and VSS at y = 758.88 to 1,112.48 um. They are 1.6 um wide
at 27.2 um per net, so VDD and VSS alternate every 13.6 um. The sensor takes its
supply from them by placing its own via4 from a strap down to its own met4 inside the
keep-out. The block has no met4 and no via4 under the straps there, so a tap can go
anywhere along the 377.2 um that each strap spends over the square. The sensor's own
current is not in the block's IR figures, and its wiring must keep the kit's spacing
to the block's shapes around both openings.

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
supply table of the pin map lists the straps.

The IR limit of 3% per rail is shared between the chip's grid up to the strap ends and
the block, since the drops add. We take 1% (16 mV at 1.60 V) for the block and leave 2%
(32 mV) for the chip up to the strap ends. Sign-off measured 5.49 mV (0.343%) on VDD
and 5.42 mV on VSS inside the block at ss_100C_1v60, both at u_ring_b1.u_macro (an
SRAM of ring B), with the supply fed at both strap ends and a total power of
101.18 mW. Both drops are estimates, because each SRAM is taken to draw 8 mW.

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

Each model is a library named after its corner that contains the cell
``siarnaq_pcs``, written in a session with that corner alone, in functional mode.
Load one corner in each chip session as well. With several corners loaded, a timer
can give every corner the slow clock-to-output delays and so hide hold misses.

- The models' setup and hold checks already hold the block's 5% derates (10% on the
  SRAMs) and the clock insertion inside the block.
- The clock-to-output arcs carry no derate. The chip must derate the model's delays
  by 5% early and late, as it derates any cell, and must not derate its checks.
  Without that derate the model's late arrival of clk_core to m_axis_pix_tvalid at
  ss_100C_1v60 is 0.270 ns early, and its early arrival 0.237 ns late.
- The models are written without driving cells on the inputs, so the chip's own
  drivers set the input slews. Outputs are tabled against the total load including
  the block's wire to the pin.
- Every arc that passes through an SRAM rests on the macros' typical view at all three
  corners, with a 10% derate, so every SRAM path figure is an estimate.

The constraints come in one file for each mode and corner. The block's own
constraints count each port budget from the mean clock arrival at the block's
registers, through a helper of the sign-off command that a chip-level timer does not
have. The hand-off files are plain SDC written by the timer from those constraints on
the routed layout, with the parasitics of that corner and propagated clocks. Each port
delay is moved from the register nearest the mean to the block's clock pin by that
register's arrival, late for input delays and early for output delays in setup, and
the other way round in hold. The numbers therefore hold at their own corner and on
their own layout, and the comment at the head of each file names the reference
registers and their arrivals. For example, at ss_100C_1v60 clk_core's reference
register (u_ring_ctl_b.col_sample_k[0]) arrives 2.661 ns early and 2.941 ns late, so
the 6.0 ns output budget becomes an output delay of 3.339 ns at the pin.

Plain delays at the pin cannot carry the timer's credit for the clock path that a
port's register shares with the reference register, so the resolved files are tighter
than the block's own constraints by up to the spread between the reference register's
early and late arrival (0.295 ns for clk_cfg and 0.280 ns for clk_core at
ss_100C_1v60). One path runs the other way. The reset bounds ignore clock arrivals,
and in scan shift the reset pins reach the AXI4-Lite ready outputs through the
synchronizer bypass. On that path the resolved output delay gives the reference
arrival back, so rst_cfg_n to s_axil_arready has 6.214 ns of slack with the plain file
against 3.409 ns with the block's own at ss_100C_1v60. It is the block's worst path in
scan shift, and the chip should keep its own bound on it.

The files also carry the clocks, the case analysis of the mode, the derates, the
loads and driving cells, the transition limits and the timing exceptions. The
exceptions keep the block's reasons. The resets are bounded from the pins, and the
pixel clock crossings are bounded to 10 ns without hold checks, because they pass only
through Gray-coded FIFO pointers and synchronizers.

Each file limits the transition to 1.5 ns across the design and sets
``set_max_transition -clock_path 0.3`` on each of the four clocks. The chip should keep
this limit at the block's clock pins, because the block's clock trees are built to it
(Siarnaq-PCS floorplan and clocking, Clock transition), and a slower edge at a clock
pin passes into the first stage of each tree. On the release layout the own clock-slew
check found the worst pin of any tree at 0.271 ns at ss_100C_1v60. The timing models
give their clock pins only the design-wide limit of about 1.5 ns, so the clock limit
reaches the chip through the SDC files alone.

When the files are timed, OpenSTA warns (1062) that the generated clock clk_cfg has no
path from clk_core to its source pin. This is expected, because the divider is in the
chip, and the warning comes after the files are read, so the read-back does not count
it.

Hand-off views
--------------

``make views`` writes the views into ``build/views/``. They are made from the routed
DEF and GDS that ``make final`` leaves in ``build/flow/final/``, and the flow is run
first if the layout is older than its sources.

.. list-table::
   :header-rows: 1

   * - view
     - file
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
       arrival, and the clk_cfg exchange flops against clk_core

The abstract keeps the shapes within 12 um of the boundary as drawn and closes the
rest of every layer in use, apart from the two openings. The chip can therefore reach
every pin and both ends of the met5 straps in the block's 10 um margin.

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

The target also fails where the clock check misses a target, after the other views and
the clock report have been written.

What was run on the release layout
----------------------------------

``make signoff`` rebuilt the release layout from a clean checkout of f4155ab (run
record signoff_08), and ``make views`` ran on that build. Every read-back passed, each
one refused its damaged copy, and the clock check passed.

.. list-table::
   :header-rows: 1

   * - read-back
     - result on the release layout
     - damaged copy, refused
   * - abstract
     - 229 obstructions were cut from the openings and no drawn shape had to be kept.
       The abstract read back at 3,018 x 1,886 um with the DEF's 203 pins (2 of them
       supply), the keep-out open on the wells, li1 and met1 to met4 with their vias,
       and the corridor (1,622.2 x 16.3 um) open on met3.
     - the closed copy, for both its met3 obstruction in the corridor and its met4
       obstruction in the keep-out
   * - GDS openings
     - nothing is drawn below met5 in the keep-out, nor on met3 in the corridor
     - the keep-out moved west by its width, where 24 layers draw (82,513 shapes on
       met1 alone)
   * - GDS layers
     - 51 layers and datatypes are drawn, all of them named by the kit
     - the copy with one shape on 14/0, which the kit does not name
   * - constraints
     - all six files read with 4 clocks and 386 port slacks each. The worst slack lost
       against the block's own constraints was 0.295 ns at ss_100C_1v60, 0.164 ns at
       tt_025C_1v80 and 0.111 ns at ff_n40C_1v95, the same in both modes and each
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
     - 4.448 / 4.449
   * - s_axil_wdata[0]
     - clk_cfg
     - 26.964 / 26.964
     - -1.871 / -1.872
   * - cam_a_data[0]
     - clk_pix_a
     - 11.297 / 11.297
     - -0.623 / -0.622

The largest difference at any corner is the hold slack at m_axis_pix_tvalid at
ff_n40C_1v95, where the model is the more pessimistic by 14 ps, well inside the 50 ps
tolerance. The hold slacks at s_axil_wdata[0] and cam_a_data[0] are negative in this
comparison only, because it gives each probed input a delay of 0 against its clock
instead of its budget. They say nothing about the block's hold margin. With the real
budgets, sign-off found every hold check met.

The clock check passed with clk_core at 3.158 ns insertion and 0.486 ns skew,
clk_pix_a at 1.897 and 0.108 ns, clk_pix_b at 1.555 and 0.096 ns, and a worst
regional enable slack of 8.560 ns. The clock report holds the 9 regional gates at both
corners in both modes.

Beside ``make views`` we timed two paths in OpenSTA on the views: rst_cfg_n to
s_axil_arready in scan shift with the plain file, and the slow model's clk_core to
m_axis_pix_tvalid without the derate. Both are quoted above.

Not checked
-----------

- Metal fill and density. The flow inserts no fill, and no density rule was run on the
  GDS. The chip's fill must respect both openings.
- The models' minimum and maximum clock tree arcs, which the writer adds, are not
  compared with the clock report. Balance the chip's tree to the clock report.
- The abstract's antenna figures, as written by the router, are not compared with the
  GDS.
- The constraints and models at tt_025C_1v80 are written and read back, but the clock
  report covers the slow and fast corners only.

Status
------

The block is signed off on run record signoff_08, the layout of release 1.1.
``make signoff`` from a clean checkout of f4155ab rebuilt every stage to the GDS, the
sign-off command gave SIGNOFF PASS in both modes at the three corners with its record
check passing, the release run gave SIGNOFF PASS with nothing pending, and every own
check passed.

- Setup slack +1.299 ns (func) and +3.409 ns (shift) at ss_100C_1v60, hold slack
  +0.078 ns at ff_n40C_1v95, with extracted parasitics and 5% OCV.
- clk_core insertion delay 3.158 ns and skew 0.486 ns at the slow corner, clk_cfg's
  exchange flops included, against targets of 3.5 and 0.6 ns.
- Every clock-tree pin within the 0.30 ns transition limit at every corner, the worst
  at 0.271 ns at ss_100C_1v60.
- 93.4% of the clk_core flops and SRAM clock pins are behind regional gates.
- Static IR drop 5.49 mV (0.343%) at ss_100C_1v60 with the supply fed at both ends of
  every met5 strap.
- Standard-cell power with both cameras stopped is 13.0% of the workload's at
  ss_100C_1v60.
- The final netlist is proved equal to the RTL in functional mode.
- The hand-off views of this layout pass every read-back, opening and layer check.

Pin map
-------

.. include:: pin_map.rst
