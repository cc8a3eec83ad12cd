lanes2_function: function checks of the two-lane grade at LANES = 2
===================================================================

The two-lane grade (siarnaq_pcs_lanes2) is judged by the released testbench and cases,
which sign-off had not yet run at LANES = 2. Its sources are release 1.2's patched
copy with the LANES defaults of the top and the bench set to 2 and the top renamed, as
``make lanes2-src`` writes them to ``build/lanes2/src``. No patch of the grade's own is
applied, because no run below needed one.

On the tree of 27967bc we ran the grade's function checks:

.. code-block:: text

   signoff run signoff/siarnaq_pcs_lanes2.toml --only lock,design,bench,mutants,coverage,rtl,gatesim -j 6

The rtl check and the final netlist half of gatesim judged the grade's first routed
layout, built with the settings of 27967bc, before the corner blockages of 4499e51. The
layout was rebuilt while the checks ran, so that layout and the synthesized netlist
were copied out of the build first and named through the configuration's flow_build
variable. The run took 18 minutes beside the layout's own sign-off.

Results
-------

Every check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  rtl          7 of 7 items passed, 454 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 1062 s
   SIGNOFF PARTIAL siarnaq_pcs_lanes2 (not signed off): 7 passed; not run: size, equiv, ...

   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   pass registers: 11831 of 12456 registers' next states proved equal to the RTL
   note: not a full proof: 625 of 37864 compare points rest on 20000 random cycles

The 625 points that rest on random cycles are registers of both lanes' multipliers, the
cross-power unit's partial products, the rings' unpack and the inputs' read words, and
the 64 random runs found no difference. The simulator's own build of the grade's copy
also passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (LANES = 1)
     - two-lane grade
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - estimate cycles in the workload run
     - 2,445
     - 1,274 (goal at most 1,300)
   * - refresh (lines)
     - 8
     - 4 (goal at most 4)
   * - mutants caught, whole design
     - 28 of 30
     - 27 of 30 (at least 26)
   * - mutants caught, control logic
     - 18 of 20, one more proved equivalent
     - 17 of 20 (at least 14)
   * - lines covered
     - 98.02% (2,033 of 2,074)
     - 97.47% (1,999 of 2,051)
   * - branches covered
     - 95.86% (856 of 893)
     - 95.26% (844 of 886)
   * - gatesim
     - 24 of 24
     - 24 of 24

The histogram run
-----------------

``test=histogram`` passes, with all 80 lines and 13 packets of histogram_lanes2. It
failed at LANES = 2 on the RTL of 17eeeb5, where the blender counted the spacing of
camera A's line starts on the gated blend clock and ended camera A's frame 5 cycles
before its line 77 (Test cases, Lane count). The RTL has counted that gap on the
free trunk since 1ba8474, before the freeze at 99a1d4d, so the grade's copy already
holds the fix. To confirm the cause on the grade's copy, we reversed 1ba8474's change
to the blender in a copy of it and ran the histogram run in the simulator:

.. code-block:: text

   BENCH FAIL 570815205 pixel stream: line 76 (camera A line 76) column 3: pixel 0xa1, expected 0x9e
   BENCH FAIL 570828539 pixel stream: line 76 (camera A line 76) column 4: pixel 0x77, expected 0x73
   BENCH FAIL 42 errors

This is the failure recorded for 17eeeb5. With the free-trunk count every line matches.

Surviving mutants
-----------------

Six mutants survive, within both bars. Four of them also survived release 1.1's and
release 1.2's draws, and the reasons given for them in the own checks notes (Testbench
mutants) hold at LANES = 2 as well. The other two are new at LANES = 2.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - in release 1.2's draw
   * - 0
     - ``pcs_sequencer.sv:260``, bit 1 of camera B's pair slot stuck at 1 where the
       next write slot is formed
     - caught by frame_repeat
   * - 20
     - ``pcs_reset_sync.sv:35``, test bypass of FIFO A's read-side reset
     - survived (19)
   * - 24
     - ``pcs_clock_gate.sv:9``, blend region's gate held open
     - survived (23)
   * - 90
     - ``pcs_sequencer.sv:688``, lane B's hold count never counts down
     - not drawn, there is no lane B
   * - 101
     - ``pcs_ring.sv:154``, ring B's row_data_valid without its reset
     - survived (100)
   * - 105
     - ``pcs_histogram.sv:423``, the CLEAR arm taken for step
     - survived (104)

Mutant 0 is the one that frame_repeat was written for. At LANES = 2 camera B's pair 16
of the first frame waits for the row slot between I1 and I2, and the second frame starts
before it is written, so it goes in as an old-frame pair and leaves the write slot
alone. The second frame then starts at slot 16, after pair 15, whose bit 1 is already
set. A copy of the sequencer with the mutant and a print of ring B's row commands,
run in the simulator on ``test=dx_and_peaks``, showed the second frame starting at
slot 16 with and without the mutant. Where the mutant does act, a new frame starts up
to two slots further on, and the first of its pairs to reach a running estimate's
surface (slot W + 20) is complete 6 lines after the trigger line rather than 10. At
375 cycles a line, less 300 cycles of camera offset, that is about 1,950 cycles after
the trigger, and the two-lane estimate has read its surface within 1,300. By this
reckoning nothing at the ports changes at the line rate of the interface notes, but
the reckoning was worked by hand and not run, so it is no proof.

Mutant 90 keeps lane B's hold count at its load value once lane B has run, so lane B's
region stays open for the rest of the run. Every run passes with lane B clocked
throughout, and only the gate shows the fault, as with mutant 24. The bench may not
reach inside the design, so only power could tell. The design review of the grade
(L2-3) expected such a survivor on lane B's clock enable.

Both mutant items pass. Mutants 0 and 90 are new at LANES = 2, and the testbench is
locked for this release, so each stands in ``tb/pending`` with the test that it needs:
for mutant 0 a two-lane case whose second frame starts at a slot with bit 1 clear and
reaches an estimate (or a proof that the line timing keeps it from every estimate),
and for mutant 90 a check that lane B's region clock stops once its hold count ends.
The rows have keys of the project's own, since no sign-off item fails under them.

Coverage
--------

Both figures pass, so the configuration needs no exclusion. Against release 1.2 the
uncovered points now include the sequencer's row insertion in the inverse passes and
the row slot of the column pass (``pcs_sequencer.sv`` lines 346, 347, 455 and 473 to
485). Both are one-lane paths. With two lanes every slot before the last inverse frame
is an inverse slot, so ``inserting`` never rises, and a row slot in F needs LANES = 1.
The gain stage's clamp at 0 (``pcs_blend_gain.sv:65``) is reached by the one-lane runs
and not by the two-lane ones.

Not run
-------

- The final layout has changed since this run, so rtl and gatesim must be repeated on
  it in the grade's whole sign-off run.
- The goals check was not run. The figures above meet the grade's goals on estimate
  cycles and refresh.
- Only the default draw of mutants was run.
