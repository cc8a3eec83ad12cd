eco_02: PEAK_MIN byte writes against estimates
==============================================

Two single-byte writes of PEAK_MIN while estimates run were tested at the register
and unit level only, while the interface specification (Events that meet) states their
outcome at the ports. This run adds a top-level case, peak_min_bytes, to the bench
section of ``eco/peak_min.patch``, so it runs on the ECO's copy and, through it, on the
two-lane grade, its ID ECO and the 90 MHz grade. The patch's RTL, model and case
sections are unchanged, the synthesized sources of all four copies are the same files
as before, and every layout stays as it was.

The case
--------

peak_min_bytes runs in dx_and_peaks after peak_min_race, on peak_min_race's texture
with blending on and camera B at 255 after the gain, so the output pixels show the
blender's dx. Each refresh interval is one cycle longer than its lines, so result
cycles fall alternately on and between clk_cfg edges.

.. list-table::
   :header-rows: 1

   * - step
     - write
     - estimates judged with
     - expected
   * - 1
     - PEAK_MIN = 32,767, whole
     - estimate 0
     - flagged, gives the peak P (5,155 at LANES = 1, 2,784 at LANES = 2)
   * - 2
     - PEAK_MIN = P - 256, whole
     - none
     -
   * - 3
     - wstrb 0x2 with P - 1, at the last edge that counts for estimate 1
     - estimates 1 to 3, at P (new bits 14:8, old bits 7:0)
     - flagged
   * - 4
     - wstrb 0x1 with P - 1, at the last edge that counts for estimate 4
     - estimates 4 and 5, at P - 1
     - passed

One of the two byte writes acts at the edge that starts an estimate's result cycle
(bits 14:8 at LANES = 1, bits 7:0 at LANES = 2), the other one cycle before, and the
case fails if its own timing misses that. For every estimate it checks flag [8] of the
packet, SHIFT[25] read after the packet, and the output pixels, where the blender
holds dx 0 until estimate 4 (from its trigger line + 9, or + 5 with two lanes) and then
applies dx 10. PEAK_MIN is read back after each write. P - 256, P - 1 or swapped
bytes would each let estimates 1 to 3 through. The case fails with its own message if
either byte of P is zero, which the bench's texture avoids (0x1423 and 0x0AE0).

Seen to fail
------------

Four copies of the ECO's sources, each with one change to ``pcs_regs.sv``, were run
with the whole bench and with the new case alone, at both lane counts and at
11.111 ns:

.. code-block:: text

   swapped:    if (w_strobe[1]) min_peak[7:0] <= w_data[7:0];
               if (w_strobe[0]) min_peak[14:8] <= w_data[14:8];
   late bytes: late_write <= {2{write_peak_min}} & w_strobe[1:0];   (one clk_cfg edge)
               late_data <= w_data[14:0];
               min_peak[7:0] and/or [14:8] taken from late_write and late_data

.. list-table::
   :header-rows: 1

   * - copy
     - bench before this change
     - peak_min_bytes (1 lane / 2 lanes and 90 MHz)
   * - wstrb bits swapped
     - fails backpressure (register fields)
     - estimate 1 not flagged, SHIFT 0x0000_000A; PEAK_MIN reads 0x1322 / 0x09DF
       where P is expected
   * - bits 7:0 one edge late
     - fails dx_and_peaks (peak_min_race)
     - estimate 4 flagged, SHIFT 0x0200_000A; output line 72 / 52 pixel 0x92 where
       0x90 is expected
   * - bits 14:8 one edge late
     - passes all twelve runs
     - estimate 1 not flagged, SHIFT 0x0000_000A; output line 48 / 40 pixel 0x90 where
       0x92 is expected
   * - both bytes one edge late
     - fails dx_and_peaks (peak_min_race)
     - as bits 14:8 late

In a whole dx_and_peaks run the bench stops at the first failing case, so on the copies
that peak_min_race already catches the new case was run alone (``+cases=peak_min_bytes``).

Run time
--------

dx_and_peaks takes 13 to 15% more simulated time: 2.968 to 3.412 ms on the ECO,
2.452 to 2.776 ms on the two-lane copies and 2.044 to 2.313 ms at 90 MHz, which is 1.7
to 2.4% over the twelve runs. All twelve runs of each copy pass in 18 to 22 s of
processor time, as before within the machine's spread of about 1 s.

Not checked
-----------

- The case tests the new-value side of the result-cycle rule. An estimate taken at the
  edge where a write acts, judged with the old value, is tested by peak_min_race.
- The sign-off figures of these sources are in the own checks notes (Release 1.6
  testbench).
