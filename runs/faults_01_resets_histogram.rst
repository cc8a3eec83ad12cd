faults_01: camera resets, the trigger's frame and the histogram
===============================================================

Four faults of the RTL were seen at the top-level ports of the three hand-off grades
with legal input. Each was mended where it arose, and each has a bench case that fails
on the RTL before the mend and passes after it. The layouts of all five configurations
were made again from the mended RTL (run record signoff_14).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
   * - A camera reset during the row pass of the window's last pair gave a wrong
       estimate, sent, counted and applied as valid
     - The camera reset is also the input unit's core-side reset. It cleared head,
       which picks the two slots that the ring reads, and the read registers, while
       the ring read the pair for 38 more cycles.
     - head and the read registers follow rst_core_n alone, through a synchronizer
       of the unit's own (49b0c4e)
   * - After a reset of camera A, a later result took effect at once on the waiting
       lines of the trigger's frame
     - The result queue took camera A's current frame only while that frame was open,
       and a reset or resync of camera A closes it.
     - The frame tag reads the line count alone (c1d951f)
   * - A camera error, a camera reset or a HIST_PERIOD write at a period's end
       stopped the histogram until rst_core_n
     - A camera numbered lines that it did not count, so its one-bit period could lap
       the period being counted.
     - A camera numbers a line only while its period is the one counted (0fdf625)
   * - One HIST_PCT write during a scan's threshold steps gave percentiles of neither
       setting
     - The steps read the live register one bit a step.
     - The scan copies both settings once and shifts the copy out (0fdf625)

The specification's triggers and windows, FIFO resets, shift schedule and histogram
sections, and the interface specification's events that meet, state the rules as the
mended RTL keeps them.

Scratch sweeps
--------------

Before the bench cases were written, scratch benches outside the tree drove each
fault's input on the three grades' patched copies (the 90 MHz grade at 11.111 ns) and
compared the outputs with the model. They are not kept.

.. list-table::
   :header-rows: 1

   * - sweep
     - before the mend
     - after the mend
   * - two lanes, reset of camera A (30 cycles later) from 8 cycles before to 89
       cycles after its line 31 ends
     - wrong packets for 5 to 6 and 8 to 39 cycles
     - no result up to 3 cycles, the window's exact result from 4
   * - two lanes, reset of camera B (earlier)
     - wrong packets for 34 to 39 cycles
     - no result up to 33, exact from 34
   * - one lane, reset of camera A
     - wrong packets for 8 to 39 cycles
     - no result up to 5, exact from 6
   * - camera leads of 0 to 45 cycles, 40-cycle resets, both cameras together
     - hundreds of wrong packets
     - none
   * - trigger's frame: output stalled from camera A's line 28, camera A reset after
       line 34
     - output lines 29 to 31 (one lane from 29) with dx 3 and dy -1 to -3
     - dx 0 and dy 0 to line 34 (37), the result from line 0 of frame 1
   * - histogram: P of 1, 2, 3, 5 and 6, error or reset on line P - 1 or P of either
       camera (320 runs)
     - 32 stuck for good
     - none
   * - histogram: random HIST_PERIOD writes of 1 to 8 every 300 to 1,500 cycles, 12
       seeds
     - periods of part of a line, and periods in which one camera counted nothing
     - whole lines, both cameras in every period
   * - HIST_PCT write swept through the scan
     - mixed values (0x0DB9_14EB, 0x9D25_C832)
     - only 0x0DB5_14E6 or 0xB50D_E614

Bench cases
-----------

Seven model cases were added, at both lane counts (own checks notes, Camera reset and
shift cases, and Histogram period and setting cases). On the RTL of 13b2a72 the resets
run failed with each of its three seeds and the histogram run failed, in the new cases
alone:

.. code-block:: text

   pass_reset_later    packet 2 word 3: 0xff6702b8, expected 0xff6702c9
   pass_reset_earlier  packet 2 word 2: 0xff130138, expected 0xff2a0118
   shift_after_reset   line 29 (camera A line 29) column 1: pixel 0xb2, expected 0xb1
   hist_cut            read of 0x020 gave 0x3c1e9030, expected 0xc850a43b
   hist_period_write   read of 0x01c gave 0x03d00333, expected 0x031004cc

On the mended RTL (239df4d) ``make bench bench-lanes2`` passed all twelve runs at each
lane count, and ``make cases`` and ``make model-check`` passed. The estimate schedule
did not move: the bench's estimate figures stayed at 2,445 and 1,274 cycles.

Not checked here: the scratch benches' cases beyond those that the bench keeps, and
the mends' timing, which the layouts of run record signoff_14 judge.
