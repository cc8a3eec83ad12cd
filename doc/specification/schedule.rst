Transform engine schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs the transform engine from the free clk_core trunk. It counts the
complete lines of each camera, starts a row pass whenever a row pair is ready and its
lane is free, and starts an estimate at each trigger. Every lane frame begins with a
frame command from the sequencer, and the unit that feeds the lane (a ring or the
transpose unit) puts the frame's first sample on the lane input exactly 7 cycles after
the command, whatever the source. We call this the frame lead. The sequencer therefore
plans in lane cycles only, and the units downstream of a lane route its results by the
frame's tag.

Triggers and windows
^^^^^^^^^^^^^^^^^^^^

The sequencer keeps, per camera, the number of complete lines in the current frame.
A line is complete in the cycle in which the input unit asserts line_end for it, and
the count then becomes line_number + 1. The count is cleared by the frame start
(pix_frame_start with pix_valid) and held at zero while the input unit asserts resync.

A trigger fires in the cycle in which a line_end makes both counts equal to the same
value N, where N is 32 or more and N - 32 is a multiple of the refresh interval (4 lines
with LANES = 2, 8 with LANES = 1). When both cameras end a line in the same cycle, that
cycle is the trigger. A trigger makes an estimate only if all of the following hold in
its cycle:

- CTRL.est_enable is set,
- neither camera is discarding (resync low for both),
- no estimate is running (est_pending low).

The last rule never acts at the nominal line period of 375 cycles. A trigger that it
rejects is lost, and no later trigger stands in for it.

The estimate of trigger N uses lines N - 32 to N - 1 of both cameras, counted from each
camera's frame start. Window row r (0 to 31) is line N - 32 + r, so row 0 is the oldest
line. Rows 2j and 2j + 1 come from row pair m = N / 2 - 16 + j, whose lines are 2m and
2m + 1. The trigger line number T = N - 1 is given on est_line from the trigger on, for
the blender. est_pending is high from the cycle after the trigger through the cycle of
the peak search's result_valid.

Once the window's last pair of each camera has had its row pass, an estimate always
runs to its result. A pair has had its row pass from the cycle in which the sequencer
takes it, although the input unit delivers its last column 38 cycles later. Nothing
that the pass reads changes in that time. A reset of the camera leaves the unit's
choice of slots and its read registers alone, since they follow the core reset only,
and a new frame's line 0, which may take the slot of the pair's even line after a
reset or a resync, writes each column after the pass has read it. A frame start, a
resync or a new pair of either camera does not change the window either, because the
ring slots that hold it are not written again until the
estimate has read them. A frame start or a resync of a camera whose last window pair
still waits for its row pass (at most about 40 cycles after the trigger) abandons the
estimate, because that pair would then be taken as an old-frame pair. No result is
then given, and est_pending falls.

Estimate with two lanes
^^^^^^^^^^^^^^^^^^^^^^^

Cycle 0 is the cycle in which the input unit asserts line_end for the trigger line of
the later camera. The table gives the lane input cycles of each pass and the memory
events that fix them, as measured in the engine's unit test. This is the worst case,
in which the later camera's last pair still waits for its row pass. The row pass
between I1 and I2 is always reserved, so the timing does not depend on whether a pair
takes it.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - what places it
   * - row pass of the later camera's pair N/2 - 1
     - 8 to 39
     - command in cycle 1, frame lead 7
   * - F, columns 0, 16, 1 to 15 of both cameras
     - 40 to 583
     - follows the row pass in the same forward pass
   * - last R written to u_xpose
     - 660
     - lane 48, ring 1, cross-power 24, transpose 4
   * - I1, k = 0 to 7 and 8 to 15
     - 611 to 866
     - first G write (cycle 661) follows the last R write
   * - last G written
     - 916
     -
   * - row pass of a pair that completed meanwhile
     - 883 to 914
     - 16 idle cycles on each side
   * - I2, rows n and n + 16
     - 931 to 1,186
     - first G read in cycle 927
   * - last surface value into the ring and the peak search
     - 1,235
     - lane 48, ring 1
   * - neighbourhood reads (ring port 1)
     - 1,241 to 1,249
     - PEAK_LATENCY 4, then one cycle in the ring
   * - result_valid
     - 1,254
     - ring read 2, ring and merge registers 2
   * - last packet word offered
     - 1,261
     - seven words, tready high

The input unit gives line_end one or two cycles after it receives the last pixel, so the
estimate time is at most about 1,263 cycles, and about 37 cycles remain against the
1,300-cycle limit.

Three constraints set the gaps:

- The trigger pair's bin 0 is written in cycle 57, and F reads the newest slot of
  column 0 in cycle 64. Bin 16 and the bins of column 1 follow in the same way, so F can
  follow the row pass without a gap.
- R and G share u_xpose port 0, so the first G write must follow the last R write.
  Every register added between the lane output and an R write moves I1 by one cycle,
  and so does every register between a G read and the lane input. The sequencer starts
  I1 at the earliest cycle that keeps the two apart.
- I2 reads G words that I1's last frame writes, so I2 may not start before cycle 927.
  The reserved row pass and its idle cycles put it there.

The lane itself allows frames of either direction back to back. We keep 16 idle cycles
between F and I1, around a row pass inside the estimate, and after I2, as the lane
interface asks for between passes.

Ring slots
^^^^^^^^^^

Each ring has 32 row-pair slots of 16 words in each macro. The sequencer keeps a write
pointer per camera, which steps by one slot for every row pass and is cleared only by
the core reset. At each frame start the pointer's value becomes the frame's base slot,
and pair m of the frame goes to slot (base + m) mod 32. Relative to the window's first
slot W (the slot of pair N/2 - 16), the ring holds:

.. list-table::
   :header-rows: 1

   * - slots
     - contents
   * - W to W + 15
     - the window of the running estimate, read in F
   * - W + 16 to W + 19
     - pairs that arrive during the estimate (at most two with two lanes, three with one)
   * - W + 20 to W + 27
     - correlation surface, slot W + 20 + (n mod 8) for rows n and n + 16
   * - W + 28
     - camera A's column spectrum in F, LANES = 1 only (ring A)

All slot numbers are modulo 32. Rows n = 0 to 7 of the surface are in ring A and rows
8 to 15 in ring B, in both lane configurations.

A frame start leaves the pointer where it is, so the new frame's pairs follow the old
ones and never reach a running estimate's surface. A ready pair of the old frame that
still waits at the frame start is recognized by its pair_m, which differs from the
number of pairs of the new frame passed so far. Its row pass is still made, so that the
input unit can release it, but it is written to the next free slot without taking it,
and the new frame's pair 0 overwrites it.

Row passes
^^^^^^^^^^

A row pass takes a pair when pair_ready is high and the lane is free at a frame
boundary. It reads columns 8 to 39 of both lines through rd_valid and rd_col, one a
cycle, and asserts pair_release in the cycle after the last read. The sequencer does not
look at the same camera's pair_ready again for 44 cycles, by which time the release has
taken effect. With two lanes, each lane takes its own camera's pairs, and outside an
estimate a pair starts in the cycle after pair_ready. During an estimate a pair waits
for the reserved slot between I1 and I2 or for the end of I2. Its lines then wait at
most about 500 cycles, within the three-line buffer of the input unit, which must take
the next line about 700 cycles after the pair completes.

Lane frames
^^^^^^^^^^^

Each frame carries an 8-bit tag, which the rings and the transpose unit use to route
the lane output.

.. list-table::
   :header-rows: 1

   * - tag bits 7:5
     - frame
     - bits 4:0
   * - 1
     - row pass of camera A
     - ring slot
   * - 2
     - row pass of camera B
     - ring slot
   * - 3
     - F column of camera A
     - k (0 to 16)
   * - 4
     - F column of camera B
     - k
   * - 5
     - I1 column
     - k (0 to 15)
   * - 6
     - I2 row pair
     - n (0 to 15)

I2 input
^^^^^^^^

For k = 1 to 15 the lane input is ``H[k] = G[k, n] + j G[k, n + 16]`` and for k = 17
to 31 it is ``conj(G[32 - k, n]) + j conj(G[32 - k, n + 16])``. Word 0 gives
``H[0] = Re G'[n] + j Re G'[n + 16]`` and ``H[16] = Im G'[n] + j Im G'[n + 16]``, where
G' is the folded k = 0 word. Each part of H is formed at 9 bits, saturated to 8 bits
(-128 to 127), and enters the lane as v * 256. The unit magnitude of R keeps every
part of G within -64 and 64, so the saturation acts only on inputs that the reference
model rejects as beyond 16 bits.

Region enables
^^^^^^^^^^^^^^

Every enable is a register of the sequencer and is high during the whole cycle before
each active edge of its region. All ten are set while the core reset is asserted, so
that the synchronous reset reaches every region, and stay set for four cycles after
it. From then on an enable is held only by work that is under way, as the table below
gives it, and never by an event that an idle block does not produce, so every region
closes once the block is idle. A level or pulse from a gated unit (line_end,
pix_frame_start, result_valid) is used only in a cycle whose edge reached that unit,
because a stopped region holds its outputs.

.. list-table::
   :header-rows: 1

   * - bit
     - region
     - open
   * - 0, 1
     - lane A, lane B
     - from the cycle in which a frame's first sample is presented (command + 7) until
       the cycle of its last output (command + 86)
   * - 2, 3
     - ring A, ring B
     - from the cycle of a frame command that passes through the ring until command + 92,
       and from nb_start for the neighbourhood reads; with LANES = 1 both rings follow
       every frame
   * - 4
     - cross-power
     - from the cycle in which the first F value is presented to it (first F command
       + 56, or + 59 with one lane) until the last R value has left it
   * - 5
     - transpose and peak
     - opens with the cross-power region and closes after result_valid, and is closed
       while est_pending is low (after the core reset, when no result is due)
   * - 6, 7
     - input A, input B
     - while the input FIFO's registered not-empty or the unit's busy is high, and from a
       row pass command until its pair_release has been taken
   * - 8
     - histogram
     - while either input region is open and for two cycles after, or while the
       histogram's busy is high
   * - 9
     - blend
     - the same with the blender's busy

Every region therefore closes when both cameras stop and their last lines have been
processed. The input unit's pair_ready and pair_m hold while its region is closed, so a
waiting pair is seen and its row pass reopens the region. A camera that starts again
raises its FIFO's not-empty, which is on the free trunk, and the sequencer opens the
input region in the next cycle.

The sequencer's own registers sit behind a gate of their own (u_gate_sequencer). It
closes once every region has been closed, no estimate is pending, both FIFOs are empty
and every busy output is low for 255 cycles, which outlasts every hold count above, so
no sequencer register would change while it is closed. A FIFO's not-empty opens it
again in the same cycle, and the input region still opens in the next. Only the idle
counter of that gate, the FIFOs' read sides and the input units' read-reset
synchronizers stay on the free trunk besides the estimate stream and the exchange
registers. The gate follows the idle power
measurement, in which the sequencer's 268 flops were the largest share left on the
free trunk with both cameras stopped.

One lane
^^^^^^^^

With LANES = 1 the single lane runs camera A's and camera B's column k in turn, with
ring A passing ring B's samples to the lane. Camera A's column spectrum is written to
ring A's slot W + 28 as it leaves the lane. Ring A reads it back once for every two
outputs of camera B's column (bins l and l + 16 share an address), so that both values
reach the cross-power unit 4 cycles after B's output. These reads take the cycles that
the column reads leave free, because F frames keep a 32-cycle grid and the frame lead
is odd. u_xpose port 0 then writes only R. I1 runs k = 0 to 15 (the R word's upper half
for k below 8, its lower half above), and I2 runs n = 0 to 15 through port 1.

Row passes take the lane at column boundaries in F (after camera B's frame, back to
back), before I1 frame 8, between I1 and I2, before I2 frame 8 and after I2. Inside I1
and I2 a row pass has 16 idle cycles on each side. The unit test at a camera offset of
120 cycles gives:

.. list-table::
   :header-rows: 1

   * - step
     - lane cycles
   * - row pass of the later camera's trigger pair
     - 8 to 39
   * - F, 34 frames and two row passes
     - 40 to 1,191
   * - I1, 16 frames and two row passes
     - 1,222 to 1,829
   * - I2, 16 frames
     - 1,846 to 2,357
   * - result_valid
     - 2,425
   * - last packet word offered
     - 2,432

Each row pass inside the estimate adds 32 cycles in F and 64 in I1 or I2. Over the
unit test's camera offsets of up to 300 cycles the estimate takes at most 2,496
cycles, within the 3,000 cycles of the 8-line refresh interval.
