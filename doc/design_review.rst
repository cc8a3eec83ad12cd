Siarnaq-PCS design review
=========================

The plan was reviewed twice before the RTL was written, each time by working concrete
cases through it. Rows DR-1 to DR-11 come from the first review, which read the plan
against the statement of work for ordinary operation, limits and errors, and the
budgets, and the plan was changed for every one. Rows R2-1 to R2-6 come from the second
review. Rows R2-7 to R2-20 are faults found later by reading the specification against
the RTL, the testbench and the floorplan scripts, and rows R2-21 on are faults of
release 1.0's sign-off flow and hand-off views. Rows ECO-1 to ECO-5 come from the
review of the release 1.2 ECO plan (minimum peak value), rows L2-1 to L2-4 from the
release 1.3 plan of the two-lane grade, rows R4-1 to R4-5 from the release 1.4 plan
of spare cells and a metal-only ECO, and rows R5-1 to R5-4 from the release 1.5 plan of
the 90 MHz grade, each in a table of its own at the end.

The testbench runs are named by their plusargs and the case inside them, as the
top-level testbench and the bench list of the design description hold them. The
design is built at LANES = 1, its default, for ``make bench``, and at LANES = 2 for
``make bench-lanes2``, with each lane count's own expected files. The result column
is that of release 1.1 (commit f4155ab). Its clean sign-off run (run record signoff_08)
ran the sign-off command's bench check (the twelve runs at LANES = 1 on the RTL and
from three start states on the netlists), its crossing check, the whole layout flow and
the project's own checks. ``make bench-lanes2`` and ``make model-check`` were run on
the same commit, and every run passed.

Review table
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - The 3 x 3 neighbourhood was to be held in registers. A peak at row 1, column 15
       needs surface row 16, which left lane B about 224 cycles earlier, so about 3,200
       flops or a rerun of 100 cycles (1,350 cycles in all) would be needed.
     - high
     - I2 writes the surface into free row-pair slots of the rings through port 0, and
       N reads the nine values back through port 1.
     - ``+test=dx_and_peaks``, case peak_edges: peaks in rows 15, 16, 31 and 0 and
       columns 31 and 0, every packet word against the model
     - fixed, passes
   * - DR-2
     - With an applied along-track shift of 8 lines only 16 cycles are left for the
       camera offset, the cross-track wait and the pipeline. Camera B 190 cycles behind
       A with dy = -8 gives a latency of 8 lines plus 200 cycles.
     - high
     - The applied shift is clamped to -7 to 7 lines, dy is reported unclamped with a
       clamp flag, and the offset between the cameras is bounded at 300 cycles.
     - ``+test=dy_limits``: dy of -8, 8, 11 and -12 at an offset of 150 cycles, the
       latency of every output pixel and the packets' clamp flags
     - fixed, passes. No top-level case combines the clamped shift with the full
       300-cycle offset, which is the worst case.
   * - DR-3
     - Two buffered lines per camera overflow when one camera leads by more than about
       150 cycles, because a pair that completes during an estimate waits for the gap
       between I1 and I2.
     - medium
     - Three windowed lines per camera. With one lane, row passes take the lane at
       column boundaries.
     - ``+test=camera_offsets``: cases offset_a_leads and offset_b_leads (300 cycles each
       way over several estimates), every line and packet against the model
     - fixed, passes
   * - DR-4
     - u_hist takes one increment a cycle, but aligned cameras deliver two pixels a cycle
       for about 45 cycles, and the end-of-period scan holds both ports for about 260
       cycles while the next strips arrive.
     - medium
     - A 32-entry queue per camera ahead of u_hist, forwarding between back-to-back
       increments of one bin, and a one-pass read-and-clear scan. The specification
       states which lines a period counts.
     - ``+test=histogram``, case histogram: PERCENTILES and GAIN_APPLIED of every period
       and the pixels of every camera B line against the model; case hist_reset, written
       by the testbench: the first period after a core reset, one line of equal pixels
       at a low percentile of 1/256
     - fixed, passes
   * - DR-5
     - With LANES = 1, u_xpose port 0 needs two writes a cycle for 24 of every 64 cycles
       of F, and the two-line buffer loses line 10.
     - medium
     - Camera A's column waits in a free slot of ring A (W + 28). Row passes take the
       lane at column boundaries, for about 2,560 of 3,000 cycles.
     - every run of ``make bench``, which builds LANES = 1; ``+test=workload`` gives
       FIGURE refresh_lines 8
     - fixed, passes
   * - DR-6
     - The input FIFOs' read sides sat behind the input regions' gates. After both
       cameras stop, a restarted camera's write pointer never reaches clk_core, the FIFO
       fills and the block stays idle until reset.
     - high
     - Each FIFO's read pointer, write-pointer synchronizer and not-empty flag stay on
       the free trunk, and the sequencer opens the input region on the registered
       not-empty. The FIFO holds 16 entries.
     - ``+test=idle_restart``, case idle: both cameras stop until every region closes,
       then A restarts alone, B alone, then both; ``+test=idle_power`` for the activity
     - fixed, passes
   * - DR-7
     - A reset of one domain cleared only its own FIFO pointer. A write pointer that
       jumps from Gray 11110 to 00000 can be captured as 10000, so 11 stale entries with
       old line and frame starts are read, and rst_core_n alone leaves the read side
       seeing 20 entries in a 16-entry FIFO.
     - high
     - Either reset clears both pointers and both synchronizers. The write side clears
       at once, the read side follows through its own synchronizer, and the core side
       discards data until the camera's next frame start.
     - ``+test=resets`` with ``+seed=1``, ``+seed=2`` and ``+seed=3``: each reset alone
       and all four together in mid-line at their minimum length, in consecutive cycles
       over the three seeds, from a random start state, with the following lines
       checked against the model and an access in the first cycle after release
     - fixed, passes
   * - DR-8
     - With dx = -16 the ramp still gave camera B a weight of 68% to 100% on columns 32
       to 47, where B has no pixel.
     - high
     - The ramp runs from max(0, dx) to 47 + min(0, dx), and camera A alone is used
       outside it.
     - ``+test=dx_and_peaks``, case dx_edges: dx of -16, -1, 1 and 15, every output
       pixel against the model; case texture_shift, written by the testbench: dx 10
       from a shifted noise texture and the weight of every column at that shift;
       ``+test=backpressure``, case ramp, written by the testbench: the weight of every
       column at dx 0 and the camera B line used, across a stall into camera B's next
       frame
     - fixed, passes
   * - DR-9
     - Folding column 16 into word 0 at the end of F needed port 1 in cycles 664 to 695,
       while I1 reads port 1 from cycle 648, so the estimate took 1,325 cycles.
     - high
     - F runs columns 0, 16, 1 to 15, so the fold reads R[0] while port 1 is idle, and
       the first G write of I1 follows the last R write.
     - ``+test=workload``: FIGURE estimate_cycles, checked on every packet against
       1,300 cycles per 4 lines
     - fixed, passes: 1,274 cycles at LANES = 2, 2,445 at LANES = 1 (limit 2,600)
   * - DR-10
     - Packing two arbitrary rows into one I2 frame needs one word of each row for
       every input, four reads a cycle for two lanes against two ports, or a buffer of
       1,024 flops per lane.
     - medium
     - I1 writes {G[k, n], G[k, n + 16]}, I2 packs rows n and n + 16, and each lane
       reads one word a cycle from its own port.
     - ``+test=workload``: estimate cycles and every packet against the model; the
       model's check of the packed inverse (``make model-check``)
     - fixed, passes
   * - DR-11
     - Every macro has pins on all four sides, so a macro flush with a die edge blocks
       its address, clock and select pins, and 40 um channels at both ends push the
       ring rows past the clock pins at x = 1,475 um.
     - medium
     - A channel of at least 25 um on every pin side that faces a die edge, two for
       corner macros, and ring rows of 1,461.2 um.
     - ``make check-floorplan`` in CI (macro channels, orientation, pin sides); the
       routed layout of ``make final``
     - fixed, passes: the floorplan check in CI and the own final floorplan check of
       signoff_08, and sign-off's routing check with no violation
   * - R2-1
     - A new along-track shift applied at once by moving the read point of the line
       delays skips output lines or sends them twice. A step of dy from -3 to 6 skips
       nine lines, and the step back repeats them.
     - high
     - Fixed. The output is every stored line of camera A once and in order, and the
       applied dy moves by at most one line per output line, between lines. Lines of
       camera B may be used twice or skipped instead.
     - ``+test=web``, case shift_change (dy steps of 5, -8 and 9 lines) and
       ``+test=dy_limits``: the pixel sink checks every output line in order
     - fixed, passes
   * - R2-2
     - An asynchronous reset of one domain clears flops at an arbitrary time, so flops of
       another running domain that sample them (the bank's CTRL and HIST_PERIOD in
       clk_core, the core images in clk_cfg) can go metastable or take a torn value.
     - high
     - Fixed. In clk_core and clk_cfg every reset is synchronized on both edges and acts
       as a synchronous clear, so every cleared path is timed. On the pixel side the
       FIFO write side clears asynchronously, and the read side uses the write pointer
       only one stage after its own reset has taken effect.
     - ``+test=resets`` with ``+seed=1`` to ``+seed=3``; the clock-domain crossing check
       of sign-off
     - fixed, passes: the resets runs and sign-off's crossing check (6 of 6) in
       signoff_08
   * - R2-3
     - Bins without cross-power, normalized to a unit phasor, add noise phasors of full
       weight. On a web of stripes along the motion most bins are empty, and the sum
       gives a false peak at (0, 0).
     - high
     - Already handled. R is zero where both parts of P lie strictly between -256 and
       256 (cross-power arithmetic, zero rule), and a peak value of zero or less is
       flagged as no estimate.
     - ``+test=web``, case stripes (82% to 83% of the bins zeroed in the model), every
       packet against the model
     - passes
   * - R2-4
     - The folded word R[0] + j R[16] adds two values, and with 8-bit parts of magnitude
       up to 127 a sum such as 100 + 100 overflows.
     - medium
     - Already handled. R has magnitude 63, and over all 4,096 CORDIC direction
       sequences every part lies within -63 and 63, so each part of the folded word
       stays within -126 and 126 (memory word formats).
     - ``+test=web``, case fold; the model's check of the largest folded part (126)
     - passes
   * - R2-5
     - After a FIFO reset the core side resumes at the camera's next line start. That
       line is numbered 0, so the two cameras' line numbers and the window pairs no
       longer match until the next frame.
     - high
     - Fixed. After a reset of either side the camera's data is discarded until its
       next frame start, no estimate is made while either camera is discarding, and B's
       lines are missing for the blender until then.
     - ``+test=resets``, all three seeds: lines and packets after each reset against the
       model
     - fixed, passes
   * - R2-6
     - HIST_PERIOD had no upper limit. On a uniform web all 48 pixels of a line fall in
       one bin, so a period of 1,366 lines or more wraps the 16-bit count and the
       percentiles jump.
     - medium
     - Fixed. The period is 1 to 1,365 lines, a write of 0 stores 1 and a write above
       1,365 stores 1,365.
     - ``+test=histogram``, case hist_limit (HIST_PERIOD written as 2,000, a bin filled
       to 65,520); ``+test=backpressure``, register field checks
     - fixed, passes. hist_limit runs at 160 cycles a line, faster than the line rate
       that the specification assumes.
   * - R2-7
     - The schedule gave the frame lead as exactly 8 cycles from command to lane input
       for every source, but its two-lane table placed the row pass with a lead of 4,
       and the ring's row pass was built for 6, so the table's cycle numbers and the
       margin derived from them could not all hold.
     - low
     - Fixed. The schedule now gives one frame lead of 7 cycles and cycle tables
       measured in the engine's unit test, which leave about 37 cycles of margin with
       two lanes.
     - ``+test=workload``: FIGURE estimate_cycles
     - fixed, passes
   * - R2-8
     - The specification included a register section that did not exist, so nothing
       specified what rst_cfg_n alone does or its minimum length. The 5-cycle minimum of
       the other resets is too short for it. A low pulse of 66.7 ns can span only two
       clk_cfg rising edges, and the first may be lost to metastability in the
       two-flop synchronizer, so the bank is never cleared.
     - medium
     - Fixed. The register bank section gives a minimum of 3 clk_cfg cycles (80 ns),
       states that rst_cfg_n alone returns the bank to its reset values and abandons
       any transfer without a response while the core runs on, and gives the order of
       a read and a write that meet.
     - ``+test=resets``, case resets (rst_cfg_n alone, an access in the first cycle
       after release)
     - fixed, passes
   * - R2-9
     - The histogram section said both that line P of each camera is not counted and
       that the next period begins with each camera's first line that starts after the
       scan. At 375 cycles a line, the later camera's line P starts about 333 cycles
       after its line P - 1 ends, after a scan of about 320 cycles, and at a slower line
       rate much later, so the two rules gave different counts. The model and the
       histogram RTL skip line P.
     - low
     - Fixed. The histogram section now says once that a camera's next period begins
       with its line after line P, and that the line rate and the offset bound keep
       that line after the scan.
     - ``+test=histogram``, case histogram, PERCENTILES of every period against the
       model
     - fixed, passes
   * - R2-10
     - The keep-out is an island inside the block. The process monitor and thermal
       sensor placed in it need signal wires and a supply, but the block routes signals
       on met1 to met4 all around it and carries its supply on met5, and offers no
       feed-through port or channel to a die edge.
     - medium
     - Fixed in the floorplan. The keep-out is closed to the block on met1 to met4,
       its supply straps included, and left open in the abstract, while the met5
       straps of both supply nets cross it for the sensor to tap. A corridor of 24
       met3 tracks runs flush with the keep-out's north edge to the block's east edge,
       with no rows, cells or met3 wires of the block in it. The integration notes
       give its coordinates.
     - ``make check-floorplan`` in CI (the corridor is found, no block wire or strap
       lies in the keep-out on met1 to met4 or in the corridor on met3, and a copy
       with a met3 wire across the corridor is refused); the own final floorplan check
       on the routed layout; the abstract's read-back in ``make views``
     - fixed, passes in signoff_08; the abstract's read-back of ``make views`` on
       its layout
   * - R2-11
     - With dy = -7, an output line within the last 7 lines of camera A's frame needs
       camera B's line y + 7, which its frame does not have. The blender learned that the
       line is missing only at camera B's next frame start. With two blank line periods
       before that frame, output line 61 of peak_edges left 3,120 cycles after its
       earliest input against the bound of 3,016 (8 lines plus 16 cycles).
     - medium
     - Fixed. Camera A's frame counts as ended when no line of camera A has started for
       256 cycles longer than the spacing of its last two line starts, and B lines
       beyond camera A's last line are then missing. This needs both cameras' frames to
       hold the same number of lines.
     - ``+test=dx_and_peaks``, case peak_edges, latency of every output pixel
     - fixed, passes
   * - R2-12
     - The specification fixed neither the length of the end-of-period scan nor which
       line of camera B first takes a period's gain and offset when the scan ends as that
       line starts. In the histogram case output line 16 was blended with period 0's
       gain in the model and with the reset values in the block.
     - low
     - Fixed. The scan and the gain take at most 350 cycles, the new values take effect
       once both cameras have started line P, and period k's values apply exactly from
       line 0 of camera B's period k + 1.
     - ``+test=histogram``, case histogram, every output pixel against the model
     - fixed, passes
   * - R2-13
     - The statement of work asks for each estimate in at most 1,300 core cycles and
       accepts one lane with a refresh every 8 lines. The block is built with one lane
       (about 41,000 cells in synthesis against the planned 38,000), and its
       estimate then takes 2,445 cycles in the workload run.
     - medium
     - Closed. The statement of work accepts one to two lanes and says that with one
       lane the refresh falls to every 8 lines, so the 1,300 cycles hold per 4 lines
       of refresh. The specification holds 1,300 cycles per estimate with two lanes
       and 2,600 with one, and the sign-off goal on estimate cycles per 4 lines judges
       the figure. LANES = 2 meets 1,300 cycles per estimate (1,274 in the workload
       run) at about 7,000 cells more.
     - ``+test=workload`` at both lane counts; the sign-off goals
     - closed, passes in signoff_08: 2,445 cycles every 8 lines, 1,222.5 per 4 lines
   * - R2-14
     - With both cameras stopped from reset on, the transpose and peak region stays
       open, because its enable waits for a peak result that never comes. The free
       trunk, the pixel flops on their running clocks and the clock trees keep
       switching too. Standard cells draw 10.17 mW against 33.61 mW in the workload
       (30.2% against 15%).
     - high
     - Fixed. The transpose and peak region's enable holds only while an estimate is
       pending, synthesis gates the clocks of enabled registers, the input FIFO storage
       is clocked only in cycles that write it, and the sequencer's own registers sit
       behind a gate that stops after 255 idle cycles (R2-19). The pixel clocks keep
       running, as a stopped camera's receiver clock does.
     - ``make check-idle-power`` with ``+test=workload`` and ``+test=idle_power``
     - fixed, passes: 13.0% (2.664 against 20.529 mW) at ss_100C_1v60 in signoff_08
   * - R2-15
     - After a reset of minimum length m_axis_pix_tlast and m_axis_pix_tuser stay
       unknown in a four-state simulation, because the blender's output stage drives
       them from storage without a reset.
     - medium
     - Fixed in the RTL. tlast and tuser are qualified by tvalid, and all twelve bench
       runs still pass.
     - ``make check-reset-outputs``, on the RTL and the netlist
     - fixed, passes on the RTL and the netlist in signoff_08
   * - R2-16
     - Every clk_core register is cleared synchronously, two edges after the
       synchronizer sees rst_core_n. In a gate-level run from an all-ones start state
       m_axis_est_tvalid is high at the first clk_core edge, and the sink takes a
       one-word packet before the reset reaches the register.
     - medium
     - Fixed in the specification and the testbench. The synchronous clear is kept,
       because it keeps every cleared path timed (R2-2). The specification defines the
       outputs only from the third edge of their clock after the reset falls, the
       integration notes ask the chip to respect that, and the testbench judges no
       stream beat before the first reset has reached the stream registers.
     - sign-off's gate-level runs of every test from the start states seed2, seed3 and
       all ones
     - fixed, passes: 24 of 24 gate-level runs in signoff_08
   * - R2-17
     - In the gate-level idle_power run, with both cameras stopped, two or three pixels
       leave the pixel stream from every start state and on both netlists, while the RTL
       run of the same test passes.
     - medium
     - Same cause as R2-16. The pixel stream's valid holds its power-up state until the
       synchronous clear lands, and the sink counted those beats as pixels. It was
       reproduced on the RTL from random and all-ones starts, where it went once the
       sink judged nothing before the first reset had acted.
     - sign-off's gate-level run of ``+test=idle_power``; the RTL bench from random and
       all-ones starts
     - fixed, passes in signoff_08
   * - R2-18
     - The blender counted the gap since camera A's last line start on the blend
       region's gated clock. With the region closed between lines the count ran short
       (111 cycles for a spacing of 375), camera A's frame was taken as ended 5 cycles
       before its next line, and line 76 of the two-lane histogram case went out as
       camera A alone. Found by comparing the block with the reference model.
     - medium
     - Fixed. The gap is counted on the free trunk, restarted by a toggle from the gated
       side.
     - ``make bench-lanes2``, ``+test=histogram``
     - fixed, passes at both lane counts
   * - R2-19
     - Architecture change after the plan. With every region closed the sequencer's 268
       flops were the largest clocked load left on the free trunk, and idle power stood
       at 16.1% of the workload's. Stopping them must not delay a restarted camera, and
       no sequencer register may change while its clock is stopped.
     - medium
     - The sequencer's registers sit behind a gate of their own, closed once every
       region has been closed, no estimate is pending, both FIFOs are empty and every
       busy output is low for 255 cycles, which outlasts every hold count. A FIFO that
       fills opens it in the same cycle, so the input region still opens in the next.
       STATUS.core_idle shows the stopped state.
     - ``+test=idle_restart`` (both cameras stopped, then each restarting alone), the
       idle run's STATUS check, all runs at both lane counts and from random starts,
       the engine unit test
     - fixed, passes
   * - R2-20
     - Found while killing the surviving mutants. A camera B line that starts in the
       cycle in which the blender settles the B slot of the next output line (its CHECK
       state) was stored into that slot, because the output line's protection of its
       slot began one cycle later. Under a long stall of the pixel stream, with camera B
       21 lines ahead, output line 11 of the sweep went out blended with B line 32 from
       its second pixel on, and pix_overflow did not pulse.
     - high
     - Fixed in the RTL after the freeze, since a failing test gave the reason. The
       B line is refused in that cycle too, as one that meets the output line being
       sent, and pix_overflow pulses.
     - ``+test=backpressure``, case ramp_race (twenty release offsets of the pixel
       stream around the B line start; every line keeps its own B line with a
       pix_overflow pulse or goes out with camera A alone)
     - fixed, passes in signoff_08 and at LANES = 2; the case failed at one offset
       on the frozen blender
   * - R2-21
     - Release 1.0 was named as commit fa19229, but its sign-off record was committed
       later, in 270b432. fa19229 holds the record of signoff_05, whose setup slack
       (+0.295 ns) and cell count (39,353) lie outside 2% of the rebuilt layout's, so
       ``make signoff`` on a clean checkout of it fails the record check.
     - medium
     - A release is now a commit that holds its own ``runs/signoff.csv``. The record is
       committed first, and ``make signoff`` and the release run are then run on a
       clean checkout of that commit.
     - sign-off's record check in ``make signoff`` on a clean checkout of f4155ab
     - fixed, passes in signoff_08
   * - R2-22
     - The GDS carried the placement blockages of the keep-out and the corridor as two
       shapes on layer 14/0, which the kit does not name. A chip's stream-in refuses
       such a layer or drops it without a word.
     - medium
     - The GDS merge reads a copy of the platform's layer setup that leaves the
       placement blockages out.
     - the GDS layer read-back of ``make views``, which fails on any layer or datatype
       that the kit's layer properties do not name and must refuse a copy with one
       shape on 14/0
     - fixed, passes in signoff_08
   * - R2-23
     - The constraints set no transition limit on clock paths, and the own clock-slew
       check passed while it judged nothing. The clk_cfg root had 0.508 ns at
       ss_100C_1v60, behind a clkbuf_2 of the clk_cfg balance 196 um away.
     - medium
     - Both modes limit clock-path transition to 0.30 ns, derived in the floorplan
       notes (Clock transition). The trees are built to 0.285 ns, the clk_cfg balance
       uses clkbuf_8, and the check fails on a clock without a limit.
     - the own clock-slew check at three corners in both modes, with its run under a
       0.10 ns limit, and sign-off's electrical check, which reads the limit from the
       constraints
     - fixed, passes in signoff_08: worst clock-tree pin 0.271 ns at ss_100C_1v60
   * - R2-24
     - Only the placed netlist was proved equal to the RTL. Sign-off's rtl check left
       505 of its compare points to random cycles, so the clock trees, the repair and
       the ECO stage were not covered by a proof.
     - medium
     - ``make signoff`` proves the netlist of the final layout equal to the RTL with
       the equivalence checker, in functional mode with scan held, and fails on any
       undecided point.
     - the own final-equivalence check, with its damaged copy
     - fixed, passes in signoff_08: all 551 compare points proved

Release 1.2 ECO
---------------

The plan for PEAK_MIN, made as a functional ECO on the routed layout of release 1.1,
was read against the statement of work and the released design in the same way. Each
fault below was shown with a concrete case, and the plan was changed for every one. The
covering items are those of the ECO configuration, ``signoff/siarnaq_pcs_peak_min.toml``,
and of its run record, eco_01_peak_min. The status column gives the results on the ECO
layout of release 1.2, which that run record signs off, and of the testbench on the
patched copy (Siarnaq-PCS verification notes, Release 1.2 testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - ECO-1
     - The new flops were to go on the nearest clk_cfg leaf, which is most often behind
       u_gate_bank, u_gate_hold or u_gate_read. None of their enables opens for a write
       to 0x030, so a write of 0x0100 to PEAK_MIN is answered with OKAY and not stored,
       and a flat strip with a peak of 0x0040 still moves the shift. Behind u_gate_hold,
       which does not open for the reset, rst_cfg_n would not clear the register either.
     - high
     - The 15 flops run on the free clk_cfg clock with a load enable, in the RTL patch
       and in the ECO alike.
     - the testbench's PEAK_MIN tests on the RTL and on the ECO netlist (sign-off's
       gatesim on the ECO configuration): a write, its read-back and its use, and
       rst_cfg_n alone clearing it; sign-off's equiv on the ECO configuration over the
       15 registers
     - fixed, passes in eco_01_peak_min. The PEAK_MIN tests (peak_min_race,
       peak_min_reset, textureless, register fields) pass on the RTL, and sign-off's
       gatesim passed 24 of 24 items on the patched synthesis and the ECO netlist.
       Sign-off's equiv proved the ECO netlist equal to the patched synthesis, and the
       own final equivalence proved it equal to the patched RTL (551 compare points).
       The flops are on the free clk_cfg clock, and the own clock-regions check found
       all 15 among the 103 clk_cfg exchange flops.
   * - ECO-2
     - 15 more sinks (about 27 fF of clock pins and 20 to 50 fF of wire) on a clkbuf_8
       leaf at 141 ps at tt_025C_1v80 give 0.18 to 0.26 ns there and 0.33 to 0.41 ns at
       ss_100C_1v60. That is past sign-off's 150 ps and the 0.30 ns clock-path limit,
       and the leaf's exchange flops arrive 0.09 to 0.14 ns later against 0.114 ns of
       skew margin.
     - high
     - The new flops get one new clock buffer of the leaf type, tapped at the depth of
       a free clk_cfg leaf so that they arrive with the other exchange flops, and are
       placed beside the bank.
     - the own clock-slew and clock-regions checks and sign-off's clocks and electrical
       checks on the ECO layout
     - fixed, passes in eco_01_peak_min. The new leaf is a clkbuf_16, the strongest
       cell among the free clk_cfg leaves, beside the free leaf clkbuf_leaf_7_clk_cfg on
       its branch. The worst clk_cfg clock pin is at 0.270 ns and clk_core's skew is
       0.501 ns, and sign-off's clocks (28 of 28) and electrical (19 of 19) checks pass.
       The first ECO layout hung the leaf 155 um from the branch's clkbuf_2, and the own
       checks failed it on 0.411 ns of slew and 0.734 ns of clk_core skew.
   * - ECO-3
     - The ECO configuration reused the design description of release 1.1, which names
       rtl/. The rtl check would then compare a netlist that answers OKAY at 0x030 with
       an RTL that gives SLVERR there, bench and mutants would never exercise PEAK_MIN,
       the own final-equivalence check would compare with release 1.1, and the planted
       fault of the reset-output check would match no file.
     - medium
     - The ECO has its own design description (``eco/peak_min.json``), which names the
       patched copy under ``build/peak_min/src/``. The own checks take their RTL list,
       synthesis file list and planted-fault sources from variables, which are set to
       the patched copy for the ECO layout.
     - sign-off's bench, gatesim, mutants, coverage, rtl and equiv on the ECO
       configuration; each own check refusing its damaged copy on the ECO layout
     - fixed, passes in eco_01_peak_min. Bench, gatesim, mutants (28 of 30, 18 of
       20), coverage (98.02% of lines, 95.86% of branches), rtl and equiv pass on the
       ECO configuration. Every own check ran on the ECO layout with the patched copy's
       RTL list, file list and fault sources, and refused its damaged copy.
   * - ECO-4
     - The plan said that every release 1.1 test keeps its outcome. A boundary write of
       0xFFFF_FFFF to 0x030 expects SLVERR, now gets OKAY and sets min_peak to 32,767,
       after which every estimate is flagged.
     - medium
     - The unmapped range starts at 0x034, and the boundary tests move there. The
       compatibility claim covers only the no_estimate rule at min_peak = 0, not the
       register map.
     - the testbench's boundary case at 0x034; every release 1.1 case run on the
       patched copy with PEAK_MIN at its reset value (sign-off's bench on the ECO
       configuration)
     - fixed, passes in eco_01_peak_min. The boundary tests expect SLVERR from 0x034,
       and every release 1.1 case passes on the patched copy with PEAK_MIN at its reset
       value.
   * - ECO-5
     - Fillers and decaps that give way to the new cells were to be named in the
       except list of the frozen table. Sign-off's placement item skips physical cells,
       so such an entry matches no change and fails the frozen check.
     - medium
     - No except entry. The removed fillers and decaps are listed in the run record of
       the ECO.
     - sign-off's frozen check on the ECO configuration; run record eco_01_peak_min
     - fixed, passes in eco_01_peak_min. The frozen table has no except entry, and
       the frozen check passed on placement, pins, pin order and outline with 171 cells
       added and none moved. The removed fillers are listed in the run record.

Release 1.3 two-lane grade
--------------------------

The plan for the two-lane grade, siarnaq_pcs_lanes2, was read against the statement
of work and the released design, and its budgets were worked again. Two faults were
shown and the plan carries their fixes. One reported fault did not stand, and row L2-1
gives the reason. Row L2-4 is a fault of the flow found in the grade's first layout.
The covering items are those of the grade's configuration,
``signoff/siarnaq_pcs_lanes2.toml``, of its own checks and of its run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - L2-1
     - Reported: 589,046 um2 of cells and 2,019,951 um2 of macros at 45% need
       5.798 mm2, so a die of 3,072 x 1,920 um (5.898 mm2) would start at 44.2%, and the
       locked die area would exclude the 45% die.
     - none (not a fault)
     - No change. Utilization is taken over the core, which sits 10 um inside the die
       on every side, as in release 1.1. The grade's core of 3,052 x 1,900 um is
       5.799 mm2, so it starts at 45.0%. The keep-out is a fifth of the die height
       (384 um), as in release 1.1.
     - the own floorplan check (utilization over the core) and sign-off's goal on
       die_area_um2
     - not a fault. In signoff_10 the own floorplan check gives 45.0% over the core at
       the floorplan (3,052 x 1,900 um), and sign-off's goals pass with a die of
       5,898,240 um2 (5,839,000 to 5,958,000).
   * - L2-2
     - The grade's copy changed only the LANES default, so both grades would hand off a
       LEF macro, GDS top cell, Liberty cell and netlist module named siarnaq_pcs, of
       3,018 x 1,886 um and 3,072 x 1,920 um with different pins and timing. A chip
       library holding both, or a hand-off mixing one grade's LEF with the other's
       GDS, takes the wrong abstract with no error, and a merge reading both finds two
       structures of one name.
     - medium
     - The top module is renamed siarnaq_pcs_lanes2 in the step that sets LANES, with
       the bench's instance. ``make views`` fails when the two grades' names match.
     - ``make views``, reading back both grades' views, and its refusal of a copy whose
       names match
     - fixed, passes in signoff_10. The grade's views are named siarnaq_pcs_lanes2,
       the names check passed on its LEF, GDS, netlists and Liberty, and it refused a
       copy of the grade's abstract whose macro is named siarnaq_pcs.
   * - L2-3
     - Sign-off had never run mutants or coverage at LANES = 2 (lane B's instance, the
       lockstep F control, lane B's I2 reads on u_xpose port 0, lane B's region
       enable). With the testbench locked, a survivor there, such as a mutant on lane
       B's clock enable that only costs power, would need a test that no rule of the
       plan allows, so the check could only fail.
     - medium
     - A survivor or coverage hole that needs a new test stands in ``tb/pending`` with
       the test it needs and its reason, and waits for a later testbench change. The
       design and the draw never change to remove it.
     - sign-off's mutants and coverage on the grade's configuration; the rows of
       ``tb/pending``, listed in the README
     - open as planned. In signoff_10 the grade's mutants (27 of 30, 17 of 20) and
       coverage (97.47% of lines, 95.26% of branches) pass. Six mutants survive: the
       four of release 1.2, with the same reasons, and mutants 0 and 90, which stand
       in ``tb/pending`` with the test that each needs (run record lanes2_function).
   * - L2-4
     - Lane B's regional gate is the only one inside a generate block
       (``g_gate_lane_b.u_gate_lane_b.u_cell``). The gate pattern of release 1.1's flow
       did not take it, so the grade's first layouts left it to the tree builder as an
       ordinary sink and did not fix it on the trunk, and lane B's 1,913 flops hung off
       an unplanned tap.
     - low
     - The flow finds the regional gates by a pattern that takes a generate block's
       prefix, and fixes lane B's gate on the trunk in the south band. The pattern finds
       the same nine gates on the one-lane layout.
     - the tree step's gate list and the own per-region clock report on the grade;
       the one-lane final DEFs rebuilt byte-identical
     - fixed, passes in signoff_10. Ten regional gates are fixed on the trunk, lane
       B's at (1,535.9, 571.2) for 1,913 sinks. The clock report shows lane B's
       region, and both one-lane final DEFs rebuilt from the release commit are
       identical to release 1.2's.

Release 1.4 spare cells and metal-only ECO
------------------------------------------

The plan for spare cells in the two-lane grade's layout and a metal-only ECO that makes
the grade's ID read 0x5043_5302 (configuration siarnaq_pcs_lanes2_id) was read against
the statement of work, the released design and the sign-off command's closing notes.
Five faults were shown, each with a concrete case, and the plan carries their fixes.
The covering items are those of the grade's configuration, of the ECO's,
``signoff/siarnaq_pcs_lanes2_id.toml``, of the own checks and of run records lanes2_03
(the layout with spares) and lanes2_04 (the ECO). Where a result comes from the release
run, the row names run record signoff_11 and the check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R4-1
     - Each island was to hold a D flop with its clock tied low. The flow's constraint
       check then finds about 90 unclocked register pins and stops the grade's flow
       after placement, sign-off's constrained check needs a clean constraint report,
       and the floorplan check and the clock-sink walk behind gated share and the clock
       report count the flops as plain, unchained or unclocked.
     - high
     - Islands hold no flop unless a run shows the constraint checks and the clock
       report accepting one. Every check that walks cells or flops knows spares by
       name alone, and a damaged copy shows that an ordinary cell in the same state
       still fails. A fix that needs a new register is a functional ECO.
     - the flow's constraint check after placement, sign-off's constrained check, the
       own checks with their damaged copies
     - fixed. The islands hold no flop, and no run was made with spare flops in the
       layout. On test layouts the checks accepted named spare flops and refused an
       ordinary flop tied off the same way. The floorplan, constraint, scan,
       gated-share, clock-regions and idle-power checks refuse such a copy on every
       run (Siarnaq-PCS own checks). Sign-off's constrained check on the base layout
       with spares is in signoff_11.
   * - R4-2
     - The spares stay dont_touch in the routed database, so the ECO's first
       disconnect of a spare's input from its tie net stops, and so does the
       connection of its output.
     - medium
     - The ECO clears dont_touch on the spares that it uses, and only on those, before
       it cuts a pin.
     - the ECO stage's log
     - fixed in lanes2_04. The ECO clears dont_touch on the eight gates of island
       spare_09_09 and the two of spare_10_08 that it uses, and on no other cell. A first layout also held the islands' tie
       nets dont_touch, which stopped the ECO's first disconnect, so only the cells
       are dont_touch now.
   * - R4-3
     - Routing the changed nets on the routed database also moves neighbouring nets and
       clock trunks (release 1.2's ECO moved 42 nets beyond the 267 that it routed), so
       clock wires near the register bank shift against 62 ps of skew margin. Antenna
       repair on the new wires inserts diodes, which are new cells and break the base
       layers.
     - high
     - The changed nets are routed with every other net held as special wiring and
       spliced into the base layout. Antennas are mended by a choice of layers or with
       the islands' own diodes. The run record lists every net and GDS layer that
       differs.
     - sign-off's frozen check (base layers, clock tree, every layer from via2 up) and
       antenna check, the own clock report, the layout comparison (``make
       lanes2-id-compare``)
     - fixed. The comparison finds no cell added, removed, moved or resized, 19 nets
       changed and GDS masks changed on mcon, met1, via and met2 alone (lanes2_04).
       A first layout with all gates in one island ran bit 1's old next-state net
       650 um, which broke met2's antenna ratio (3,168 against 400) and took both of
       the island's diodes. The final layout with two islands needs no diode. Frozen,
       antenna and the own clock report on the release layout are in signoff_11. On
       release 1.7's layout the ECO takes a third island, nearest the weak driver of
       bit 1's old next state, changes 20 nets and passes the same checks
       (signoff_15).
   * - R4-4
     - The grade's copy holds only rtl, tb, model and tests, so a patch hunk on
       doc/interface.rst stops the patch. Without it the interface notes still give ID
       0x5043_5301, and a test written from them fails on the delivered grade.
     - medium
     - The patch holds only what the copy holds, the RTL's ID taken from LANES and the
       testbench's expected ID. The model holds no ID. The interface specification and
       the integration notes give the ID field and each grade's value directly.
     - the patched copy's bench, the crossed runs (``make lanes2-id-crossed``), and the
       interface notes read against them
     - fixed. The patch has no model hunk, and the patched bench passes 12 of 12 runs.
       The grade's RTL with the patched bench reads 0x50435301 against 0x50435302
       expected, and the patched RTL with the grade's bench reads 0x50435302 against
       0x50435301. The interface specification (Registers) and the integration notes
       (Grades) give 0x5043_5302 for the two-lane grade.
   * - R4-5
     - About 90 new tie cells (conb_1) stand beside their islands' gates, among them an
       OAI21, and detailed placement abuts other cells on their far side. A conb_1
       abutting o21ai_0 or and3_1 breaks npc.2, and a DRC fault in the base layers
       cannot be mended by a later metal-only change.
     - medium
     - Every conb_1 is padded by one site on each side before every legalization, in
       the grade's settings only, so the one-lane layouts do not move.
     - sign-off's drc check on the grade's base layout with spares, and both one-lane
       final DEFs rebuilt and compared
     - fixed. The padding applies before detailed placement, the clock tree, global
       and detailed routing and in the ECO stage, and the island keeps a free site on
       each side of its tie cell. Both one-lane final DEFs kept their SHA-256 after
       every flow change. Sign-off's drc on the base layout with spares is in
       signoff_11.

The review also worked the reach of a 200 um grid (about 141 um from any point of the
rows), the fit of the ID change in one island's gates, the frozen table's keep list and CI's
run time with one more part, and found them sound. The built grid has 100 islands, and
the reach is 180.8 um in the open rows, because islands moved off closed points and
some points had no room (Siarnaq-PCS floorplan and clocking, Spare cells). The ID
change's gates fit one island, but its two registers lie about 590 um apart, and one
island for both left a wire over its driver's capacitance limit, so the ECO uses two
(lanes2_04).

Release 1.5 90 MHz grade
------------------------

The plan for a 90 MHz grade of the two-lane block (siarnaq_pcs_lanes2_90mhz, clk_core
at 11.111 ns and clk_cfg at 22.222 ns) was read against the statement of work, the
released design, the locked testbench and the sign-off command's notes, with the budgets
worked through. Four faults were shown, and the plan carries their fixes. The timing
trial then showed that the grade needs no pipeline stage (run record lanes2_90mhz_01),
so the fixes that concern added stages hold by the absence of any. The covering items
are those of the grade's configuration, ``signoff/siarnaq_pcs_lanes2_90mhz.toml``, its
own checks and run records lanes2_90mhz_01 and lanes2_90mhz_02.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R5-1
     - The PEAK_MIN path (+1.161 ns at 75 MHz, 1.9 mm) is about -0.99 ns at 90 MHz.
       Registered again on clk_core, a write that acts in the result cycle would be
       judged with the old value one cycle later, and the bench's PEAK_MIN race case
       fails when the result cycle falls on a clk_cfg edge. A register between the
       result cycle and m_axis_est_tvalid fails the same case.
     - high
     - A clk_cfg register that core arithmetic reads over a long wire gets a copy on
       clk_cfg beside its user, loaded by the same write, and no register goes between
       the result cycle and tvalid.
     - the grade's bench (dx_and_peaks with the race case) at 90 MHz, sign-off's and
       the own timing of the clk_cfg to clk_core paths
     - no copy needed. The grade adds no register anywhere, so no write changes its
       cycle. The grade's placement puts the register bank beside the blender, and
       the worst PEAK_MIN path, into the blender's hold, has +2.009 ns at
       ss_100C_1v60 on the extracted layout. The worst clk_cfg to clk_core path, the
       blender's gain product, has +0.88 ns. dx_and_peaks passes at 90 MHz in the
       grade's record run.
   * - R5-2
     - At 90 MHz a strip at 85 MHz takes 50.8 cycles, so the offset bound is 297
       cycles and the latency bound leaves about 6 cycles. Four stages on the pixel
       path at an offset of 300 cycles with dy = +7 and dx = 15 were estimated at
       3,016.6 cycles against 3,016. The bench's 300-cycle cases do not reach dy = +7.
     - medium
     - The grade's offset bound is 297 cycles (3.30 us), and stages added between the
       pixel pins and m_axis_pix count against the margin.
     - the specification's derivation for the grade (Pixel side, Offset between the
       cameras), the bench's latency check, and two cases at the grade's bound, camera
       A and camera B leading by 297 cycles with dx = 15 at dy = -7 and +7, which the
       grade's sign-off bench runs with the bench's own offset cases
     - fixed. The specification gives 297 cycles and 6.4 cycles of margin. No stage
       was added. At 11.111 ns the worst pixel takes 3,007 of 3,016 cycles with camera
       B leading and 2,992 with camera A leading, 9 and 24 cycles of margin. The check
       refused a copy with ten registers added before m_axis_pix (3,017 cycles at
       297), and four added registers at an offset of 300 cycles gave 3,014 cycles,
       not the estimated 3,016.6.
   * - R5-3
     - The trigger pair's bin-0 write lands in cycle 57 plus the added lane stages,
       and F reads that slot in cycle 64. A seventh added stage meets the read in the
       same cycle, and an eighth reads the old pair, which breaks every estimate.
     - medium
     - F starts no earlier than the cycle after that write. Lane stages are counted
       against the 26 cycles before they are written.
     - the grade's bench workload (FIGURE estimate_cycles at most 1,300, every estimate
       against the model)
     - holds. No lane stage was added, so the write stays in cycle 57 and F's read in
       cycle 64. The bench gives 1,268 cycles per estimate and a refresh every 4 lines
       at 90 MHz, every estimate equal to the model's.
   * - R5-4
     - The plan charged clock insertion to the stream outputs' 4.78 ns and asked for a
       tree without the skew bound. Sign-off counts port budgets from the mean clock
       arrival and holds port registers within 0.5 ns of it, and without the bound
       the grade's skew was 0.593 to 0.616 ns against 0.6 ns.
     - medium
     - The budget is 4.78 ns from the mean arrival, with the output registers at
       their pins, and the skew bound of release 1.4 stays.
     - sign-off's port budgets and port skew, the own clock report on the grade's
       layout
     - fixed. The grade keeps the bound of 0.45 ns. Sign-off's slack check with the
       port budgets passes, and the own clock report gives clk_core 3.369 ns of
       insertion and 0.499 ns of skew at ss_100C_1v60. The stream output registers
       were not pulled to their pins: they lie 323 um from them on average and up to
       1,087 um (m_axis_est_tdata[8]), and the worst stream output,
       m_axis_pix_tdata[0], keeps +1.34 ns of its budget from the mean arrival at
       ss_100C_1v60 in the own timing of the extracted layout.

The review also checked the setup budget against the release 1.3 and 1.4 paths, the
half-cycle SRAM reads, the regional enables, the limits draft, the port-skew bar, the
AXI4-Lite budget, the pixel crossings' bound, the input FIFO, reset lengths, the
histogram period, the shift schedule, IR drop, idle power and scan shift, and found
them sound. The trial showed that the setup estimate counted the worst paths as the
flow left them at 75 MHz, where repair had nothing to do. Synthesized for 11.111 ns
and repaired after the clock tree, the same RTL closes with a margin (lanes2_90mhz_01).
