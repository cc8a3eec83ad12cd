Siarnaq-PCS interface specification
===================================

This document gives what is seen at the ports and registers of siarnaq_pcs. The
internal formats and the schedule are in the Siarnaq-PCS specification.

It describes release 1.2. The ports are those of release 1.1. Release 1.2 adds the
PEAK_MIN register at 0x030, moves the start of the unmapped range to 0x034, and makes
the no_estimate threshold programmable. Every other rule below is release 1.1's and
still holds. With PEAK_MIN at its reset value of 0 the no_estimate flag follows release
1.1's rule exactly. The register map is not compatible, since 0x030 now answers OKAY.

The two-lane grade (siarnaq_pcs_lanes2, release 1.3) and the 90 MHz grade
(siarnaq_pcs_lanes2_90mhz, release 1.5) have the same ports and registers. The 90 MHz
grade runs clk_core at 90 MHz. Every rule below that is stated in clock cycles holds
for it with the same number of cycles, and where a rule is given in time, its value
for each grade is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - clk_cfg
     - in
     - 1
     -
     - register clock, clk_core divided by two, edge-aligned
   * - clk_pix_a, clk_pix_b
     - in
     - 1
     -
     - camera pixel clocks
   * - rst_core_n, rst_cfg_n, rst_pix_a_n, rst_pix_b_n
     - in
     - 1
     - asynchronous
     - active-low resets, one per clock domain
   * - cam_a_data
     - in
     - 8
     - clk_pix_a
     - camera A pixel
   * - cam_a_valid
     - in
     - 1
     - clk_pix_a
     - pixel present
   * - cam_a_line_start
     - in
     - 1
     - clk_pix_a
     - with the first pixel of a line
   * - cam_a_frame_start
     - in
     - 1
     - clk_pix_a
     - with the first pixel of a frame (line_start is also high)
   * - cam_b_data, cam_b_valid, cam_b_line_start, cam_b_frame_start
     - in
     - 8, 1, 1, 1
     - clk_pix_b
     - camera B, the same
   * - m_axis_pix_tdata
     - out
     - 8
     - clk_core
     - blended pixel
   * - m_axis_pix_tvalid, m_axis_pix_tready
     - out, in
     - 1
     - clk_core
     - AXI4-Stream handshake
   * - m_axis_pix_tlast
     - out
     - 1
     - clk_core
     - last pixel of a line (column 47)
   * - m_axis_pix_tuser
     - out
     - 1
     - clk_core
     - first pixel of a frame
   * - m_axis_est_tdata
     - out
     - 32
     - clk_core
     - estimate packet word
   * - m_axis_est_tvalid, m_axis_est_tready, m_axis_est_tlast
     - out, in, out
     - 1
     - clk_core
     - AXI4-Stream handshake, tlast on the last word of a packet
   * - s_axil_awaddr, s_axil_awvalid, s_axil_awready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite write address
   * - s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - AXI4-Lite write data
   * - s_axil_bresp, s_axil_bvalid, s_axil_bready
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - AXI4-Lite write response
   * - s_axil_araddr, s_axil_arvalid, s_axil_arready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite read address
   * - s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - AXI4-Lite read data
   * - scan_en, test_mode
     - in
     - 1
     - static in each mode
     - 0 in functional mode, both 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 8
     - each chain's clock
     - scan chains 0 to 7; chains 0 to 4 on clk_core, 5 on clk_cfg, 6 on clk_pix_a, 7 on clk_pix_b

The clock periods depend on the grade.

.. list-table::
   :header-rows: 1

   * - clock
     - one-lane and two-lane grades
     - 90 MHz grade
   * - clk_core
     - 13.333 ns (75 MHz)
     - 11.111 ns (90 MHz)
   * - clk_cfg
     - 26.666 ns (37.5 MHz)
     - 22.222 ns (45 MHz)
   * - clk_pix_a, clk_pix_b
     - 11.764 ns (85 MHz) or slower
     - 11.764 ns (85 MHz) or slower
   * - every clock in scan shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

Registers
---------

The register bank sits on clk_cfg. Addresses are byte addresses of 32-bit registers.
Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - by grade, below
     - [3:0] FFT lanes, [7:4] revision, [31:8] block code
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0007
     - [0] est_enable: estimates run; [1] blend_enable: 0 sends camera A alone; [2] gain_auto: the histogram's gain and offset are applied, else the GAIN register's
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0030
     - [0] window_full: both cameras' current frames hold at least 32 complete lines; [1] cam_a_active, [2] cam_b_active: the camera's input region is clocked, which it is while its FIFO holds data, the unit is busy or a row pass reads its pair, and from a core reset until 4 cycles after it; [3] est_pending, [4] resync_a, [5] resync_b, [6] core_idle: the sequencer's clock is stopped, which it is once every region has been closed, no estimate is pending and both FIFOs have been empty for 255 cycles. resync_a and resync_b are set from reset until the camera's first frame start.
   * - 0x00C
     - STICKY
     - W1C
     - 0
     - [0] pix_overflow, [1] est_dropped, [2] fifo_a_overflow, [3] fifo_b_overflow
   * - 0x010
     - HIST_PERIOD
     - RW
     - 1024
     - [10:0] period in lines, 1 to 1365; a write of 0 stores 1 and a write above 1365 stores 1365
   * - 0x014
     - HIST_PCT
     - RW
     - 0x0000_F30D
     - [7:0] low percentile, [15:8] high percentile, each in 1/256 of the count
   * - 0x018
     - GAIN
     - RW
     - 0x0000_0100
     - [11:0] manual gain (unsigned, 8 fraction bits), [25:16] manual offset (signed)
   * - 0x01C
     - GAIN_APPLIED
     - RO
     - 0x0000_0100
     - the pair that the next line of camera B takes, same layout as GAIN: GAIN's fields at once while CTRL.gain_auto is clear, else the last period's pair from the cycle in which it takes effect
   * - 0x020
     - PERCENTILES
     - RO
     - 0
     - [7:0] low A, [15:8] high A, [23:16] low B, [31:24] high B of the last period
   * - 0x024
     - SHIFT
     - RO
     - 0
     - [7:0] dx, [15:8] dy (measured), [23:16] dy applied, [24] clamped, [25] no_estimate (last estimate)
   * - 0x028
     - EST_COUNT
     - RO
     - 0
     - [15:0] estimates made, [31:16] estimate packets dropped
   * - 0x02C
     - LINE_COUNT
     - RO
     - 0
     - [15:0] number of camera A's latest line in its frame (0 for line 0), held through a resync and cleared by a reset of the camera's FIFO; [31:16] the same for camera B
   * - 0x030
     - PEAK_MIN
     - RW
     - 0
     - [14:0] min_peak (unsigned). An estimate is flagged no_estimate when its peak value (signed) is at most min_peak. Release 1.2.

ID is a constant of the grade, which tells software how many FFT lanes the block
holds.

.. list-table::
   :header-rows: 1

   * - bits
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

.. list-table::
   :header-rows: 1

   * - grade
     - top module
     - ID
   * - one-lane
     - siarnaq_pcs
     - 0x5043_5301
   * - two-lane
     - siarnaq_pcs_lanes2
     - 0x5043_5302 from release 1.4 (the ID ECO), 0x5043_5301 in release 1.3
   * - 90 MHz
     - siarnaq_pcs_lanes2_90mhz
     - 0x5043_5312

Software tells the two-lane grades apart by the revision, which is 1 in the 90 MHz
grade. In release 1.3 the two-lane grade read the one-lane value.

An address from 0x034 up, or one whose bits 1:0 are not zero, is answered with SLVERR
on both channels. Such a write changes nothing and such a read returns zero. In release
1.1 this range started at 0x030. A byte whose wstrb bit is low keeps its bits. For
PEAK_MIN, wstrb[0] writes bits 7:0 and wstrb[1] bits 14:8, and bit 15 is ignored, so a
write of 0xFFFF_FFFF stores 32,767 and every later estimate is flagged.

On no_estimate nothing else changes from release 1.1. The blender keeps its shift, flag
[8] of the packet and SHIFT[25] are set, and EST_COUNT counts the estimate. min_peak is
taken in the estimate's result cycle. The clk_core edge at the end of that cycle is
called below the edge where the estimate is taken. SHIFT takes the estimate's values at
that edge, and m_axis_est_tvalid rises there with word 0 when the packet is sent
(Siarnaq-PCS specification, minimum peak value).

Estimate packet
---------------

Each estimate sends seven words on the estimate stream, tlast on the last.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:16
     - bits 15:0
   * - 0
     - estimate sequence number
     - [15:8] flags: [8] no_estimate, [9] dy clamped; [7:0] zero
   * - 1
     - [31:24] dx, [23:16] dy (measured, signed)
     - [15:8] dy applied (signed), [7:0] zero
   * - 2
     - neighbourhood value 0 (row - 1, column - 1)
     - value 1 (row - 1, column)
   * - 3
     - value 2 (row - 1, column + 1)
     - value 3 (row, column - 1)
   * - 4
     - value 4 (the peak)
     - value 5 (row, column + 1)
   * - 5
     - value 6 (row + 1, column - 1)
     - value 7 (row + 1, column)
   * - 6
     - value 8 (row + 1, column + 1)
     - zero

Rows and columns wrap modulo 32. The first word is offered in the cycle after the
estimate is ready, and tdata, tvalid and tlast hold while tready is low. An estimate
that is ready while a packet is still being offered, including the cycle in which its
last word is taken, is not sent. EST_COUNT counts it in both halves, STICKY.est_dropped
is set and SHIFT shows it, and its sequence number is used up, so the next packet shows
the gap. STICKY.est_dropped is set by an event in the clk_core cycle after the result
cycle. Its shift still goes to the blender (Siarnaq-PCS specification, estimate
output).

Cameras
-------

Each camera sends 48 pixels a line, with line_start on the first pixel and frame_start
also high on the first pixel of a frame. A line start before column 47 of the line in
progress abandons that line, and the camera's data is then discarded until its next
frame start, unless the line start is itself a frame start. Pixels after column 47 are
dropped until the next line start. The rules below assume lines of at least 375
clk_core cycles, which is a line rate of 200 kHz or slower at 75 MHz and 240 kHz or
slower in the 90 MHz grade. A frame must hold at least 8 lines, and
the two cameras' frames must hold the same number of lines. Camera A's frame counts as
ended while no line of camera A has started for more than 256 cycles beyond the spacing
of its last two line starts. An output line that waits in that time for a camera B line
beyond camera A's last line is sent with camera A alone, so a longer pause of camera A
inside a frame can send up to 7 lines unblended (Siarnaq-PCS specification, blender).

The offset between the cameras is the time from the end of a line of one camera to the
end of the line with the same number of the other camera. It must be at most 300
clk_core cycles in either direction, less the excess of any strip that takes longer
than 48 clk_core cycles. In the 90 MHz grade a strip at 85 MHz takes 50.8 cycles, so
the offset must be at most 297 cycles. The latency bound, the histogram's period rule
and the shift schedule rest on it (Siarnaq-PCS specification, offset between the
cameras).

Events that meet
----------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
     - rule in the Siarnaq-PCS specification
   * - pixel stream backpressure
     - tvalid stays high with tdata, tlast and tuser stable until tready. Lines wait in
       the line delays, 21 a camera. A camera A line that starts while all 21 slots are
       taken is not stored, nor is the rest of that frame, and output resumes at the
       next frame. A camera B line goes into the oldest slot, and is not stored when
       that slot holds the B line of the output line being sent. Either loss sets
       STICKY.pix_overflow. With tready high a line leaves in 48 consecutive cycles.
     - latency, backpressure and overflow
   * - both cameras end a line in the same cycle
     - That cycle is the trigger when the line counts meet a trigger value.
     - triggers and windows
   * - camera B's frame start against camera A's lines
     - Camera B's frame goes with camera A's current frame if camera A has started it
       and ended at most one line of it, and otherwise with camera A's next frame.
     - blender
   * - trigger line ends while an estimate runs
     - The trigger is lost, and no later trigger stands in for it. This never happens
       at a line period of 375 cycles.
     - triggers and windows
   * - CTRL.est_enable, a frame start or a resync after a trigger
     - est_enable and the cameras' discard state are taken in the trigger's cycle. A
       frame start or a resync of a camera whose last window pair still waits for its
       row pass (at most about 40 cycles after the trigger) abandons the estimate, and
       no result is given. After that the estimate always runs to its result on the
       lines of its window.
     - triggers and windows
   * - a new shift while the blender sends lines
     - The shift of trigger line T takes effect from output line T + 5 (T + 9 with
       LANES = 1), and a result flagged no_estimate is ignored. At each line start dx
       changes at once and the applied dy moves by at most one line, so no output line
       is dropped or repeated.
     - shift schedule
   * - HIST_PERIOD written during a period
     - Each camera takes the period from the register at the start of its line P, so a
       write between the two cameras' line P gives them different lengths for one
       period.
     - histogram
   * - HIST_PCT written as a period ends
     - A scan takes both settings at once, when the later camera's last pixel of line
       P - 1 reaches the histogram. A later write acts from the next period's scan.
     - histogram
   * - a camera error or reset during a histogram period
     - The abandoned line keeps its place in the period with the pixels that reached the
       histogram. The period waits for that camera's remaining lines from its next
       frame start, and the other camera's lines after its line P are neither counted
       nor numbered until the scan ends.
     - histogram
   * - pixels arriving as a histogram period ends
     - A period counts every pixel of lines 0 to P - 1 of each camera, numbered from
       the camera's first line start in the period. Line P of each camera is not
       counted, and the next period begins with the first line that starts after the
       scan, which within the line rate is line P + 1. The scan and the gain take
       at most 350 cycles from the end of the later camera's line P - 1. Period k's
       gain and offset apply exactly from line 0 of camera B's period k + 1, and its
       line P still takes those of period k - 1.
     - histogram
   * - GAIN or CTRL.gain_auto written while camera B's lines arrive
     - The applied gain and offset are taken at the first pixel of each line of camera
       B and hold for that whole line. With CTRL.gain_auto clear, GAIN's values apply
       from the next line of camera B.
     - histogram
   * - CTRL.blend_enable written while lines are sent
     - It is taken at the start of each output line.
     - blender
   * - rst_pix_a_n or rst_pix_b_n during a line
     - The camera port takes no pixel from the assertion until the third pixel clock
       edge after release. The pixel at the third clk_pix rising edge after release is
       taken, or the one at the fourth when the release falls within the first edge's
       setup and hold window. The line in progress is dropped, and the camera's data is
       discarded until its next frame start.
     - resets and overflow at the FIFO
   * - rst_core_n while a packet is offered
     - The packet ends without its remaining words.
     - estimate output
   * - a write and a read of one register at the same clk_cfg edge
     - The read returns the value from before the write. A read whose address is taken
       after the write's bvalid has risen returns the new value.
     - register bank
   * - a STICKY event and a clearing write at the same clk_cfg edge
     - The bit stays set.
     - register bank
   * - rst_cfg_n during a register transfer
     - The transfer ends without a response and the bank returns to its reset values,
       while the core runs on.
     - register bank
   * - a PEAK_MIN write and an estimate (release 1.2)
     - The write acts at the clk_cfg edge where its bvalid rises. An estimate taken after
       that edge is judged with the new value, including one whose result cycle begins
       at it. An estimate taken at that edge or earlier is judged with the old value.
       clk_cfg edges fall on clk_core edges, so no estimate sees part of a write, and
       its packet flag [8], SHIFT[25] and the blender agree.
     - minimum peak value
   * - PEAK_MIN changed by two single-byte writes while estimates run (release 1.2)
     - Each write acts on its own byte. An estimate taken between the two edges where
       they act is judged with the new byte and the old one together.
     - minimum peak value
   * - a read and a write of PEAK_MIN at the same clk_cfg edge (release 1.2)
     - As for every register. A read whose data are sampled at the edge where the write
       acts returns the old value, and a read whose AR is taken at or after the edge
       where bvalid rises returns the new value.
     - register bank
   * - rst_cfg_n alone while estimates run (release 1.2)
     - PEAK_MIN returns to 0 at the edge where the bank's clear acts, whatever write to
       it was in progress. The core runs on, and every estimate taken after that edge
       is judged at min_peak = 0, release 1.1's rule, until PEAK_MIN is written again.
     - minimum peak value
   * - a PEAK_MIN access in the first clk_cfg cycle after rst_cfg_n ends (release 1.2)
     - awready, wready and arready are high in that cycle. A read whose AR is taken at
       the end of that cycle returns 0 with OKAY. A write whose AW and W are taken there
       acts at the next edge, where bvalid rises, and applies to estimates taken after
       that edge.
     - register bank
   * - rst_core_n alone (release 1.2)
     - PEAK_MIN keeps its value, and a transfer to it completes normally. The estimate
       in progress gives no result, and the first estimate after the core reset is
       judged with the kept value.
     - minimum peak value

rst_core_n, rst_pix_a_n and rst_pix_b_n must each be held low for at least 5 clk_core
cycles (66.7 ns, or 55.6 ns in the 90 MHz grade), alone or together, whatever the state
of the pixel clocks (Siarnaq-PCS specification, reset length). rst_cfg_n must be held
low for at least 3 clk_cfg cycles (80 ns, or 66.7 ns in the 90 MHz grade) (Siarnaq-PCS
specification, register bank).
