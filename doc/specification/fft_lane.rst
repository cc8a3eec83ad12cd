FFT lane arithmetic
~~~~~~~~~~~~~~~~~~~

The lane is a radix-2\ :sup:`2` single-path delay-feedback pipeline with five butterfly
stages of delay 16, 8, 4, 2 and 1. We split 32 as 4 x 4 x 2, so the two radix-2\ :sup:`2`
pairs each end in a multiplier and the last radix-2 stage has none. The first multiplier
takes twiddles of W32 from a table, and the second only needs W8, which is a constant
multiplication by the square root of one half. Inside the lane the data is 17 bits
signed. Every butterfly halves its result, so a frame leaves the lane scaled by 1/32.

An inverse frame is computed as ``conj(F(conj(x)))``, where F is the forward arithmetic
below. The lane negates the imaginary part of every input sample of an inverse frame
and of every output sample of that frame, and each of the two places uses the mode of
the frame that it is working on. The stages between them do not depend on the mode, so
forward and inverse frames can follow each other back to back.

Stages
^^^^^^

Each step works on a stream of 32 samples. The position p of a sample (0 to 31) counts
from the frame's first sample as it enters that step, and p[i] is bit i of p.

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - input
     - widen to 17 bits, negate the imaginary part in an inverse frame
   * - BF1
     - butterfly, delay 16
   * - BF2
     - butterfly, delay 8; the sample at p is taken times -j where p[4] and p[3] are 1
   * - M1
     - times W32\ :sup:`e` with ``e = (p mod 8) * (p[4] + 2 p[3])``
   * - BF3
     - butterfly, delay 4
   * - BF4
     - butterfly, delay 2; the sample at p is taken times -j where p[2] and p[1] are 1
   * - M2
     - times W8\ :sup:`e` with ``e = p[0] * (p[2] + 2 p[1])``
   * - BF5
     - butterfly, delay 1
   * - output
     - negate the imaginary part in an inverse frame, saturate to 16 bits

A butterfly of delay D pairs the samples at q and q + D of each block of 2D positions.
With a the earlier and b the later sample (after the -j where one is marked), it emits
``h(a + b)`` at q and ``h(a - b)`` at q + D, on the real and imaginary parts separately.
The halving is

``h(x) = floor(x / 2) OR (x AND 1)``

so a result that lies halfway between two integers goes to the odd one. In hardware this
is the adder's output shifted right by one place with its dropped bit ORed into the new
bit 0. Unlike ``floor((x + 1) / 2)`` it has no bias, which matters because the bias of a
sum path adds up over the five stages (1.25 LSB at bin 0 with rounding half up).

The -j is exact. ``-j (r + j i) = i - j r``, so the previous stage stores the sample with
its parts swapped and the butterfly subtracts instead of adding on the imaginary part.

The output positions follow the bit reverse of the bin index. The sample at output
position p is bin ``k = bitrev5(p)``, which out_index gives.

Twiddles
^^^^^^^^

M1 multiplies ``x = x_re + j x_im`` by ``c + j s`` from a table of 16-bit signed values with
``1.0 = 16384``. For exponent e, ``c = floor(16384 cos(2 pi e / 32) + 0.5)`` and
``s = floor(-16384 sin(2 pi e / 32) + 0.5)``. The product is rounded at bit 14:

- ``y_re = floor((x_re c - x_im s + 8192) / 16384)``
- ``y_im = floor((x_re s + x_im c + 8192) / 16384)``

For e = 0 and e = 8 this gives x and -j x exactly. The RTL forms the same integers from
three products, ``(x_re + x_im) c``, ``x_re (s - c)`` and ``x_im (s + c)``, so its table
holds c, s - c and s + c, which all fit 16 bits. The table below holds every exponent
that occurs, with the positions that use it.

.. list-table::
   :header-rows: 1

   * - e
     - c
     - s
     - positions
   * - 0
     - 16384
     - 0
     - 0 to 8, 16, 24
   * - 1
     - 16069
     - -3196
     - 17
   * - 2
     - 15137
     - -6270
     - 9, 18
   * - 3
     - 13623
     - -9102
     - 19, 25
   * - 4
     - 11585
     - -11585
     - 10, 20
   * - 5
     - 9102
     - -13623
     - 21
   * - 6
     - 6270
     - -15137
     - 11, 22, 26
   * - 7
     - 3196
     - -16069
     - 23
   * - 8
     - 0
     - -16384
     - 12
   * - 9
     - -3196
     - -16069
     - 27
   * - 10
     - -6270
     - -15137
     - 13
   * - 12
     - -11585
     - -11585
     - 14, 28
   * - 14
     - -15137
     - -6270
     - 15
   * - 15
     - -16069
     - -3196
     - 29
   * - 18
     - -15137
     - 6270
     - 30
   * - 21
     - -9102
     - 13623
     - 31

M2 first forms a pair (u, v) from the sample and then scales it where e is odd, with
``g(u) = floor((46341 u + 32768) / 65536)`` (46341 / 65536 is the square root of one half
to within 1.1 x 10\ :sup:`-6`).

.. list-table::
   :header-rows: 1

   * - e
     - u
     - v
     - result
   * - 0
     - x_re
     - x_im
     - u + j v
   * - 1
     - x_re + x_im
     - x_im - x_re
     - g(u) + j g(v)
   * - 2
     - x_im
     - -x_re
     - u + j v
   * - 3
     - x_im - x_re
     - -x_re - x_im
     - g(u) + j g(v)

Widths and saturation
^^^^^^^^^^^^^^^^^^^^^

Every value inside the lane is the average of some inputs, each turned by a unit
twiddle, plus the rounding. Its magnitude therefore stays below the largest input
magnitude, ``32768 sqrt(2) = 46341``, and each part fits 17 bits signed. The negated
input -32768 also needs the 17th bit. The pair (u, v) of M2 reaches 65536 and is held in
18 bits. The twiddles of M1 have a magnitude of at most 1.00002, so they add less than
one LSB. The unit test runs full-scale frames whose input corners turn with each bin.
The RTL's adders wrap at these widths and the model's integers do not, so an overflow
would show as a mismatch.

The result is saturated to -32768 and 32767 only at the output. A part of DFT(x) / 32
can exceed 16 bits only where the inputs lie near the corners of the 16-bit square and
turn with the kernel. The lane's real inputs stay well inside. A windowed row has
``|x[n]| <= 128 sqrt(2) w[n]``, and the window's 32 values sum to 4,080, so every output of
a row pass is below 23,100 in magnitude. The along-track window gives the same bound for
a column pass. An inverse frame of values v * 256 with magnitude 63 (126 in the folded
word) stays below 17,000.

Accuracy
^^^^^^^^

The table gives the error of the lane against its two transforms computed in floating
point, in LSB of the 16-bit output, as the largest error of one part and the
RMS error of the real part over 20,000 frames of each kind. The unit test's accuracy
script measures it and fails above 2.5 LSB.

.. list-table::
   :header-rows: 1

   * - data
     - largest error
     - RMS error
   * - random, uniform over 16 bits, forward
     - 1.99
     - 0.48
   * - random, uniform over 16 bits, inverse
     - 2.01
     - 0.48
   * - windowed image rows, packed two lines a row
     - 2.05
     - 0.48
   * - inverse frames of v * 256 with magnitude 63
     - 1.80
     - 0.43

Latency
^^^^^^^

LANE_LATENCY is 48 cycles, counted from the cycle in which in_first is at the input to
the cycle in which out_first is at the output. The first output of a butterfly of delay
D leaves D + 1 cycles after its first input.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - first sample leaves at
   * - input register
     - 1
     - 1
   * - input conjugate
     - 1
     - 2
   * - BF1
     - 17
     - 19
   * - BF2
     - 9
     - 28
   * - M1 (pre-addition, products, sum and rounding)
     - 3
     - 31
   * - BF3
     - 5
     - 36
   * - BF4
     - 3
     - 39
   * - M2 (pair, scaling)
     - 2
     - 41
   * - BF5
     - 2
     - 43
   * - output conjugate
     - 1
     - 44
   * - saturation
     - 1
     - 45
   * - padding
     - 2
     - 47
   * - output register
     - 1
     - 48

Frames and modes
^^^^^^^^^^^^^^^^

in_inverse and in_tag are taken with in_first and in_valid. The tag and mode of at most
two frames are in flight between the input and the output, and a two-entry queue holds
them. out_tag changes with out_first and holds until the next out_first.

Each step finds the positions of its samples from a counter that restarts with the
frame's first sample as it reaches that step, and in_valid and in_first travel through
a 48-stage shift register to become out_valid and out_first. A butterfly emits the
second half of a block from its delay line whatever arrives at its input. A frame
therefore drains correctly at any spacing of 32 cycles or more between frame starts,
and the lane itself needs no idle cycles between passes, only a running clock until
the last output has left.

After reset out_valid and out_first are low and out_tag is 0. out_re and out_im are 0 in
every cycle in which out_valid is low, and out_index is defined only with out_valid. The
delay lines and data registers have no reset, because a frame's outputs depend only on
its own samples.
