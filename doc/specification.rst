Siarnaq-PCS specification
=========================

Siarnaq-PCS joins the overlap strips of two line-scan cameras of a web-inspection
scanner. Each camera delivers a 48-pixel, 8-bit strip per line. The block measures
the misregistration of camera B against camera A by phase correlation over a sliding
window of 32 lines by 32 columns, and blends camera B onto camera A with that shift,
a gain and offset from both strips' histograms, and a linear weight ramp. It is one
flat block in sky130hd at 75 MHz, or 90 MHz in its speed grade, with eight
single-port-plus-read-port SRAM macros.

The plan estimated about 38,000 standard cells from the unit areas. The measured
sizes replace that estimate. Synthesis of the frozen RTL at LANES = 1 gives 41,144
cells (the clean rebuilds of releases 1.0 and 1.1, commits fa19229 and f4155ab), and
the two-lane grade of release 1.3 (LANES = 2 with PEAK_MIN) gives 49,363 cells and
12,451 registers, 30% above the estimate. From release 1.4 the two-lane grade's layout
also holds 1,400 spare cells in 100 islands, which serve later metal-only fixes and
are never counted as function. The limit of 76,000 cells in the sign-off limits is a
ceiling, set at twice the estimate because synthesis settings alone move the count by
about half, and not the planned size.

This document is the reference for the RTL, the reference model and the testbench.
The register and port behaviour is in the Siarnaq-PCS interface specification, and
the unit-level arithmetic is in the sections included at the end.

It describes release 1.5. Release 1.2 adds the PEAK_MIN register, which sets the
peak value at or below which an estimate is flagged as no estimate. It is made as a
functional ECO on the routed layout of release 1.1, and every rule of release 1.1
still holds except the two that the section on the minimum peak value replaces.
Release 1.3 adds a second grade of the block, siarnaq_pcs_lanes2, built with
LANES = 2 and release 1.2's rules. It refreshes the estimate every 4 lines. Its
ports and register map are release 1.2's, and the rules below that name LANES = 2
apply to it. The one-lane grade, siarnaq_pcs, stays as released. Release 1.5 adds a
third grade, siarnaq_pcs_lanes2_90mhz, the two-lane grade with clk_core at 90 MHz.
Its rules are those of the two-lane grade, with the changes that the section on the
90 MHz grade gives.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - values
     - meaning
   * - LANES
     - 1 or 2
     - FFT lanes. With 2 lanes an estimate is made every 4 lines, with 1 lane every 8 lines.

Each grade is one top module with its LANES and clocks fixed.

.. list-table::
   :header-rows: 1

   * - grade
     - top module
     - LANES
     - clk_core, clk_cfg
   * - one-lane
     - siarnaq_pcs
     - 1
     - 75 and 37.5 MHz
   * - two-lane, from release 1.3
     - siarnaq_pcs_lanes2
     - 2
     - 75 and 37.5 MHz
   * - 90 MHz, from release 1.5
     - siarnaq_pcs_lanes2_90mhz
     - 2
     - 90 and 45 MHz

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, one-lane and two-lane grades
     - period, 90 MHz grade
     - relation
   * - clk_core
     - clk_core
     - 13.333 ns
     - 11.111 ns
     - main clock, from the chip PLL
   * - clk_cfg
     - clk_cfg
     - 26.666 ns
     - 22.222 ns
     - the same PLL divided by two, rising edges aligned with every other clk_core edge
   * - clk_pix_a, clk_pix_b
     - clk_pix_a, clk_pix_b
     - 11.764 ns or slower
     - 11.764 ns or slower
     - asynchronous to clk_core and to each other

Paths between clk_core and clk_cfg are ordinary timed paths. The only crossings from
the pixel clocks are the input FIFOs (Gray pointers through two-flop synchronizers)
and the reset synchronizers.

Data flow
---------

Each camera's pixels enter on its pixel clock and cross into clk_core through an
asynchronous FIFO of 16 entries in the camera's input unit. The input unit sends all
48 pixels of each line to the histogram and the blender, and keeps columns 8 to 39
for the transform. Two consecutive lines of one camera, 2m and 2m+1 counted from the
frame start, form one row pair. The row pass packs them as one complex row
``x(2m) + j x(2m+1)`` after the cross-track window, and one 32-point FFT gives both
row transforms.

The packed row transform ``Z_m[k]`` is written to the camera's ring. Bins 0 to 15
are in macro 0 of the ring and bins 16 to 31 in macro 1, so one read of a slot
fetches ``Z_m[k]`` and ``Z_m[32-k]`` together and the ring unpacks the two row
transforms. The along-track window is applied at this read. The column pass runs 17
columns (k = 0 to 16) of 32 rows each. The cross-power unit forms the normalized
cross-power spectrum ``R[k, l]`` from both cameras' column spectra in the same cycle.
Two inverse passes (I1 along the column, I2 along the row) give the real correlation
surface, whose maximum gives the integer shift, and the neighbourhood phase N reads
the 3 x 3 values around the maximum back from the rings.

Schedule
--------

Every four lines (LANES = 2) the sequencer runs one estimate on the last 32 lines of
both cameras.

.. list-table::
   :header-rows: 1

   * - phase
     - lane A
     - lane B
     - memory traffic
   * - R
     - row pass of camera A's newest line pair
     - the same for camera B
     - ring port 0 writes
   * - F
     - 17 columns of camera A, order 0, 16, 1 to 15
     - the same columns of camera B, same cycle
     - ring port 1 reads; u_xpose port 0 writes R, port 1 reads R[0] for the fold
   * - I1
     - inverse along the column for k = 0 to 7 (word 0 holds k = 0 and 16)
     - k = 8 to 15
     - u_xpose port 1 reads R, port 0 writes G
   * - I2
     - inverse along the row for rows n and n+16, n = 0 to 7
     - n = 8 to 15
     - u_xpose port 1 (lane A) and port 0 (lane B) read G; ring port 0 writes the surface
   * - N
     - 3 x 3 neighbourhood of the peak
     -
     - ring port 1 reads

Row passes are not part of an estimate. A row pass starts when a row pair is complete
in the input unit and the camera's lane is free at a frame boundary of the lane. A pair
that completes during an estimate waits in the input unit, which holds three lines per
camera, and takes the lane in the gap between I1 and I2 or after I2.

The estimate time is counted from the clk_core cycle in which the input unit receives
the last pixel of the later camera's fourth line to the cycle in which the last word of
the estimate packet is offered on the estimate stream (tvalid and tlast high). It must
not exceed 1,300 cycles with LANES = 2 and 2,600 cycles with LANES = 1. The refresh
interval is the number of lines of camera A between the lines that start two
consecutive estimates: 4 for LANES = 2 and 8 for LANES = 1.

Unit interfaces
---------------

Every unit uses active-high valid signals and a synchronous active-low reset
``reset_n`` of its own clock domain, except where a port says otherwise. A bus value is
two's complement where the format says signed. Complex values are packed with the real
part in the upper half.

FFT lane (pcs_fft_lane)
~~~~~~~~~~~~~~~~~~~~~~~

A 32-point, 16-bit, radix-2\ :sup:`2` single-path delay-feedback pipeline, decimation
in frequency, natural-order input and bit-reversed output. The pipeline advances every
cycle that its clock runs; valid marks the samples.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset_n
     - in
     - 1
     - lane region clock, core reset
   * - in_valid
     - in
     - 1
     - sample present
   * - in_first
     - in
     - 1
     - sample 0 of a frame (with in_valid)
   * - in_inverse
     - in
     - 1
     - the frame is an inverse transform, sampled with in_first
   * - in_tag
     - in
     - 8
     - carried with the frame, sampled with in_first
   * - in_re, in_im
     - in
     - 16
     - signed sample
   * - out_valid, out_first
     - out
     - 1
     - as at the input, LANE_LATENCY cycles later
   * - out_index
     - out
     - 5
     - bin index of out_re and out_im (bit reverse of the output position)
   * - out_tag
     - out
     - 8
     - in_tag of the frame
   * - out_re, out_im
     - out
     - 16
     - signed result

The 32 samples of a frame enter on consecutive cycles. Frames of one pass follow back
to back. Between passes the input rests for at least 16 cycles, and the lane clock must
run until the last output of a pass has left. LANE_LATENCY is 48 cycles from in_first
to out_first. A forward frame gives ``X[k] = (1/32) sum_n x[n] exp(-2 pi j k n / 32)`` and
an inverse frame ``x[n] = (1/32) sum_k X[k] exp(+2 pi j k n / 32)``, rounded at each stage
as the FFT lane section states.

Cross-power unit (pcs_cross_power)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset_n
     - in
     - 1
     - cross-power region clock, core reset
   * - in_valid
     - in
     - 1
     - one bin of both spectra
   * - in_tag
     - in
     - 10
     - bin coordinates {k, l}, carried through
   * - in_a_re, in_a_im, in_b_re, in_b_im
     - in
     - 16
     - camera A and camera B column spectra for the same (k, l)
   * - out_valid, out_tag
     - out
     - 1, 10
     - CROSS_LATENCY (24) cycles after the input
   * - out_re, out_im
     - out
     - 8
     - R[k, l], signed, magnitude 63 or zero

``P = A conj(B)`` is formed at full width. R is zero where both parts of P lie strictly
between -256 and 256. Elsewhere R has the angle of P and magnitude 63, with the
rounding that the cross-power section states.

Peak search (pcs_peak)
~~~~~~~~~~~~~~~~~~~~~~

Takes the surface values as I2 produces them, up to four a cycle, each with its row and
column, and keeps the maximum. Equal values are resolved towards the lower index
``32 * row + column``. It then takes the nine neighbourhood values that N reads and
hands the result to the estimate output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset_n
     - in
     - 1
     - transpose-and-peak region clock, core reset
   * - start
     - in
     - 1
     - a new surface begins (clears the maximum)
   * - in_valid[3:0]
     - in
     - 4
     - value slot present
   * - in_value[4][15:0]
     - in
     - 64
     - signed surface values
   * - in_row[4][4:0], in_col[4][4:0]
     - in
     - 40
     - coordinates of each value
   * - peak_row, peak_col
     - out
     - 5
     - position of the maximum so far
   * - peak_value
     - out
     - 16
     - the maximum
   * - nb_valid, nb_index, nb_value
     - in
     - 1, 4, 16
     - neighbourhood value i (0 to 8, row-major from (row-1, col-1))
   * - result_valid
     - out
     - 1
     - one cycle; dx, dy and the nine values are stable until the next start
   * - dx, dy
     - out
     - 5
     - peak_col and peak_row, signed
   * - min_peak
     - in
     - 15
     - PEAK_MIN bits 14:0, from the register bank on clk_cfg (release 1.2)
   * - no_estimate
     - out
     - 1
     - peak_value <= min_peak, combinational, so it also follows min_peak
   * - result_values[9][15:0]
     - out
     - 144
     - the nine neighbourhood values, by nb_index

The reported shift is ``dy = peak_row`` and ``dx = peak_col`` read as 5-bit signed
numbers (-16 to 15). With ``R = A conj(B)`` and the inverse kernel above, camera A's
pixel at line y and column x matches camera B's pixel at line ``y - dy`` and column
``x - dx``. An estimate whose peak value does not exceed min_peak is flagged as no
estimate, and the blender keeps its previous shift.

Memory word formats
-------------------

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - bits 31:16
     - bits 15:0
   * - ring macro 0
     - slot * 16 + k, k = 0 to 15
     - Re Z_m[k]
     - Im Z_m[k]
   * - ring macro 1
     - slot * 16 + (k - 16), k = 16 to 31
     - Re Z_m[k]
     - Im Z_m[k]
   * - ring surface (lane A in ring A, lane B in ring B)
     - slot * 16 + (x mod 16), macro x / 16
     - r[n, x]
     - r[n + 16, x]
   * - u_xpose R
     - k * 32 + l, k = 0 to 7
     - R[k, l] (re 31:24, im 23:16)
     - R[k + 8, l] (re 15:8, im 7:0)
   * - u_xpose G
     - 256 + k * 16 + n, k = 0 to 15, n = 0 to 15
     - G[k, n] (re 31:24, im 23:16)
     - G[k, n + 16] (re 15:8, im 7:0)
   * - u_hist
     - bin (pixel value)
     - count of camera A
     - count of camera B
   * - u_delay_a, u_delay_b
     - circular
     - 8-bit pixel
     -

Word 0 of each R column pair (k = 0) holds the folded value ``R[0, l] + j R[16, l]``
in place of R[0, l]. With a magnitude of 63 both of its parts stay within -126 and 126,
so the 8-bit format holds it without scaling. Its inverse gives ``G[0, n]`` in the real
part and ``G[16, n]`` in the imaginary part of the k = 0 word of G.

In the lane an 8-bit value v enters as ``v * 256``. G is taken from the lane output g as
``sat8((g + 128) >>> 8)``. I2 forms ``H[k] = G[k, n] + j G[k, n + 16]`` for k = 0 to
31 from the words of k and 32 - k by conjugate symmetry, and its output is
``r[n, x] + j r[n + 16, x]`` as 16-bit values, written to the ring unchanged.

SRAM wrappers
-------------

pcs_ram_512x32, pcs_ram_256x32 and pcs_ram_1024x8 have active-high enables, a write
port 0 with a byte mask and a read port 1. Each read port has a capture register at the
macro pins, loaded on the rising edge after the macro's falling-edge read, with no logic
between. A read presented in cycle c returns its data in cycle c + 2 on both ports.
A write and a read of the same address in the same cycle are never issued.

Resets
------

Each clock domain has its own active-low reset: rst_core_n, rst_cfg_n, rst_pix_a_n and
rst_pix_b_n. In clk_core and clk_cfg every reset, including a reset of another domain
that reaches them, is synchronized on both edges by a two-flop synchronizer and acts as
a synchronous clear, so all cleared paths are timed. On the pixel side a reset is
asserted asynchronously and released through a two-flop synchronizer. test_mode
bypasses the synchronizers.

Because the clear is synchronous, the registers of clk_core and clk_cfg keep their
power-up state until the third rising edge of their clock after the reset falls. The
outputs of a domain are therefore defined only from that edge on, and a testbench or a
chip-level check must not judge them earlier.

Input unit (pcs_input)
~~~~~~~~~~~~~~~~~~~~~~

One per camera. The FIFO's write side runs on the pixel clock. Its read side (read
pointer, write-pointer synchronizers and empty flag) runs on the free clk_core trunk,
and the rest of the unit on the input region's gated clock. Outputs on clk_core:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - fifo_not_empty
     - out
     - 1
     - registered, from the free trunk; opens the input region
   * - busy
     - out
     - 1
     - the unit holds or forwards data (region must stay open)
   * - pix_valid, pix_data
     - out
     - 1, 8
     - every pixel of every accepted line, in order
   * - pix_col
     - out
     - 6
     - column 0 to 47
   * - pix_line_start, pix_frame_start
     - out
     - 1
     - with column 0 of a line, and of line 0 of a frame
   * - line_end
     - out
     - 1
     - with column 47; line_number gives the line's number since the frame start
   * - line_number
     - out
     - 16
     - lines since the frame start
   * - pair_ready
     - out
     - 1
     - the oldest unread row pair (lines 2m, 2m+1) is complete
   * - pair_m
     - out
     - 15
     - m of that pair
   * - rd_valid, rd_col
     - in
     - 1, 5
     - read column 8 + rd_col of the oldest pair
   * - rd_re, rd_im
     - out
     - 16
     - windowed samples of lines 2m and 2m+1, registered, two cycles after rd_valid
   * - pair_release
     - in
     - 1
     - the oldest pair's lines are free
   * - resync
     - out
     - 1
     - data is discarded until the next frame start (after a reset of either side)
   * - fifo_overflow
     - out
     - 1
     - one-cycle pulse, a pixel was lost

Regional clock gates
~~~~~~~~~~~~~~~~~~~~

The top places one pcs_clock_gate (sky130_fd_sc_hd__sdlclkp) per region on the
clk_core trunk. Its enable is bit i of the sequencer's registered ``region_enable``,
and its test enable is scan_en.

.. list-table::
   :header-rows: 1

   * - bit
     - region
     - units
   * - 0
     - lane A
     - pcs_fft_lane u_lane_a
   * - 1
     - lane B
     - pcs_fft_lane u_lane_b
   * - 2
     - ring A
     - pcs_ring u_ring_ctl_a, u_ring_a0, u_ring_a1
   * - 3
     - ring B
     - pcs_ring u_ring_ctl_b, u_ring_b0, u_ring_b1
   * - 4
     - cross-power
     - pcs_cross_power
   * - 5
     - transpose and peak
     - pcs_transpose, u_xpose, pcs_peak
   * - 6
     - input A
     - pcs_input u_input_a, gated part
   * - 7
     - input B
     - pcs_input u_input_b, gated part
   * - 8
     - histogram
     - pcs_histogram, u_hist
   * - 9
     - blend
     - pcs_blend, u_delay_a, u_delay_b

The sequencer, the estimate stream's output registers, the clk_cfg exchange registers
and the input FIFOs' read sides stay on the free trunk. A region's enable is set in the
cycle before the region's first active edge.

Shift to the blender
~~~~~~~~~~~~~~~~~~~~

pcs_peak's result (result_valid with dx, dy and no_estimate) goes to the blender and
the estimate output. The blender applies ``dy_target = clamp(dy, -7, 7)`` and dx
unchanged, keeps its previous shift on no_estimate, and moves its applied dy towards
the target by at most one line per output line. The packet's "dy applied" field is
dy_target, and its clamp flag is set when dy lies outside -7 to 7.

Windows, packing and unpack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both windows use one 32-entry table of unsigned 8-bit values,
``w[n] = round(255 * sin(pi * (n + 0.5) / 32) ** 2)`` for n = 0 to 31.

- Cross-track: column c (8 to 39) of pixel p gives the 16-bit sample
  ``s = (p - 128) * w[c - 8]``, which lies within -32,640 and 32,385.
- Packing: row pair m feeds the lane with ``re = s(line 2m)`` and ``im = s(line 2m + 1)``
  for columns 8 to 39 in order.
- Unpack: with ``Z[k] = a + jb`` and ``Z[32 - k] = c + jd`` (``Z[0]`` and ``Z[16]`` are their
  own partners), ``X_2m[k] = ((a + c + 1) >>> 1) + j ((b - d + 1) >>> 1)`` and
  ``X_2m+1[k] = ((b + d + 1) >>> 1) + j ((c - a + 1) >>> 1)``, each part kept to 16 bits
  with saturation.
- Along-track: row r of the window (0 for the oldest of its 32 lines) is scaled as
  ``(X * w[r] + 128) >>> 8`` on each part.
- A column frame feeds the lane rows 0 to 31 of the window in order.

Line pairs, frames and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line numbers and pairing restart at each camera's frame start, and the frame start
empties that camera's window. After a reset of either side of a camera's FIFO, that
camera's data is discarded until its next frame start. The first estimate of a frame
uses lines 0 to 31 of both cameras and is triggered when the later camera's line 31
ends; each following estimate moves the window on by 4 lines (LANES = 2) or 8 lines
(LANES = 1). No estimate is made while either camera is discarding, or while the
cameras' frames hold different numbers of complete lines at a trigger.

Minimum peak value
------------------

Release 1.1 flags an estimate only when the correlation peak is zero or negative. A
strip without texture (a uniform web, or one with sensor noise alone) gives a surface
whose maximum is small but positive, so the shift jumps to an arbitrary position and
the blender then mixes misregistered pixels for at least 8 lines. Release 1.2 lets
software raise the threshold.

An estimate is flagged no_estimate when ``peak_value <= min_peak``, with peak_value
taken as a signed 16-bit number and min_peak, PEAK_MIN bits 14:0, zero-extended to 16
bits. A negative peak is therefore always flagged, and min_peak = 32,767 flags every
estimate. At min_peak = 0 the rule is release 1.1's exactly, so a block whose PEAK_MIN
keeps its reset value gives release 1.1's flags on the same input.

Nothing downstream changes. On no_estimate the blender keeps its shift, flag [8] of
the packet and SHIFT[25] are set, and EST_COUNT counts the estimate as before.

.. list-table::
   :header-rows: 1

   * - rule
     - release 1.1
     - release 1.2
   * - no_estimate
     - peak_value is zero or negative
     - ``peak_value <= min_peak``, the same rule at min_peak = 0
   * - address 0x030
     - unmapped, SLVERR
     - PEAK_MIN, RW, reset 0
   * - unmapped range (SLVERR)
     - from 0x030, and every unaligned address
     - from 0x034, and every unaligned address
   * - rst_cfg_n alone
     - the bank returns to its reset values
     - the same, and PEAK_MIN returns to 0
   * - rst_core_n alone
     - the bank is untouched
     - the same, and PEAK_MIN keeps its value
   * - blender, packet flag [8], SHIFT[25] and EST_COUNT on no_estimate
     - as in the blender and estimate output sections
     - unchanged

The register bank section and the peak search rules, included below, give release
1.2's SLVERR boundary (above 0x030) and flag rule, each beside release 1.1's (above
0x02C, and zero or negative). The compatibility with release 1.1
covers only the flag rule at min_peak = 0, not the register map. An access to 0x030
that release 1.1 answered with SLVERR is answered with OKAY, and a write there changes
the flag rule. ID keeps its value of 0x5043_5301, so software tells the releases apart
by a read of 0x030, which release 1.2 answers with OKAY. From release 1.4, ID[3:0]
gives the number of FFT lanes, so the two-lane grade reads 0x5043_5302. The 90 MHz
grade reads 0x5043_5312, with 1 in ID[7:4], the revision (the interface
specification, ID).

PEAK_MIN register
~~~~~~~~~~~~~~~~~

PEAK_MIN is a 15-bit register in pcs_regs. wstrb[0] writes bits 7:0 and wstrb[1]
writes bits 14:8. Bit 15 and bits 31:16 are ignored and read as zero, so a write of
0xFFFF_FFFF stores 32,767. A write acts at the clk_cfg edge where its bvalid rises, as
for every register of the bank.

The 15 flops run on the free clk_cfg clock with a load enable, and sit behind none of
the bank's clock gates. u_gate_bank opens only for CTRL, HIST_PERIOD, HIST_PCT and
GAIN, and u_gate_hold does not open for the reset, so a flop behind either would lose
writes to 0x030 or keep its value through rst_cfg_n.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - width
     - meaning
   * - pcs_regs
     - min_peak
     - out
     - 15
     - PEAK_MIN bits 14:0, on clk_cfg
   * - pcs_peak
     - min_peak
     - in
     - 15
     - read by the no_estimate comparison on clk_core

Result cycle
~~~~~~~~~~~~

pcs_peak compares peak_value with min_peak combinationally. The value that counts is
the one in the result cycle, the clk_core cycle in which result_valid is high, since
the blender and the estimate output both take no_estimate at the clk_core edge that
ends it. We call that edge the edge where the estimate is taken. When the packet is
sent, m_axis_est_tvalid rises there with word 0, and SHIFT takes the estimate there in
every case.

min_peak is a clk_cfg register read by clk_core logic, an ordinary timed path of the
2:1 pair like the bank's other outputs. It changes only at clk_cfg rising edges, each
of which is also a clk_core rising edge, and a clk_core register that samples at that
edge takes the value from before it. min_peak is therefore constant through every
clk_core cycle, and the outcome of a write against an estimate depends on edges alone:

- An estimate taken after the edge where the write acts is judged with the new value.
  This includes an estimate whose result_valid rises at that edge.
- An estimate taken at that edge or earlier is judged with the old value.

One estimate never sees two values of one write, and flag [8] of its packet, SHIFT[25]
and the blender's choice always agree. A later write never changes the flag of an
estimate already taken. Two writes that each carry one byte leave the register with a
mixed value between them, so software that changes both bytes while estimates run
should write them in one transfer with wstrb[1:0] high.

PEAK_MIN and the resets
~~~~~~~~~~~~~~~~~~~~~~~

rst_cfg_n alone returns PEAK_MIN to 0 at the same clk_cfg edge as the rest of the bank,
with the bank's minimum reset length of 3 clk_cfg cycles (register bank section). The
clear acts like a write of 0. The core runs on, so every estimate taken after that edge
is judged at min_peak = 0, release 1.1's rule, until PEAK_MIN is written again.
PEAK_MIN can be read and written from the first clk_cfg cycle after the synchronized
reset rises.

rst_core_n alone leaves PEAK_MIN and any transfer to it untouched. An estimate in
progress gives no result, and the first estimate after the core reset is judged with
the kept value.

90 MHz grade
------------

The 90 MHz grade serves a chip whose PLL runs at 90 MHz, so clk_core is 90 MHz and
clk_cfg 45 MHz. The pixel clocks stay at 85 MHz or slower. Its RTL is the two-lane
grade's of release 1.4, PEAK_MIN and the ID field included, with the revision in
ID[7:4] set to 1 and the top module renamed. It adds no pipeline stage on the pixel
path or anywhere else, so every unit has the two-lane grade's latency in cycles, and
the schedule of the two-lane estimate holds cycle for cycle.

Every rule of this specification and of the interface specification that is stated in
clk_core or clk_cfg cycles keeps its number of cycles in the grade:

- an estimate within 1,300 cycles, and a refresh every 4 lines,
- a latency of at most 8 lines plus 16 cycles from an input pixel to the output pixel
  that uses it,
- lines of at least 375 cycles, which is 4.17 us at 90 MHz,
- the minimum reset lengths of 5 clk_core cycles and 3 clk_cfg cycles, which the
  reset sections give in time for each grade.

The offset between the cameras is the one rule whose number of cycles changes. A strip
at 85 MHz takes longer than 48 core cycles at 90 MHz, and the bound falls by the
excess to 297 cycles. At that offset 6.4 cycles of the latency bound remain (Pixel
side, offset between the cameras).

Register writes act in the same cycle as in the two-lane grade, at the clk_cfg edge
where bvalid rises. Each clk_cfg rising edge is still a clk_core rising edge, so the
rules of the result cycle hold unchanged in cycles. An estimate is judged with the
PEAK_MIN value of its result cycle, and m_axis_est_tvalid rises with word 0 at the
edge where the estimate is taken.

Unit arithmetic and schedule
----------------------------

.. include:: specification/fft_lane.rst

.. include:: specification/schedule.rst

.. include:: specification/cross_power.rst

.. include:: specification/pixel_side.rst

.. include:: specification/registers.rst

.. include:: specification/model.rst
