Pixel side
~~~~~~~~~~

The pixel side carries each camera's strip from its receiver into clk_core, counts both
strips into the histogram and sends the blended strip of every line of camera A on the
pixel stream. It has four units: the input FIFO (pcs_async_fifo) inside each input unit
(pcs_input), the histogram (pcs_histogram) and the blender (pcs_blend). Lines are always
48 pixels. Columns are numbered 0 to 47 and line numbers count from each camera's frame
start, as the input unit gives them.

Input unit
^^^^^^^^^^

The camera's pixel, valid, line start and frame start are registered on the pixel clock
and written into a 16-entry FIFO of 11-bit entries (pixel, line start, frame start and
an abort mark). The FIFO uses Gray-coded 5-bit pointers, each crossing through a
two-flop synchronizer. Its write side runs on clk_pix. The read pointer, the
write-pointer synchronizer and the registered not-empty flag run on the free clk_core
trunk, and everything after the read (line assembly, line buffer, window) runs on the
input region's clock. An entry is read in a cycle in which not-empty, the region's
enable and the unit's own readiness are all high, so a read always meets an edge of the
region clock.

The first entry after the read is checked against the line rules below. An accepted
pixel leaves on pix_valid two cycles after its read, with its column, and line_end
marks column 47. The pixel path never stalls for the histogram or the blender.

- A frame start (with or without line start) begins line 0, column 0. It ends resync.
- A line start begins column 0 of the next line. Line numbers count up by one at each
  line_end and restart at 0 at each frame start.
- A pixel without line start is column n + 1 after column n of the same line. Pixels
  after column 47 are dropped until the next line start.
- A line start that arrives before column 47 of the line in progress abandons that line
  (no line_end is given for it) and starts resync, unless it is also a frame start.
- In resync every entry is dropped until a frame start.

Only columns 8 to 39 of each accepted line are kept for the transform, as raw pixels in
a buffer of three line slots. The slots fill in line order. A row pair (lines 2m and
2m + 1 of one frame) is ready when both of its lines are complete and it is the oldest
pair in the buffer, and pair_release frees both slots (a release without a ready pair is
ignored). At a frame start an unpaired even line of the old frame is dropped, while a
ready pair of the old frame stays until it is released. When a line start is next and
no slot is free, the unit stops reading the FIFO until a release frees one.

A read of column 8 + rd_col gives ``rd_re = (p(2m) - 128) * w[rd_col]`` and
``rd_im = (p(2m + 1) - 128) * w[rd_col]`` two cycles after rd_valid, with w the window
table of the section on windows. The first cycle selects the pixels and the weight, and
the second multiplies.

Input unit ports
^^^^^^^^^^^^^^^^

The core-side ports of pcs_input are those of the input unit section above. It adds:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_pix, rst_pix_n
     - in
     - 1
     - camera pixel clock, and its raw asynchronous reset from the chip port
   * - cam_data, cam_valid, cam_line_start, cam_frame_start
     - in
     - 8, 1, 1, 1
     - camera interface on clk_pix
   * - clk_core, clk_region
     - in
     - 1
     - the free clk_core trunk, and the input region's gated clock
   * - rst_core_n
     - in
     - 1
     - raw asynchronous core reset from the chip port
   * - test_mode
     - in
     - 1
     - bypasses the unit's reset synchronizers
   * - region_enable
     - in
     - 1
     - the input region's enable, as it reaches the clock gate

Resets and overflow at the FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The FIFO has one reset for both sides, the AND of rst_pix_n and rst_core_n. On the
write side it clears the write pointer, the read-pointer synchronizer and the capture
register at once and is released by a two-flop synchronizer on clk_pix. The read side
takes a copy of the write side's reset through a two-flop synchronizer on clk_core, on
both edges, and with it clears the read pointer, the write-pointer synchronizer, the
not-empty flag and the gated part of the unit synchronously, apart from the choice of
the slots that the ring reads (head) and the read registers. Those follow rst_core_n
alone, through a synchronizer of the unit's own on the free clk_core trunk, so that a
camera reset never changes a row pass that has begun. A reset of either domain
therefore does the same to the input unit:

- the write side ignores the camera from the assertion until the third clk_pix edge
  after the release, so the port takes no pixel while the FIFO is in reset,
- the read side drops the line in progress (no line_end for it), empties the line
  buffer (pair_ready falls), sets line_number to 0 and asserts resync,
- data is discarded until the camera's next frame start.

The read side leaves reset two clk_core edges after the write side, so it stays in
reset while the camera's clock is stopped. The unit asserts busy from a camera reset
until one cycle with the region enabled has passed, so the sequencer opens the input
region once and the clear reaches the gated flops, and the region can close again while
a stopped camera holds its reset. A core reset holds busy until its own synchronizer
has released head and the read registers.

A pixel that finds the FIFO full is lost. The write side then drops every pixel until
the FIFO has room and writes an abort mark in place of the lost pixel. When the read
side takes the mark it pulses fifo_overflow, abandons the line in progress and enters
resync. Lines before the lost pixel are therefore delivered whole and the rest of the
frame is discarded. The FIFO never fills at the specified rates (48 pixels at 85 MHz
against 75 MHz leave at most 6 entries, and fewer at 90 MHz), so an overflow means that
the region was held closed or the line buffer was full.

Reset length
^^^^^^^^^^^^

We count rising edges of clk_core while the reset is low. The first may be lost to
metastability in the synchronizer's first stage, the second and third bring the
synchronized reset low, and the read pointer is cleared at the fourth. The write side
must stay in reset until then, or its read-pointer synchronizer can catch the pointer's
jump to zero, which is not a Gray step. Busy rises with the synchronized reset, the
sequencer opens the region one cycle later, and the gated flops are cleared at the fifth
edge, while the synchronizer still holds the reset. The write pointer falls at the
assertion, before the read side sees the reset, but the read side uses it only after
two synchronizer stages and the not-empty register, which is one stage more than the
reset takes, so no entry is read from it.

Every reset at the chip ports (rst_core_n, rst_pix_a_n, rst_pix_b_n) must therefore be
held low for at least 5 clk_core cycles (66.7 ns, or 55.6 ns in the 90 MHz grade), alone
or together, whatever the state of the pixel clocks. The write side needs no pixel clock
edge to enter reset. A camera whose clock is stopped stays in reset, through its own
synchronizer, until the clock runs again.

Offset between the cameras
^^^^^^^^^^^^^^^^^^^^^^^^^^

The offset D is the time from the end of a line of one camera to the end of the line
with the same number of the other camera. It is bounded by the blender's latency. At the
clamped along-track shift of 7 lines, output line y of camera A needs line y + 7 of
camera B (dy = -7) or line y - 7 (dy = +7), and the output pixel in column c is sent at
least one line of each camera after its earliest input pixel. With the line period L
(at least 375 cycles, 200 kHz at 75 MHz), a pixel period of at most one core cycle, a
column offset of up to 15 between the pixels that are mixed, and the input and blend
delay d:

``7 L + D + 47 + 15 + d <= 8 L + 16``

The input unit takes about 8 cycles from the pixel at the pins to pix_valid and the
blender about 14 from line_end to the first output pixel, so d is at most 22 and D may
reach 307 cycles. We specify **D at most 300 clk_core cycles** in either direction. A
camera whose strip takes longer than 48 core cycles reduces the bound by the excess.
At D = 300 the left side is 7 L + 384, so 7 cycles of the latency bound remain.

In the 90 MHz grade a camera at 85 MHz is slower than the core. Its pixel period is
90 / 85 = 1.059 core cycles, and its 48-pixel strip takes 48 x 90 / 85 = 50.8 cycles,
2.8 more than 48. The bound becomes 300 - 2.8 = 297.2 cycles, and we specify **D at
most 297 clk_core cycles** for the grade, rounded down. The grade adds no stage on the
pixel path, so d stays at 22 cycles. The 62 pixel periods of the line and the column
offset take 62 x 90 / 85 = 65.6 cycles, and at D = 297 the left side is
7 L + 297 + 65.6 + 22 = 7 L + 384.6 against 7 L + 391. That leaves 6.4 cycles of the
latency bound, so a later change may add at most 6 stages between the pixel pins and
m_axis_pix, and each one is counted against them. A camera slower than 85 MHz reduces the bound
further by its own excess.

The same bound keeps the histogram's period rule exact (one skipped line per camera,
below) and leaves the estimate's shift deterministic (below).

Histogram
^^^^^^^^^

Each accepted pixel of each camera goes into that camera's queue (32 entries). The
arbiter takes one pixel a cycle, from camera A and camera B in turn when both queues
hold pixels, and counts it by a read-modify-write of its bin in u_hist: read on port 1,
data two cycles later, the incremented word written on port 0 one cycle after that. An
increment writes the whole word, so the other camera's count is written back unchanged.
The last three increments are kept beside the pipeline, and a read whose bin matches one
of them takes the newest such word instead of the macro data. The read is not issued at
all when its bin is the one being written in the same cycle. Aligned cameras fill each
queue to at most 24 pixels in a line. A pixel that finds its queue full is not counted.

A period is programmed as P lines (HIST_PERIOD, 1 to 1,365). Each camera's lines are
numbered within the period from its first line start. A period counts every pixel of
lines 0 to P - 1 of both cameras, and line P of each camera is not counted. Each camera
takes P for its next period from the register at the start of its line P, so a write
that acts between the two cameras' line P gives them different lengths for one period.
The end-of-period scan starts when both cameras have ended line P - 1 and the queues
and the pipeline are empty. A line takes its place in a camera's period only while that
period is the one being counted. A line that starts after the camera's line P and
before the scan has ended is therefore neither counted nor numbered, and the camera's
next period begins with its first line that starts after the scan. Within the line rate
and the offset bound the scan ends before line P + 1 starts (see the timing below), so
exactly one line of each camera is skipped per period. The period is limited to 1,365
lines because 1,366 lines of 48 equal pixels would overflow a 16-bit count.

A period counts whole lines, except a line that a camera abandons (cut short by a line
start or an abort mark, or dropped by a reset of the camera). That line keeps its place
in the period, and its pixels that the input unit delivered before the cut are counted.
A line P - 1 that is abandoned counts as ended when the camera's line P starts. A camera
that discards until its next frame start sends no lines, so the period waits for the
rest of that camera's lines from its next frame start on, while the other camera waits
after its line P. An error or a reset of one camera therefore delays the end of the
period, and both cameras go on counting the same periods.

The histogram takes its register values in the cycle in which the input unit delivers a
pixel to it (pix_valid). Let c be the clk_core cycle in which the clk_pix edge that
takes a pixel at the pins falls. A line's first pixel is delivered in cycle c + 6 to
c + 8 and each later pixel in cycle c + 6 or c + 7, depending on the phase of the pixel
clock and on whether the input region was open, but never earlier than one cycle after
the pixel before it. With a pixel clock faster than clk_core a line's last pixel
therefore comes 47 cycles after its first.

- A camera takes HIST_PERIOD in the cycle in which the first pixel of its line P is
  delivered, and for its first period after reset in the last cycle of the clear.
- A scan takes both HIST_PCT settings at once, in the cycle in which the later camera's
  last pixel of line P - 1 is delivered (or the first pixel of its line P, where it
  abandoned line P - 1). The first threshold step comes 8 or more cycles later.

In both cases the register's value in that cycle counts. A write that acts at the
clk_cfg edge that ends the cycle is not taken, and one that acts at an earlier edge is.

The scan reads bins 0 to 255 on port 1, one a cycle, and writes zero to each bin on
port 0 in the next cycle. With N the number of counted pixels of a camera and p a
percentile setting (HIST_PCT), the threshold is ``T = max(1, (N * p + 255) >> 8)`` and
the percentile is the smallest bin v whose cumulative count ``count[0] + ... + count[v]``
is at least T. The low and high percentiles of camera A (loA, hiA) and camera B (loB,
hiB) come from the same scan. After reset the histogram clears all 256 bins in the same
way, and its first period begins with each camera's first line that starts after the
clear.

The gain has 8 fraction bits and the offset is signed:

- ``gain = min(4095, floor(((hiA - loA) << 8) / (hiB - loB)))`` when ``hiB > loB`` and
  ``hiA >= loA``. When ``hiB > loB`` and ``hiA < loA`` the gain is 0. When
  ``hiB <= loB`` the gain is 256.
- ``offset = clamp(loA - ((loB * gain + 128) >> 8), -512, 511)``.
- ``B' = clamp(((B * gain + 128) >> 8) + offset, 0, 255)``.

A period in which either camera counted no pixel leaves percentiles, gain and offset
unchanged. After reset the gain is 256 and the offset 0.

The scan and the gain take at most 350 cycles from the cycle in which the later camera
ends line P - 1: up to 54 to drain the queues and the pipeline, 8 for the thresholds,
259 for the scan and 27 for the division and the offset. PERCENTILES changes at the end
of the scan. The new gain and offset take effect once both cameras have started their
line P, and the blender takes the applied pair at the first pixel of each line of
camera B for the whole line. Period k's values therefore apply exactly from line 0 of
camera B's period k + 1, while its line P still takes the values of period k - 1 (gain
256 and offset 0 after reset). This holds when camera B's next period starts at least
350 cycles after the later camera ended line P - 1, which the line rate and the offset
bound give (2 L - 300 - 48 = 402 cycles at least, and 2 L - 297 - 50.8 = 402.2 in the
90 MHz grade). With CTRL.gain_auto clear, GAIN's manual values apply from the next line
of camera B. GAIN_APPLIED shows the pair in force.

Blender
^^^^^^^

The blender writes each line of camera A into u_delay_a and each line of camera B, after
gain and offset, into u_delay_b. Each delay has 21 slots of 48 pixels (slot s at
addresses 48 s to 48 s + 47). A line counts as stored when its last pixel is written.
The output is every stored line of camera A, once and in order, as 48 pixels with tlast
on column 47 and tuser on column 0 of line 0 of a frame.

For output line y of a frame, with the applied shift (dx, dy), the overlap runs from
``c0 = max(0, dx)`` to ``c1 = 47 + min(0, dx)``, with ``span = c1 - c0``. In the overlap
the pixel is

``out(c) = (A[y][c] * (256 - w) + B'[y - dy][c - dx] * w + 128) >> 8``, with
``w = ((c - c0) * 256 + span / 2) / span`` (integer division).

Outside the overlap, and on the whole line when B's line is missing or blending is off,
the pixel is ``A[y][c]``. The first pixel of an output line leaves as soon as its A line
is stored and its B line is stored or known to be missing, and the stream is not
stalled. With tready high the pixels of a line leave in 48 consecutive cycles.

The frames of the two cameras are paired when camera B's frame starts. Camera B's frame
goes with camera A's current frame if camera A has started that frame and ended at most
one line of it, and otherwise with camera A's next frame. While camera A is discarding
(after a resync or a reset, or before its first frame start) it has no current frame
here, so camera B's frame goes with camera A's next frame. Camera A leading by up to the
offset bound has ended its line 0, but never its line 1, when camera B's frame starts.
Frames must hold at least 8 lines, because the pairing keeps frame numbers modulo 4.
When two frames of camera B go with one frame of camera A, an output line takes its B
line from the later one if that has started when the line looks up its B line, and
otherwise from the earlier one.
B's line j is missing for output line y when:

- j = y - dy is negative,
- camera B has started a later frame than the partner of y's frame, and its partner
  frame had no line j,
- camera B is discarding, or the partner frame ended (by reset or error) before line j,
- the line was overwritten or not stored (see overflow below),
- camera B is in the partner frame and has not ended line j, camera A is still in the
  frame of line y, that frame has ended, and j is at least the number of lines camera A
  ended in it,
- CTRL.blend_enable is 0 at the start of the output line.

Camera A's frame counts as ended once camera A has resynced in it, and also while no
line of camera A has started for more than 256 cycles beyond the spacing of its last two
line starts, so a later line of the same frame ends the second condition. The first line
of a frame has no spacing, so the end is not sought before the second. After camera A
has started its next frame the rule no longer applies to the old one, and an output line
of the old frame that still waits is released by camera B's next frame start. This
releases the last lines of a frame at dy < 0 within the latency bound, whether or not
another frame follows, and it needs both cameras' frames to hold the same number of
lines. The 256 cycles leave room for a change of the line period between two lines.

While camera B has not yet started the partner frame, or it is in the partner frame and
has not ended line j, the output line waits. Lines of camera B received before a reset
of its FIFO stay usable, and every line after them is missing until the next frame start.

Shift schedule
^^^^^^^^^^^^^^

The blender starts with dx = 0 and dy = 0. Every result without no_estimate is queued
with its trigger line T (est_line), its dx and ``dy_target = clamp(dy, -7, 7)``. It takes
effect from output line T + 5 (T + 9 with LANES = 1) of the frame of its trigger line,
or from the first line of a later frame if that comes first. The trigger's frame is
camera A's current frame when the result arrives, unless camera A has ended fewer than
T + 1 lines of it, in which case it is the previous frame. Here camera A's current
frame is the last frame that it started, also after a reset or resync of camera A in
it, since neither starts a frame. T + 5 is safe because the
result comes at most 1,300 cycles after the later camera's line T ends, and camera A's
line T + 5 ends at least 5 L - 300 = 1,575 cycles after that. With one lane the result
comes up to about 2,600 cycles after line T, and line T + 9 ends at least
9 L - 300 = 3,075 cycles after it.

An output line starts, and takes its shift, once its A line is stored and the previous
output line's last pixel has been read from the delay (the delay is read up to 8 pixels
ahead of the stream). It then waits for its B line.
At the start of each output line, the oldest queued result that has taken effect
replaces the target (dx at once), and then the applied dy moves one line towards the
target if it differs. The line is then blended with the resulting dx and dy, which stay
until the next line. dy therefore changes only between lines and by at most one line per
output line, and no output line is dropped or repeated. Lines of camera B may be used
twice or skipped while dy moves. The queue holds eight results, and a result that finds
it full replaces the newest entry.

Latency, backpressure and overflow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The blender takes 3 cycles to write a pixel of B' after it leaves the input unit, and
the first pixel of an output line leaves about 14 cycles after the line's last input
arrives, so with tready high and the offset bound every output pixel leaves within
8 lines plus 16 cycles of the earliest input pixel it uses (see the derivation above).

m_axis_pix_tvalid stays high with tdata stable until tready. Backpressure holds the
output lines in the delays. A slot of camera A is free once its output line has been
read. A line of camera A that starts while all 21 slots are taken is not stored, and
neither is the rest of camera A's frame, so output resumes at the next frame. A line of
camera B is written into the slot of the B line 21 lines before it. If that slot holds
the B line of an output line that has looked it up and whose last pixel has not yet been
read from the delay, the new line is not stored, and it still counts as the newest B
line. Either case pulses pix_overflow, which sets STICKY.pix_overflow. A B line that is
21 or more lines older than the newest B line is missing.

The core reset clears the histogram, which then clears u_hist, and the blender, whose
slots all become free with dx = 0, dy = 0, gain 256 and offset 0. A reset of one camera's
FIFO alone leaves both running. The histogram keeps its period and counts, and the
blender drops that camera's line in progress and treats the camera as discarding until
its next frame start.

Histogram and blender ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both units run on their region clocks with the synchronized core reset_n. Pixel inputs
come from the input units' outputs of the same name (prefix a\_ for camera A, b\_ for
camera B). The u_hist, u_delay_a and u_delay_b ports connect to the wrappers of the same
port names (hist_p0_en to p0_en and so on).

.. list-table::
   :header-rows: 1

   * - pcs_histogram port
     - dir
     - width
     - meaning
   * - clk, reset_n
     - in
     - 1
     - histogram region clock, core reset
   * - a_pix_valid, a_pix_data, a_pix_line_start
     - in
     - 1, 8, 1
     - camera A pixels
   * - b_pix_valid, b_pix_data, b_pix_line_start
     - in
     - 1, 8, 1
     - camera B pixels
   * - a_line_end, b_line_end
     - in
     - 1
     - line ends
   * - period
     - in
     - 11
     - HIST_PERIOD
   * - pct_low, pct_high
     - in
     - 8
     - HIST_PCT fields
   * - gain_auto, manual_gain, manual_offset
     - in
     - 1, 12, 10
     - CTRL.gain_auto and GAIN fields
   * - gain, offset
     - out
     - 12, 10
     - applied values, to the blender and GAIN_APPLIED
   * - percentiles
     - out
     - 32
     - PERCENTILES
   * - busy
     - out
     - 1
     - the queue, the pipeline, a scan or a clear is active
   * - hist_p0_en, hist_p0_we, hist_p0_mask, hist_p0_addr, hist_p0_wdata
     - out
     - 1, 1, 4, 8, 32
     - u_hist port 0
   * - hist_p1_en, hist_p1_addr, hist_p1_rdata
     - out, out, in
     - 1, 8, 32
     - u_hist port 1

.. list-table::
   :header-rows: 1

   * - pcs_blend port
     - dir
     - width
     - meaning
   * - clk, clk_free, reset_n
     - in
     - 1
     - blend region clock, free clk_core trunk, core reset
   * - a_pix_valid, a_pix_data, a_pix_frame_start, a_line_end, a_resync
     - in
     - 1, 8, 1, 1, 1
     - camera A
   * - b_pix_valid, b_pix_data, b_pix_frame_start, b_line_end, b_resync
     - in
     - 1, 8, 1, 1, 1
     - camera B
   * - a_pix_line_start, b_pix_line_start
     - in
     - 1
     - line starts
   * - result_valid, result_dx, result_dy, result_no_estimate
     - in
     - 1, 5, 5, 1
     - pcs_peak result
   * - est_line
     - in
     - 16
     - trigger line T of the result, from the sequencer
   * - blend_enable
     - in
     - 1
     - CTRL.blend_enable
   * - gain, offset
     - in
     - 12, 10
     - from the histogram
   * - m_axis_pix_tdata, _tvalid, _tready, _tlast, _tuser
     - out, out, in, out, out
     - 8, 1, 1, 1, 1
     - pixel stream
   * - pix_overflow
     - out
     - 1
     - one-cycle pulse to STICKY.pix_overflow
   * - busy
     - out
     - 1
     - a line is stored, being written or sent, or a result is held
   * - delay_a_p0_en, delay_a_p0_we, delay_a_p0_mask, delay_a_p0_addr, delay_a_p0_wdata
     - out
     - 1, 1, 1, 10, 8
     - u_delay_a port 0 (writes)
   * - delay_a_p1_en, delay_a_p1_addr, delay_a_p1_rdata
     - out, out, in
     - 1, 10, 8
     - u_delay_a port 1 (reads)
   * - delay_b_p0_en ... delay_b_p1_rdata
     -
     -
     - u_delay_b, the same

pcs_blend takes the top's LANES parameter for its shift delay. The result is captured
on the free trunk at the rising edge of result_valid, because it can come while the
blend region is closed, and a closed peak region holds the pulse high. The holding
register keeps busy high until the blender has taken it.
