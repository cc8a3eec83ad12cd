lanes2_05: mutant 0 at LANES = 2
================================

Mutant 0 of the two-lane draw (``pcs_sequencer.sv:260``, bit 1 of camera B's pair slot
stuck at 1 where the next write slot is formed) survives in the two-lane grade, its ID
ECO and the 90 MHz grade, while frame_repeat catches it at LANES = 1. Release 1.5 left
it in ``tb/pending`` with the need for a two-lane case whose second frame starts at a
ring slot with bit 1 clear. This run looked for that case and found that none at the
ports can exist, so the testbench is unchanged and mutant 0 stays listed with a proof
(own checks notes, Release 1.3 two-lane grade, Surviving mutants).

Mutant copy
-----------

The copy replaces one line of the sequencer:

.. code-block:: text

   <         b_write_slot <= b_pair_slot + 5'd1;
   >         b_write_slot <= (b_pair_slot | 5'b00010) + 5'd1;

With the unchanged bench and every run of design.json:

.. list-table::
   :header-rows: 1

   * - build
     - design
     - mutant copy
   * - LANES = 1, 13.333 ns
     - 12 of 12 pass, 16.9 s
     - dx_and_peaks fails (frame_repeat's second packet, word 2 0xFFE6_014F against
       0xFFDC_015C), 11 pass
   * - LANES = 2, 13.333 ns
     - 12 of 12 pass, 17.5 s
     - 12 of 12 pass
   * - LANES = 2, 11.111 ns
     - 12 of 12 pass, 18.9 s
     - 12 of 12 pass

Probe
-----

A probe copy of the bench, kept in the build folder and not committed, plays a frame
of 32 to 40 lines, a gap, and a second frame of 36 lines, with the frame length, the
gap (0 to 800 cycles), camera B's lead (-300 to +300 cycles) and the line period as
plusargs. It prints every estimate packet and the ring slot where each camera B frame
starts, and compares the packets of the design and of the mutant copy.

.. list-table::
   :header-rows: 1

   * - sweep at LANES = 2
     - configurations
     - second frame moved by the mutant
     - packets that differ
   * - line period 375 and 420 cycles, 13.333 ns
     - 360
     - 160
     - 0
   * - the same at 11.111 ns
     - 54
     - 24
     - 0
   * - line period 100 to 200 cycles, outside the specification
     - 54
     - 23
     - 0

The probe at LANES = 1 gives a different second packet, so its comparison sees the
fault where one exists. A trace of ring B's row commands over 660 estimates showed
every row write after an estimate's window at W + 16 or W + 18, the reserved row pass
writing at least 48 cycles before the first surface row, and tail row writes at least
9 cycles after the last neighbourhood read, which are the steps of the proof.

Not run
-------

- Resets of camera B in the middle of an estimate are covered by the proof's
  reasoning, not by a run.
- The probe bench and its sweep scripts are not part of the repository. The figures
  above come from their logs in the build folder of this run.
- Sign-off's mutant check keeps mutant 0 as a survivor, because its own proof covers
  every input and not only those that the interface allows.
