Reference model
~~~~~~~~~~~~~~~

The reference model is a bit-exact Python description of the whole data path, from the
cameras' lines to the estimate packets, the blended pixel lines and the histogram
results. It composes the unit functions of the FFT lane, the cross-power unit and the
pixel side, adds its own code for the windows, the packing, the ring unpack and the
u_xpose word formats, and writes the top-level testbench's cases. It needs Python 3 and
numpy only.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - model/pcs_window.py
     - window table, cross-track window, line-pair packing, unpack, along-track window,
       R and G words with the column 16 fold, I2 input, ring surface words
   * - model/pcs_model.py
     - the estimate path, floating-point references, and the system model (triggers,
       windows, frame pairing, shift schedule, histogram periods, resets)
   * - model/pcs_fft.py, model/pcs_cross_power.py, model/pcs_pixel.py
     - the unit functions, used unchanged
   * - model/pcs_scene.py
     - synthetic webs and the two cameras' views of them
   * - model/gen_cases.py
     - the cases in tests/cases and the checks on them
   * - model/check_model.py
     - the claims below

Estimate path
^^^^^^^^^^^^^

The model runs every step in the order and format that the RTL uses, so each
intermediate value can be compared with a unit's output.

- Each camera's row pairs are windowed across the track and packed as
  ``x(2m) + j x(2m + 1)``, and one forward lane frame gives ``Z_m``.
- For each column k in the order 0, 16, 1 to 15, the 32 window rows are unpacked from
  ``Z_m[k]`` and ``Z_m[32 - k]``, weighted by the along-track window and transformed.
- The cross-power unit forms ``R[k, l]`` for both cameras' spectra, bin by bin.
- R is written as u_xpose words, column 16 folded into word 0. I1 reads the words back,
  runs the 16 inverse column frames and rounds G to 8 bits.
- G is written as ``{G[k, n], G[k, n + 16]}`` words. I2 forms H for rows n and n + 16 from
  the words of k and 32 - k, saturating each part to 8 bits, and its output gives
  ``r[n, x]`` and ``r[n + 16, x]``.
- The surface is written in the ring surface format. The peak search is the cross-power
  unit's function, and the nine neighbourhood values are read back through the ring
  format with wrap-around.

The packet words come from the estimate output function with the sequence number of
the system model.

System model
^^^^^^^^^^^^

The system model is event driven on clk_core cycles. Cycle 0 is the testbench's cycle
0, and each line's events are placed from its start cycle in the case.

.. list-table::
   :header-rows: 1

   * - event
     - cycle in the model
   * - first pixel of a line leaves the input unit
     - line start + 8
   * - line_end
     - line start + 8 + ceil(47 pixel periods / 13.333 ns)
   * - result reaches the blender
     - trigger + 2,600 (LANES = 1) or + 1,250 (LANES = 2)
   * - histogram scan ends
     - later camera's line P - 1 end + 350
   * - camera A's frame ends for want of lines
     - last line start + spacing of the last two line starts + 257
   * - histogram clear after a core reset ends
     - reset + 300
   * - register write takes effect
     - write cycle + 16

These figures are estimates of the RTL's delays. The expected files do not depend on
them, because wherever an outcome would change if an event moved by less than 24
cycles, the model stops with an error or gives every outcome that can occur. The model
keeps the 75 MHz period in every grade. In the 90 MHz grade 47 pixel periods at 85 MHz
take ceil(47 x 11.764 / 11.111) = 50 cycles in place of 42, so line_end comes 8 cycles
later than the model places it, which the 24 cycles cover. The following races are
checked:

- a line start against the end of the histogram clear, and a HIST_PERIOD write that
  acts between the end of the clear and a camera's first line,
- a line after a camera's line P that starts 276 to 373 cycles after the later camera
  ended line P - 1, where the scan (300 to 350 cycles) may or may not have ended, and
  camera B's line 0 of a period that starts before camera A's line P,
- a HIST_PERIOD write against a camera's line P, and two HIST_PCT writes against one
  scan's take,
- a blended line of camera B that starts as a period's values take effect, or whose
  values a HIST_PCT write leaves open,
- the scan of a period in which a camera reset drops a counted line or meets the end of
  one,
- camera A's frame end against camera A's next line start, or against the end of the
  B line that a released output line would have used, up to 400 cycles later,
- camera B's frame start against camera A's line end that decides the frame pairing or
  a missing line,
- a result's arrival against the start of the output line from which it takes effect,
  unless the result leaves the shift that the queued results give,
- a line start against the end of a reset window, and a line end against a core reset
  or a camera reset with rst_cfg_n,
- a frame start, a resync, a core reset or a camera reset with rst_cfg_n within 64
  cycles of a trigger, which can abandon the estimate,
- a packet that a camera reset can abandon and whose result changes the shift,
- a B line that is about to leave its line delay.

The estimate triggers, the windows, the shift schedule, the frame pairing and the
histogram periods follow the rules of the transform engine schedule and pixel side
sections. Each camera numbers its lines within its own period only while that period is
the one counted. A line that starts after the camera's line P and before the scan has
ended is neither counted nor numbered, and the camera's next period begins with its
first line after the scan. A cut line keeps its place in the period and counts the
pixels sent before the cut, and a line that a reset drops leaves the period's count
unknown. Each camera takes HIST_PERIOD at the start of its line P, and for its first
period at the end of the clear. A scan takes HIST_PCT when the later camera ends line
P - 1, or starts line P where it cut line P - 1. A line of camera B takes, at its
start, the values that the periods before its own have left, so period k's values apply
from line 0 of period k + 1 and line P keeps those of period k - 1. A histogram
result's read cycle follows the later of the scan end and both cameras' line P starts,
when GAIN_APPLIED takes the values. A waiting output line is released as camera A
alone at camera A's frame end, under the conditions of the blender section.

A reset marks the packets and output lines that it can remove or change, as the cases'
format describes, and the model then continues with the state that the reset leaves.
A reset of the cameras alone that can meet a line end is moved to the cycle after the
last such end, so that the line and a trigger at it are kept. It can meet a line end of
its own camera from its earliest cycle to 11 cycles after its window, and one of the
other camera to 35 cycles after it. The packet of a trigger from 64 cycles before the
reset's earliest cycle on is then marked as one that may be missing, and it is exact if
it is sent. A HIST_PCT write that acts within 24 cycles of a scan's take leaves the
period open, and the case gives its result for both settings. The pixel stream stalls
of a case are not modelled.

Claims
^^^^^^

We compare each estimate with two floating-point references on the same 32 x 32
windows. The unpacked inverse takes the model's own R, extends it to k = 17 to 31 by
conjugate symmetry and inverts it in double precision, so any difference comes from
the 8+8 word formats, the fold and the lane's rounding. The phase correlation starts
from the pixels and applies the same windows and the same zero rule in double
precision, so it also covers the fixed-point row and column passes and the cross-power
unit. Both are scaled so that a perfect match gives 16,128 (``63 * 256``).

The windows are those of every estimate of the cases, each counted once where lane
counts or cases share it, and 400 random windows (shifts of
-16 to 15, four blur widths, contrast 8 to 60, noise of 0.5 to 4 grey levels, with and
without structure, and patched webs for shifts beyond 8). From ``make model-check``:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - windows (from the cases)
     - 525 (125)
   * - integer peak equal to the unpacked inverse's
     - 515, all 125 of the cases but one
   * - largest runner-up margin where it differs
     - 34.8 LSB
   * - integer peak equal to the phase correlation's
     - 514
   * - largest runner-up margin where it differs
     - 62.6 LSB
   * - largest surface error against the unpacked inverse
     - 80.3 LSB
   * - largest neighbourhood error against the phase correlation
     - 194.9 LSB
   * - I2 input parts that saturate
     - 0
   * - largest part of a folded R word
     - 126
   * - zero R bins on the stripes case
     - 82 to 83%, every estimate at the true shift (3, 2)

The one case window that differs is the histogram case's estimate at trigger line 39,
whose window holds only four textured lines and whose peak is 135. Its float surface has two values
within 0.5 LSB, so no rounding can be said to keep its peak.

We state these bounds, and make model-check fails beyond them:

- The packed inverse passes stay within 128 LSB of the unpacked inverse of the same R
  at every point of the surface. The integer peak is therefore exact whenever the
  unpacked inverse's peak leads its runner-up by more than 256 LSB.
- Where the integer peak equals the phase correlation's, each of the nine neighbourhood
  values lies within 256 LSB (1.6% of a perfect match) of the floating-point value.
  Where the two peaks differ, the phase correlation's runner-up is within 512 LSB.

The check must catch a broken packing, so make model-check also runs it with the I2
input's bin order reversed and with the sign of R[16] flipped in the fold, and fails
unless both runs fail.

Cases
^^^^^

``make cases-update`` writes the cases and ``make cases`` writes them again into the
build directory and fails if they differ from the committed files. The generator also
fails if a case does not measure its intended shifts, or if an output line is dropped,
repeated or moves dy by more than one line. Every case is written for LANES = 1 under its
own name and for LANES = 2 with the suffix ``_lanes2``, from the same stimulus. The
figures below are those that ``make cases-update`` prints.

.. list-table::
   :header-rows: 1

   * - case
     - lines
     - packets (LANES = 1, 2)
     - output lines
     - shifts measured (dx, dy)
   * - workload
     - 72
     - 6, 11
     - 72
     - (3, -2), (2, 1)
   * - idle
     - 48
     - 3, 5
     - 48
     - (-2, 3)
   * - dy_limits
     - 88
     - 8, 15
     - 88
     - (1, -8), (1, 8), (1, 11), (1, -12), and (-2, -3) with two lanes
   * - offset_a_leads, offset_b_leads
     - 60
     - 4, 8
     - 60
     - (-3, 4), (4, -5)
   * - dx_edges
     - 88
     - 8, 15
     - 88
     - (-16, 1), (-1, 1), (1, 1), (15, 1)
   * - peak_edges
     - 108
     - 4, 5
     - 108
     - (-1, -16), (0, 15), (0, -1), (-1, 0)
   * - stripes
     - 48
     - 3, 5
     - 48
     - (3, 2)
   * - shift_change
     - 88
     - 8, 15
     - 88
     - (2, 0), (2, 5), (2, -3), (2, 6)
   * - fold
     - 48
     - 3, 5
     - 48
     - (4, 3) from a shift of 4.5 columns
   * - histogram
     - 80
     - 7, 13
     - 80
     - no estimate, (-9, 0), (0, 0), (1, -2)
   * - hist_limit
     - 1,368
     - 0, 0
     - 1,368
     -
   * - hist_cut
     - 17
     - 0, 0
     - 13
     -
   * - hist_camera_reset
     - 16
     - 0, 0
     - 16
     -
   * - hist_period_write
     - 24
     - 0, 0
     - 24
     -
   * - hist_pct_write
     - 30
     - 0, 0
     - 30
     -
   * - resets
     - 152
     - 4, 8
     - 150
     - (-2, 2), (-1, 1), (0, 0), (1, -1)
   * - pass_reset_later
     - 352
     - 11, 11
     - 352
     - (0, 0)
   * - pass_reset_earlier
     - 224
     - 7, 7
     - 224
     - (0, 0)
   * - shift_after_reset
     - 48
     - 1, 1
     - 43
     - (3, -3)
   * - resets_together
     - 114
     - 3, 6
     - 110
     - (-2, 2), (-1, 1), (0, 0)

The cases are the same in every grade. The offset cases place camera B 300 cycles
behind or ahead of camera A, which in the 90 MHz grade is 3 cycles beyond its bound.
Their shifts use at most 5 lines of the latency bound's 8, the histogram's period
rule has 399 cycles where it needs 350, and the shift schedule 1,575 where it needs
1,300, so every outcome is still the one that the model gives.

Shifts of 15 and 16 lines or columns overlap too little of the two windows for a web
with uniform texture. Those cases use a web whose texture is strong only around the
point between the two windows' centres, and peak_edges gives each of its rows 15 and 16
a frame of its own. The estimate windows of dx_edges start at multiples of 8 lines, so
that both lane counts measure each shift. Output lines are fewer than camera A's lines
where a reset or a cut line makes camera A lose lines until its next frame start. Every
packet of pass_reset_later and pass_reset_earlier may be missing. The cases hist_cut,
hist_camera_reset, hist_period_write and hist_pct_write give 7, 7, 5 and 15 histogram
periods, and six periods of hist_pct_write have both outcomes. Lines at the end of a
run whose negative dy needs camera B lines beyond it go out with camera A alone after
camera A's frame end.

Notes on the specification
^^^^^^^^^^^^^^^^^^^^^^^^^^

Writing the system model showed the following.

- Camera B's frame was paired with camera A's current frame only while A had ended no
  line of it. With camera A leading by more than about 50 cycles, every output line of
  the frame then used camera A alone. The rule now allows one ended line.
- With one lane the result arrives up to about 2,600 cycles after line T, after output
  line T + 5 has started, so the line on which it took effect depended on timing. The
  shift delay is now 9 lines with one lane.
- A result also takes effect at the first line of a later frame. When a frame ends
  within a few lines of a trigger and the next frame follows soon, that line can start
  before the result arrives. The model stops on this race. With one lane the result of
  line 31 comes about seven line periods later, so peak_edges leaves five blank line
  periods after each 34-line frame.
- Camera B is in resync from reset until its first frame start, so line 0 of the first
  frame after a reset uses camera A alone whenever camera B's frame starts after camera
  A's line 0 has ended.
- The histogram skips line P of each camera, and the next period begins with the first
  line that starts after the scan. The end of the scan alone did not fix which camera B
  line first took the new gain, because the scan can end as camera B's line P starts.
  The values now wait until both cameras have started line P, so they apply exactly
  from line 0 of the next period. hist_limit, whose lines come every 160 cycles, spaces
  its lines after line P at the nominal period for this rule.
- A line at dy < 0 near the end of a frame waited for camera B's next frame start to
  learn that its B line would never come, which broke the latency bound when the next
  frame came late or never. The blender now ends camera A's frame when no line has
  started for 256 cycles beyond the last spacing. The model releases such lines at the
  same point and stops if the next A line or the awaited B line comes near it.
