Cross-power arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The cross-power unit turns each pair of column spectra into a unit phasor of magnitude
63. We form the product at full width, flip it into the right half-plane, normalize it
to 12 bits, and find its angle with a 12-iteration CORDIC in vectoring mode. The same
direction bits drive a second CORDIC that rotates a constant vector, so the unit never
divides. Every step below is exact integer arithmetic, and the reference model follows
it bit for bit. ``floor`` is the arithmetic shift right of a two's complement value.

#. Product. ``P_re = A_re B_re + A_im B_im`` and ``P_im = A_im B_re - A_re B_im``. Each
   part fits 33 bits signed (at most 2\ :sup:`31` in magnitude).
#. Zero rule. If ``-256 < P_re < 256`` and ``-256 < P_im < 256``, R is 0 + j0.
#. Flip. If ``P_re < 0`` then ``(x, y) = (-P_re, -P_im)``, else ``(x, y) = (P_re, P_im)``.
   Now x is not negative and the angle of x + jy lies within -90 and 90 degrees, which
   the CORDIC covers. The result is negated at the end, so ``R(-P) = -R(P)`` exactly.
#. Normalization. L is the bit length of ``x OR (y XOR s)``, where s is y's sign bit
   copied to every position, that is the larger of x's bit length and the number of
   bits of y below its sign. After the zero rule L lies within 8 and 32. Then
   ``x0 = floor(x * 2**(12 - L))`` and ``y0 = floor(y * 2**(12 - L))``, so
   ``0 <= x0 < 4096`` and ``-4096 <= y0 < 4096``. The RTL shifts ``16 x`` and ``16 y``
   right by ``L - 8`` (0 to 24 places).
#. Vectoring, for i = 0 to 11. ``d_i = +1`` if ``y_i >= 0``, else -1.
   ``x_(i+1) = x_i + d_i floor(y_i / 2**i)`` and ``y_(i+1) = y_i - d_i floor(x_i / 2**i)``.
   Both stay within 15 bits signed.
#. Rotation with the same d_i. ``u_0 = 2448`` and ``v_0 = 0``.
   ``u_(i+1) = u_i - d_i floor(v_i / 2**i)`` and ``v_(i+1) = v_i + d_i floor(u_i / 2**i)``.
   Both stay within 13 bits signed. The start value is ``round(63 * 64 / K)`` with
   ``K = 1.646760``, the gain of 12 iterations.
#. Rounding. ``R_re = floor((u_12 + 32) / 64)`` and ``R_im = floor((v_12 + 32) / 64)``,
   negated when the flip was taken.

The rotation result depends on the 12 direction bits alone. Over all 4,096 direction
sequences every part of R lies within -63 and 63, so no saturation is needed, and the
folded word ``R[0] + j R[16]`` stays within -126 and 126.

We zero R where P is small because stripes along the web leave most bins without
energy. A unit phasor of noise in each of those bins would add up to a false peak at
(0, 0).

Accuracy
^^^^^^^^

The reference model checks R against the exact angle of P when run on its own. Over
200,205 bins (random parts within 32,767, 4,095, 511 and 63, and the corner values
-32,768, -256, 0, 255 and 32,767), with 1,103 of them zeroed, we get:

.. list-table::
   :header-rows: 1

   * - figure
     - this unit
     - 63 exp(j angle P), rounded exactly
   * - largest angle error
     - 0.0115 rad (0.66 degrees)
     - 0.0111 rad
   * - magnitude of R
     - 62.37 to 63.70
     - 62.37 to 63.70

The 8-bit rounding sets the error. The CORDIC adds at most about 0.0005 rad, the
residual angle after 12 iterations.

Pipeline
^^^^^^^^

The unit advances every cycle that its clock runs. in_valid in cycle c gives
out_valid in cycle c + 24 (CROSS_LATENCY). Each 16 x 16 multiply takes two stages, as
B is split at bit 8 into an unsigned low byte and a signed high byte.

.. list-table::
   :header-rows: 1

   * - stage
     - registers hold
   * - 1
     - A, B, valid and tag
   * - 2
     - eight 16 x 8 partial products
   * - 3
     - P
   * - 4
     - zero flag, flip, x and y
   * - 5
     - x, y and the shift ``L - 8``
   * - 6
     - x0 and y0
   * - 7 to 18
     - x, y, u and v after iteration ``stage - 7``, as far as a later iteration reads
       them (stage 18 keeps ``floor(u_12 / 32)`` and ``floor(v_12 / 32)``)
   * - 19
     - R, rounded, negated on a flip and zeroed by the zero rule
   * - 20 to 24
     - R delayed to CROSS_LATENCY, which the schedule counts on

Valid, and every register from stage 19 on, are cleared by reset, so out_re and out_im
are zero whenever out_valid is low.

Peak search rules
~~~~~~~~~~~~~~~~~

pcs_peak compares each value as the key ``(value, 1023 - (32 * row + column))``, with
the value signed, and keeps the larger key. The result is the argmax with ties to the
lower index, whatever the order and grouping in which the values arrive, up to four a
cycle with any in_valid pattern.

- start clears the maximum to the least key (value -32,768 at row 31, column 31),
  and values presented in the same cycle as start belong to the new surface.
- peak_row, peak_col and peak_value include every value presented four cycles earlier
  or before (PEAK_LATENCY = 4).
- ``dy = peak_row`` and ``dx = peak_col``, read as 5-bit signed numbers.
- no_estimate is set when peak_value, as a signed number, is at most min_peak
  (PEAK_MIN bits 14:0, zero-extended). Release 1.1 had no min_peak input and set it
  when peak_value was zero or negative, which is the rule at min_peak = 0.
- The nine neighbourhood values are stored by nb_index, in any order, but index 8
  last. result_valid is asserted for one cycle in the cycle after nb_valid with
  nb_index 8. Value i lies at row ``(peak_row + i / 3 - 1) mod 32`` and column
  ``(peak_col + i mod 3 - 1) mod 32``.

Estimate output (pcs_estimate_out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate output turns each peak result into the seven-word packet of the
interface specification. The whole unit is on the free clk_core trunk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset_n
     - in
     - 1
     - clk_core (free trunk), core reset
   * - result_valid, dx, dy, no_estimate
     - in
     - 1, 5, 5, 1
     - from pcs_peak
   * - result_values[9][15:0]
     - in
     - 144
     - the nine neighbourhood values
   * - m_axis_est_tdata, _tvalid, _tlast, _tready
     - out, out, out, in
     - 32, 1, 1, 1
     - estimate stream
   * - last_offered
     - out
     - 1
     - one cycle, the first cycle in which the last word of a packet is offered
   * - est_count_word
     - out
     - 32
     - the EST_COUNT register's value
   * - shift_word
     - out
     - 32
     - the SHIFT register's value
   * - est_dropped
     - out
     - 1
     - one cycle, a packet was dropped

The packet fields follow these rules.

- The sequence number is the number of peak results since the core reset, modulo
  65,536, before this one. The first packet is number 0, and dropped results are
  counted, so a gap in the numbers shows a drop.
- ``dy applied = clamp(dy, -7, 7)``, and the clamp flag is set when dy lies outside
  -7 to 7. Both are formed whether or not no_estimate is set.
- The neighbourhood values are 16-bit two's complement, and the unused half of word 6
  is zero.

The first word is offered in the cycle after result_valid, and each further word in
the cycle after the previous one is taken. tdata, tvalid and tlast are registers and
hold while tvalid is high and tready low.

A result is dropped when result_valid arrives while a packet is still being offered,
including the cycle in which its last word is taken. A dropped result increments both
halves of EST_COUNT and pulses est_dropped, which sets STICKY.est_dropped. SHIFT shows
the last result, dropped or not, and the blender takes every result. The core reset
clears the counts, the sequence number and SHIFT, and ends a packet that is being
offered without its remaining words.
