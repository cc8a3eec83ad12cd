Transform engine schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs the transform engine from the free clk_core trunk. It counts the
complete lines of each camera, starts a row pass whenever a row pair is ready and its
lane is free, and starts an estimate at each trigger. Every lane frame is started by a
frame command from the sequencer, and the ring or transpose unit that feeds the lane
puts the frame's first sample on the lane input exactly 8 cycles after the command
(the frame lead), whatever the source. The sequencer therefore plans in lane cycles
only. Results leaving a lane are routed by the frame's tag, so no unit downstream of a
lane needs the sequencer's timing.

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
the blender.

Once made, an estimate always runs to its result. A frame start, a resync or a new
pair of either camera after the trigger does not change the window, because the ring
slots that hold it are not written again until the estimate has read them.

Estimate with two lanes
^^^^^^^^^^^^^^^^^^^^^^^

Cycle 0 is the cycle in which the input unit asserts line_end for the trigger line of
the later camera. The table gives the lane input cycles of each pass and the memory
events that fix them, for the worst case, in which the later camera's last pair is
still waiting for its row pass and a further pair must be taken between I1 and I2.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - rule that places it
   * - row pass of the later camera's pair N/2 - 1
     - 5 to 36
     - command in cycle 1, frame lead 4 for a row pass
   * - F, columns 0, 16, 1 to 15 of both cameras
     - 37 to 580
     - follows the row pass in the same pass
   * - last R written to u_xpose
     - 657
     - lane 48, ring 1, cross-power 24, transpose 4
   * - I1, k = 0 to 7 and 8 to 15
     - 608 to 863
     - first G write (cycle 658) follows the last R write
   * - row pass of a pair that completed meanwhile
     - 880 to 911
     - 16 idle cycles on each side
   * - I2, rows n and n + 16
     - 928 to 1,183
     - I1 start + 320
   * - last surface value into the ring and the peak search
     - 1,232
     - lane 48, ring 1
   * - neighbourhood reads (ring port 1)
     - 1,237 to 1,245
     - PEAK_LATENCY 4 after the last value
   * - result_valid
     - 1,250
     -
   * - last packet word offered
     - 1,257
     - seven words, tready high

The row pass between I1 and I2 is always reserved, so I2 starts at the same cycle with
or without it and the estimate time does not depend on the other camera's phase. The
estimate ends 1,257 cycles after line_end. With the input unit's own delay from the
last pixel to line_end, about 43 cycles remain against the 1,300-cycle limit.

Three constraints set the gaps:

- F reads the newest slot of column 0 in cycle 60 (lane time 67 less the 7-cycle read
  lead), after bin 0 of the trigger pair is written in cycle 54. Bin 16 and the bins of
  column 1 follow in the same way.
- R and G share u_xpose port 0, so the first G write must follow the last R write.
  Every register added between the lane output and an R write moves I1 by one cycle,
  and the same holds for every register between a G read and the lane input.
- I2 reads the G words of I1's last frame, which are written up to cycle 914.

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
8 to 15 in ring B, in both lane configurations. A frame start during an estimate leaves
the pointer where it is, so the new frame's pairs follow the old ones and never reach
the running estimate's surface.

Row passes
^^^^^^^^^^

A row pass takes a pair when pair_ready is high and the lane is free at a frame
boundary. It reads columns 8 to 39 of both lines through rd_valid and rd_col, one a
cycle, and asserts pair_release in the cycle after the last read. With two lanes, each
lane takes its own camera's pairs, and outside an estimate a pair starts in the cycle
after pair_ready. During an estimate a pair waits for the reserved slot between I1 and
I2 or for the end of I2. Its lines then wait at most about 500 cycles, well within the
three-line buffer of the input unit, which must take the next line about 700 cycles
after the pair completes.

Lane frames
^^^^^^^^^^^

Frames of one pass follow back to back. The lane rests for 16 cycles between F and I1,
between I1 and a row pass, between a row pass and I2, and after I2. A row pass and the
F frames that follow it form one forward pass. Each frame carries an 8-bit tag, which
the units use to route the lane output.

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
model rejects.

Region enables
^^^^^^^^^^^^^^

Every enable is a register of the sequencer and is high during the whole cycle before
each active edge of its region. All ten are set while the core reset is asserted, so
that the synchronous reset reaches every region, and stay set for four cycles after
it.

.. list-table::
   :header-rows: 1

   * - bit
     - region
     - open
   * - 0, 1
     - lane A, lane B
     - from the cycle before a frame's first sample until the cycle after its last
       output
   * - 2, 3
     - ring A, ring B
     - from a frame command to the ring until its last write, and during the
       neighbourhood reads; with LANES = 1 both rings follow the lane
   * - 4
     - cross-power
     - from the cycle before the first F value reaches it until its last output
   * - 5
     - transpose and peak
     - from the estimate's first F command until result_valid
   * - 6, 7
     - input A, input B
     - while the input FIFO's registered not-empty or the unit's busy is high, and
       during a row pass of the camera
   * - 8
     - histogram
     - while either input region is open and for two cycles after, or while the
       histogram's busy is high
   * - 9
     - blend
     - the same with the blender's busy

Every region therefore closes when both cameras stop and their last lines have been
processed. A camera that starts again raises its FIFO's not-empty, which is on the free
trunk, and the sequencer opens the input region in the next cycle. A level or pulse
from a gated unit is used only in a cycle whose edge reached that unit, because a
stopped region holds its outputs.

One lane
^^^^^^^^

With LANES = 1 the single lane runs camera A's and camera B's column k in turn. Camera
A's column spectrum is written to ring A's slot W + 28 as it leaves the lane, and ring A
reads it back for each bin of camera B's column as that leaves the lane, so that both
reach the cross-power unit in the same cycle. u_xpose port 0 then writes only R. The
single lane's I1 runs k = 0 to 15 (the R word's upper half for k below 8, its lower
half above), and I2 runs n = 0 to 15 through port 1. Row passes take the lane at column
boundaries in F, after I1 frames 7 and 15, and after I2 frame 7.

.. list-table::
   :header-rows: 1

   * - step
     - lane cycles (no row pass inside the estimate)
   * - row passes of the trigger pairs
     - 5 to 68
   * - F, 34 frames
     - 69 to 1,156
   * - I1, 16 frames
     - 1,186 to 1,697
   * - I2, 16 frames
     - 1,714 to 2,225
   * - last packet word offered
     - about 2,300

Each row pass taken inside the estimate adds 32 cycles in F, or 64 in I1 and I2. With
the three to four pairs that arrive during an estimate the result is about 2,560
cycles, within the 3,000 cycles of the 8-line refresh interval.
