Siarnaq-PCS release notes
=========================

Siarnaq-PCS is released as routed layouts in sky130hd, each signed off by the
``signoff`` command and the project's own checks. From release 1.1 on, a release is a
commit that holds its own sign-off record (``runs/signoff.csv``), so ``make signoff`` on
a clean checkout of it compares each rebuilt layout with the record of that same
layout. The one-lane grade is a layout with release 1.2's PEAK_MIN ECO on it, the
two-lane grade, siarnaq_pcs_lanes2, a layout of its own with spares and release 1.4's
ID ECO on it, and the 90 MHz grade, siarnaq_pcs_lanes2_90mhz, a layout of its own.
Release 1.7 made all of them again from synthesis of the mended RTL.

Building and checking
---------------------

``.ci/run`` installs make, python3, sed, grep, git and patch where they are missing,
sets ``FLOW_HOME`` and ``PDK_ROOT`` to ``/opt/orfs/flow`` and ``/opt/pdk`` unless
given, and times the test command, ``make ci CI_THREADS=3``. That runs eight parts side
by side, on 3 threads each: the sign-off command's function checks (lock, design,
bench, mutants, coverage) on the sources of release 1.1, release 1.2, the two-lane
grade and the 90 MHz grade (its bench at 11.111 ns), lock, design and bench on the ID
ECO's patched copy, and for each of the three layouts from synthesis the layout flow
through placement with the equivalence check of the placed netlist against the RTL,
the floorplan check with its damaged copies and the early sign-off run on the placed
DEF. CI leaves every layout past placement, the ECOs, the whole sign-off runs and the
own checks on the final layouts to ``make signoff``.

``make signoff`` rebuilds the five layouts from a clean checkout (the one-lane base,
the ECO on it, the two-lane grade with spares, the ID ECO on it and the 90 MHz grade),
then runs the whole sign-off and the own checks on each, the proof of each final
netlist against its RTL among them, with two streams side by side (the two-lane
grade's, and the one-lane grade's followed by the 90 MHz grade), and lists what the ID
ECO changed against its base. Each stream takes THREADS, and each sign-off run up to
about 17 GB of memory, so a third stream does not fit in 47 GB. To make a release,
run ``make signoff SIGNOFF_RECORD=--record`` and commit the renewed
``runs/signoff.csv``, which holds the records of the five configurations. That commit
is the release: ``make signoff`` on a clean checkout of it then compares each rebuilt
layout with its own record.

``make views`` writes and reads back the hand-off views (GDS, LEF, Liberty per corner,
netlists, SPEF, SDC and the per-region clock report) of the one-lane base, of its
ECO, of the two-lane grade's ID ECO, which is the grade's hand-off, and of the 90 MHz
grade. It holds the one-lane ECO's pin map equal to release 1.1's and each other
grade's to its own, and fails if a view of one grade is named as another's.

Other targets:

- ``bench`` and ``bench-lanes2`` (the testbench at each lane count), ``cases`` and
  ``model-check`` (the reference model), ``final`` (GDS)
- ``own-checks``, ``own-checks-peak-min``, ``own-checks-lanes2``,
  ``own-checks-lanes2-id`` and ``own-checks-lanes2-90mhz``
- ``lanes2-src``, ``lanes2-place`` and ``lanes2-final`` (the two-lane grade's copy and
  layout with spares)
- ``lanes2-id-src``, ``lanes2-id-synth``, ``lanes2-id-final``, ``lanes2-id-compare``,
  ``lanes2-id-paths``, ``lanes2-id-bench`` and ``lanes2-id-crossed`` (the ID ECO's
  copy, reference, layout, what it changed, its worst paths and its testbench)
- ``lanes2-90mhz-src``, ``lanes2-90mhz-place``, ``lanes2-90mhz-final``,
  ``lanes2-90mhz-failing-place`` and ``lanes2-90mhz-failing-grt`` (failing endpoints by
  unit and path class), ``lanes2-90mhz-offset-bench`` (the cases at its offset bound)
- ``views-lanes2-90mhz``, ``pin-map``, ``pin-map-lanes2`` and ``pin-map-lanes2-90mhz``
- ``layout-picture``, ``lanes2-pictures``, ``lanes2-id-pictures``,
  ``lanes2-90mhz-picture``, ``eco-paths`` and ``eco-picture`` (release 1.2's ECO)
- ``spare-reach`` (the spare islands' reach on the finished two-lane layouts),
  ``sram-guard-band`` and ``sram-corner-ratios`` (the SRAM paths of the five layouts
  at the guard band's factors, and the kit's corner ratios behind them)

Release 1.7
-----------

Release 1.7 mends four faults of the RTL that legal input showed at the ports of every
grade (run record faults_01), and states eleven rules of the interface specification
and the specification that were false or open. Every layout is new.

- A camera reset during the row pass of an estimate's last pair no longer gives a
  wrong estimate: the input unit's slot choice and read registers follow rst_core_n
  alone, through a synchronizer of its own, so the estimate is either abandoned or
  exact. The estimate schedule is unchanged.
- A result keeps the trigger's frame through a reset or resync of camera A, so it no
  longer takes effect at once on that frame's waiting lines.
- A camera numbers its lines only while its histogram period is the one counted, so
  a camera error, a camera reset or a HIST_PERIOD write at a period's end no longer
  stops the histogram, and a scan takes both HIST_PCT settings once, in the cycle in
  which the later camera ends line P - 1 (16 flops).
- Seven bench cases test the four rules at both lane counts, and each fails on
  release 1.6's RTL (own checks notes, Camera reset and shift cases, Histogram period
  and setting cases, Release 1.7 testbench).
- The specification's model section, the tests/cases notes and the interface
  specification's register map and events that meet say what the block does.
- The five layouts were made again from synthesis, and the PEAK_MIN and ID ECOs again
  on the new bases by their own scripts. Three layouts needed a change of the flow to
  pass the own checks (run record signoff_14): the one-lane layout takes the tree
  builder's skew bound of 0.45 ns, the 90 MHz grade a clock leaf balance in the ECO
  stage, which makes the drivers of its earliest leaves weaker (``flow/leaf_balance.tcl``),
  and the two-lane grade removes the islands that legalization moved, as the 90 MHz
  grade does. The PEAK_MIN ECO's clock walk takes bufbuf cells as buffers.
- The two-lane grade's first layouts of release 1.7 failed: the ID ECO's wire to its
  second island loaded its driver, an a31oi_1, with 59.8 fF against 40.3 fF, and
  clk_core's insertion read 3.539 ns against the 3.5 ns target (run record
  signoff_14). The ID ECO now puts the inverter of bit 1's old next state in the
  island nearest that driver, 71 um away. The grade's small synthesis clock gates take
  the largest size and drive their flops without the tree builder's inverter pair
  where the flops' slew stays within 0.24 ns at the slow corner
  (``flow/gate_pairs.tcl``), and its ECO stage resizes seven clock cells listed for
  the layout (``flow/clock_eco.tcl``, ``lanes2/clock_eco.txt``). The layouts of
  b44a449 read 3.487 ns of insertion and 0.535 ns of skew (run record signoff_15).
- The one-lane and two-lane outlines of release 1.7 come from the synthesis of the
  mended RTL: 3,012 x 1,882 and 3,068 x 1,917 um, against release 1.6's 3,018 x 1,886
  and 3,072 x 1,920 um. Every pin of those grades therefore moved, and the integration
  notes' pin maps are generated again from release 1.7's layouts. The 90 MHz grade's
  outline is fixed, and its pins did not move.

The record runs of run record signoff_14 gave SIGNOFF PASS for siarnaq_pcs,
siarnaq_pcs_peak_min and siarnaq_pcs_lanes2_90mhz, with every own check passing on
their layouts, and those of run record signoff_15 SIGNOFF PASS for siarnaq_pcs_lanes2
and siarnaq_pcs_lanes2_id, with every own check passing on both. The function checks
passed in all five: 28 of 30 and 18 of 20 mutants on the one-lane copies, 27 of 30 and 17 of 20 on the two-lane copies, with the release
1.6 survivors, and 98.66% and 96.55% of lines and branches on the one-lane ECO's copy
and 97.57% and 95.40% on each two-lane copy. ``runs/signoff.csv`` holds the five
configurations' records of those runs. CI passed in 1,454 s at 9dfbd1d on a fresh
clone with an empty HOME and nothing else running, with its eight parts unchanged.

Release 1.6
-----------

Release 1.6 closes test gaps that the locked bench of releases 1.3 to 1.5 left open,
derives the SRAM timing guard band and measures the 90 MHz grade's spare reach. It
changes no RTL, model, constraint, flow setting or layout: the five final DEFs keep
release 1.5's SHA-256, and the records in ``runs/signoff.csv`` are release 1.5's,
since none of the recorded figures moves.

- The bench of the ECO's copy gains peak_min_bytes in dx_and_peaks: two single-byte
  writes of PEAK_MIN while estimates run, an estimate between the edges where they act
  and one write at the edge that starts a result cycle, checked in packet flag [8],
  SHIFT[25] and the blender at both lane counts and at 90 MHz. It fails on copies with
  the strobes swapped or a byte applied one clk_cfg edge late (run record eco_02).
  Only the bench section of ``eco/peak_min.patch`` changed.
- Mutant 0 at LANES = 2 needs no new case: a proof shows that no two-lane estimate can
  see it, checked on a mutant copy and a probe sweep of two-frame cases (run record
  lanes2_05). It stays a survivor with that proof. ``tb/pending`` and the own checks
  notes (Testbench mutants) list every survivor of each configuration with the test it
  needs or why none at the ports can exist.
- The floorplan notes (SRAM timing guard band) derive 1.90 late and 0.65 early for the
  SRAMs' delays and checks from the kit's standard cells, beside the older macro's
  corner views, whose 0 C and 100 C views are set aside. The released 10% acts on the
  SRAMs' delays only. Every SRAM path of the five layouts keeps positive slack at the
  derived factors and at 2.0 and 0.5 (run record sram_01, ``make sram-guard-band``).
  The constraints keep their 10%, which sign-off asks for.
- ``make spare-reach`` measures the islands' reach on the finished layouts: 182.6 um
  in the 90 MHz grade's open rows, against the two-lane grade's 180.8 um.
- The README is one page with one targets table for the three hand-off layouts. The
  detail it held is here (Building and checking) and in the own checks notes.
- The locked 90 MHz limits file now says the grade's own copy, and is copied again.

The function checks of the four patched copies (lock, design, bench, gatesim, coverage,
mutants) passed on 1d38980, with release 1.5's mutant and coverage figures: 28 of 30
and 18 of 20 caught on the ECO's copy, 27 of 30 and 17 of 20 on each two-lane copy,
98.02% and 95.86% of lines and branches on the ECO's copy, 97.46% and 95.26% on the
two-lane grade and its ID ECO and 97.56% and 95.37% on the 90 MHz grade (own checks
notes, Release 1.6 testbench).

CI passed in 1,013 s at 23223ef on a fresh clone with an empty HOME, with its eight
parts unchanged. The release commit holds this entry, the short README and release
1.5's ``runs/signoff.csv``, and its clean run is run record signoff_13.

Release 1.5
-----------

Release 1.5 adds a speed grade of the two-lane block, siarnaq_pcs_lanes2_90mhz, signed
off with clk_core at 90 MHz (11.111 ns) and clk_cfg at 45 MHz. It is a new layout from
synthesis of a copy of the two-lane grade's sources with the ID patch of release 1.4,
a revision patch that reads 1 in ID[7:4] (ID 0x5043_5312) and the top renamed. The
four released layouts are unchanged, and their final DEFs keep release 1.4's SHA-256.
The release commit holds the records of the five configurations, and its clean run is
the release run.

- The timing trial synthesized and placed the unchanged RTL at 90 MHz on the two-lane
  outline. 21 endpoints failed after placement, worst -0.399 ns, in three classes: a
  scan output, ring A's unpack adder and a CORDIC step. After the tree the flow's
  repair closed all three, and sign-off on the routed trial gave +0.654 ns. So the
  grade adds no pipeline stage, every rule in clk_core cycles keeps its value, and
  the estimate takes 1,268 cycles every 4 lines (run record lanes2_90mhz_01).
- The grade's constraints are a copy of the released ones with clk_core at 11.111 ns
  and setup uncertainties of 0.333 and 0.667 ns, written with the grade's copy, so
  that the released constraint files keep their content. Each sign-off configuration
  names its mode constraints and its workload run.
- The outline is fixed from the first synthesis at 90 MHz, 3,068 x 1,917 um at 45%,
  and the floorplan rules follow it. The islands that detailed placement moved into
  corner blockages are removed after legalization, which leaves 118 islands
  (FLOW_SPARE_PRUNE, run record lanes2_90mhz_02). The tree builder's skew bound of
  0.45 ns stays.
- The specification gives the grade's camera offset bound, 297 cycles (3.30 us), and
  the integration notes the line period and offset in time for each grade. Two cases
  at that bound, with dy = +7 and dx = 15, run in the grade's sign-off bench, and the
  worst pixel takes 3,007 of 3,016 cycles.
- ``make signoff`` signs off five layouts in two streams, CI adds the grade's
  function checks and its flow through placement, and ``make views`` writes the
  grade's views with a pin map of its own and a names check over the three top names.

The record run at ff0d004 gave SIGNOFF PASS for siarnaq_pcs_lanes2_90mhz with 29
checks passing, setup +0.651 ns, hold +0.082 ns, clk_core 3.369 ns of insertion and
0.499 ns of skew, 115.66 mW and 0.38% of IR drop, and every own check passed on the
same layout. The records of the four released configurations are unchanged.

Release 1.4
-----------

Release 1.4 puts spare cells into the two-lane grade's layout, whose base layers are
final from this release, and makes the grade's ID read 0x5043_5302 by a metal-only
ECO on it, configuration siarnaq_pcs_lanes2_id. Software tells the grades apart by
ID[3:0], the number of FFT lanes. The one-lane grade keeps 0x5043_5301, and its two
layouts are unchanged: both final DEFs keep release 1.3's SHA-256 (bbd5a85e... and
908452cc...) when rebuilt at 8 threads. The release commit holds the records of the
four configurations, and its clean run is run record signoff_11.

- ``flow/spares.tcl`` places 100 islands after global placement, on a 200 um grid with
  an even count of points each way, or in the nearest clear row strip within half a
  pitch. Each holds a conb_1, two inv_1, two nand2_1, two nor2_1, an and2_1, an
  or2_1, an a21oi_1, an o21ai_1, a mux2_1 and two diode_2, named
  spare_<col>_<row>_<kind>, inputs on the island's tie net, outputs open, dont_touch.
  That is 1,400 cells and 6,506 um2, and utilization rises from 45.6% to 45.7%. There
  are no spare flops. Every conb_1 of the grade is padded by a site on each side before
  every legalization (run record lanes2_03).
- The first grid put a column on the clk_core trunk, and clk_core's skew rose to
  0.616 ns. The even grid and a bound on the tree builder's skew bring it to 0.492 ns,
  against release 1.3's 0.538 ns, for 0.32 ns more insertion (3.447 ns) and setup slack
  of +0.479 ns (+1.185 ns in release 1.3).
- Every own check that walks cells or flops knows spares by name alone and gives them a
  line of their own, and each refuses a copy with an ordinary cell in a spare's state.
- ``eco/lanes2_id.patch`` makes the RTL's ID take the lane count, with the testbench's
  expected value. ``eco/lanes2_id.tcl`` edits the routed base database with ten spare
  gates of two islands, adds, removes, moves and resizes no cell, and the 19 changed
  nets are routed on met1 and met2 with every other net held and spliced into the base
  DEF. A metal-only respin needs the masks of mcon, met1, via and met2 (run record
  lanes2_04).
- ``make signoff`` signs off four layouts, and CI adds the ID ECO's lock, design and
  bench. The two-lane grade's hand-off views come from the ID ECO layout, with the
  grade's pin map unchanged.

The record runs at 6ca6989 (the grade) and ab20f8e (its ECO) gave SIGNOFF PASS for
siarnaq_pcs_lanes2 (29 passed) and siarnaq_pcs_lanes2_id (30 passed, frozen and
goals among them), and every own check passed on both layouts. The one-lane
configurations passed against their release 1.3 records.

Release 1.3
-----------

Release 1.3 is commit db5d2a9. It adds the two-lane grade, siarnaq_pcs_lanes2, a
layout of its own from synthesis beside the one-lane grade, whose two layouts make
still rebuilds unchanged.

- ``make lanes2-src`` writes the grade's copy of the sources into
  ``build/lanes2/src``: release 1.2's patched copy, with the LANES defaults of the top
  and of the testbench set to 2 and the top renamed siarnaq_pcs_lanes2 with the
  testbench's instance. Each substitution must match exactly once, or the copy is not
  made. rtl/, tb/, model/, tests/cases/, constraints/ and eco/ are unchanged, and the
  grade needs no RTL patch of its own.
- ``make lanes2-final`` lays the grade out by the Makefile's own rules in
  ``build/lanes2/flow``, with one setting of its own: soft placement blockages at
  every macro and keep-out corner, which cleared the global route's overflow (run
  records lanes2_01 and lanes2_02).
- The flow finds the regional clock gates with or without a generate block's
  prefix, so lane B's gate is fixed on the clk_core trunk in the south band as lane
  A's is in the north band (L2-4 in the design review record). The one-lane layouts
  find the same nine gates as before.
- ``signoff/siarnaq_pcs_lanes2.toml`` signs the grade off against its locked limits
  (release 1.1's, with the grade's outline and the goals of at most 1,300 cycles per
  estimate and a refresh of at most 4 lines), through its own design description
  ``lanes2/siarnaq_pcs_lanes2.json``.
- ``make own-checks-lanes2`` runs every own check on the grade, and ``make views``
  writes and reads back its views in ``build/lanes2/views`` with a pin map of its own
  (``doc/pin_map_lanes2.rst``). A names check fails if any view of the grade shares
  its cell name with the one-lane grade's.

From a clean checkout of db5d2a9, ``make signoff THREADS=8`` rebuilt the three
layouts and gave SIGNOFF PASS for each configuration with the lock and record checks
passing, and every own check passed on each layout (81 minutes, run record
signoff_10). The two one-lane final DEFs are byte for byte those of release 1.2
(8a0f3e9). The grade's final DEF repeated exactly in every rebuild at 8 threads.
``--release`` runs of the three configurations on the same build gave SIGNOFF PASS
with nothing pending, and ``make views`` wrote and read back the views of all three.
The grade's record was committed as 8305fec, and db5d2a9 adds only the make target
``lanes2-signoff`` and a second row of ``tb/pending``.

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a fresh clone with an empty HOME passed in 1,045 s at db5d2a9, while
the release run shared the machine.

The picture ``doc/lanes2_layout.png`` is the routed two-lane grade of release 1.3
(3,072 x 1,920 um), drawn by ``make lanes2-pictures`` with the supply straps and their
pins left out. The SRAMs are pink, the keep-out is the dark square west of the middle,
and the light band from its north-east corner to the east edge is the sensor corridor
on met3. The one-lane grade's picture is ``doc/layout.png`` (``make layout-picture``).

Every figure below is of the two-lane grade's layout and comes from the clean run of
release 1.3 (signoff_10). Run record lanes2_02 gives the placement study behind it.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - measured
     - corner
     - measured by
   * - setup slack, 5% OCV, extracted
     - at least 0
     - +1.185 ns func, +2.515 ns shift
     - ss_100C_1v60
     - sign-off slack
   * - hold slack, every mode and corner
     - at least 0
     - +0.091 ns
     - ff_n40C_1v95 (worst)
     - sign-off slack
   * - clk_core insertion delay to every flop and macro clock pin
     - at most 3.5 ns
     - 3.128 ns
     - ss_100C_1v60
     - own clock report
   * - clk_core skew, gated regions and clk_cfg exchange flops included
     - at most 0.6 ns
     - 0.538 ns
     - ss_100C_1v60
     - own clock report
   * - pixel clock insertion delay and skew
     - at most 3.0 ns and 0.5 ns
     - 1.833 and 0.109 ns (clk_pix_a), 1.872 and 0.099 ns (clk_pix_b)
     - ss_100C_1v60
     - own clock report
   * - transition at every clock-tree pin (limit derived in the floorplan notes)
     - at most 0.30 ns
     - 0.266 ns
     - ss_100C_1v60
     - own clock-slew check
   * - clock-pin slew at the registers
     - at most 150 ps
     - 144.1 ps
     - tt_025C_1v80
     - sign-off clocks
   * - clk_core flops behind regional clock gates
     - at least 85%
     - 94.3%
     - none (netlist)
     - own gated-share check
   * - standard-cell power with both cameras stopped
     - at most 15% of the workload's
     - 10.6% (2.77 against 26.06 mW)
     - ss_100C_1v60
     - own idle-power check
   * - static IR drop per rail, 8 mW per SRAM
     - at most 3%
     - 0.36% (5.72 mV), fed at both ends of every met5 strap
     - ss_100C_1v60
     - sign-off ir
   * - estimate time, refresh
     - at most 1,300 cycles, every 4 lines
     - 1,274 cycles, every 4 lines
     - none (clock cycles)
     - testbench workload run, sign-off goals
   * - pixel latency
     - 8 lines plus 16 cycles
     - every output pixel of every run within it
     - none (clock cycles)
     - testbench
   * - utilization at the start, outline 1.6:1
     - 45%
     - 45.0% at the floorplan (die 3,072 x 1,920 um)
     - none
     - own floorplan check, sign-off goals
   * - DRC, LVS, antennas, router
     - clean
     - clean
     - none
     - sign-off drc, lvs, antenna, routing
   * - testbench mutants
     - 85% of 30, 70% of 20 in control
     - 90% (27 of 30), 85% (17 of 20)
     - none
     - sign-off mutants
   * - coverage
     - 90% of lines and branches
     - 97.47% and 95.26%
     - none
     - sign-off coverage

The grade synthesizes to 49,355 cells, and its layout estimates every 4 lines in
1,274 cycles, against 41,144 cells and 2,445 cycles every 8 lines for the one-lane
grade.

Release 1.2
-----------

Release 1.2 is commit 8a0f3e9, the ECO layout. It adds the register PEAK_MIN at
0x030 (RW on clk_cfg, reset 0, bits 14:0) and flags an estimate as no estimate when
its peak is at most min_peak. At min_peak = 0 the rule is release 1.1's. The
unmapped range, answered with SLVERR, now starts at 0x034 (the specification, Minimum
peak value, and the interface notes).

The change is made as an ECO on release 1.1's routed layout, which make still
rebuilds from the unchanged rtl/, tb/, model/, constraints/ and flow/:

- ``eco/peak_min.patch`` holds the RTL, model, testbench and case changes. Make
  applies it to a copy under ``build/peak_min/src`` and synthesizes the copy with the
  same script, as the reference of sign-off's equiv.
- ``eco/peak_min.tcl`` adds the logic of ``eco/peak_min_logic.sv``, synthesized on
  its own with its ports on nets of release 1.1, to the routed database. Every net
  and cell it touches is found by query, the new terms are OR-ed in by new cells,
  and no existing cell moves. The 15 new flops sit beside the register bank on the
  free clk_cfg clock with a load enable and a leaf buffer of their own, and join the
  clk_cfg scan chain. Only the touched nets are routed again.
- ``signoff/siarnaq_pcs_peak_min.toml`` signs off the ECO layout with the same
  limits, its own design description (the patched copy), a [frozen] table from
  release 1.1's layout and its own goals on the cells and nets it adds.

From a clean checkout of 8a0f3e9, ``make signoff THREADS=8`` rebuilt both layouts (80 minutes)
and gave SIGNOFF PASS for each with the record check passing, and every own check
passed on each. ``--release`` runs of both configurations gave SIGNOFF PASS with
nothing pending, and ``make views`` wrote and read back the views of both (run
record signoff_09; the ECO itself is run record eco_01). The ECO added 171 cells
(goal at most 300), moved none, and rerouted 309 nets (at most 490). The pin map
equals release 1.1's. The LEF differs in the antenna figures of four AXI4-Lite
address pins, whose nets the ECO rerouted, and in a few obstruction shapes of the
north edge band that the abstract keeps as drawn (the integration notes, Hand-off
views).

The release runs of signoff_09:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults

Every figure below is of the ECO layout of release 1.2 and comes from its clean run
(signoff_09). Run record eco_01 compares each with release 1.1 (signoff_08). The clean
run of release 1.3 rebuilt both one-lane layouts byte for byte and passed their records.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - measured
     - corner
     - measured by
   * - setup slack, 5% OCV, extracted
     - at least 0
     - +1.160 ns func, +3.461 ns shift
     - ss_100C_1v60
     - sign-off slack
   * - hold slack, every mode and corner
     - at least 0
     - +0.083 ns
     - ff_n40C_1v95 (worst)
     - sign-off slack
   * - clk_core insertion delay to every flop and macro clock pin
     - at most 3.5 ns
     - 3.158 ns
     - ss_100C_1v60
     - own clock report
   * - clk_core skew, gated regions and clk_cfg exchange flops included
     - at most 0.6 ns
     - 0.501 ns
     - ss_100C_1v60
     - own clock report
   * - pixel clock insertion delay and skew
     - at most 3.0 ns and 0.5 ns
     - 1.897 and 0.108 ns (clk_pix_a), 1.555 and 0.096 ns (clk_pix_b)
     - ss_100C_1v60
     - own clock report
   * - transition at every clock-tree pin (limit derived in the floorplan notes)
     - at most 0.30 ns
     - 0.271 ns
     - ss_100C_1v60
     - own clock-slew check
   * - clock-pin slew at the registers
     - at most 150 ps
     - 143.5 ps
     - tt_025C_1v80
     - sign-off clocks
   * - clk_core flops behind regional clock gates
     - at least 85%
     - 93.4%
     - none (netlist)
     - own gated-share check
   * - standard-cell power with both cameras stopped
     - at most 15% of the workload's
     - 13.1% (2.70 against 20.56 mW)
     - ss_100C_1v60 (11.6% at tt_025C_1v80, reported only)
     - own idle-power check
   * - static IR drop per rail, 8 mW per SRAM
     - at most 3%
     - 0.34% (5.49 mV), fed at both ends of every met5 strap
     - ss_100C_1v60
     - sign-off ir
   * - estimate time per 4 lines
     - at most 1,300 cycles
     - 1,222.5 (2,445 cycles every 8 lines)
     - none (clock cycles)
     - testbench workload run, sign-off goals
   * - pixel latency
     - 8 lines plus 16 cycles
     - every output pixel of every run within it
     - none (clock cycles)
     - testbench
   * - utilization at the start, outline 1.6:1
     - 45%
     - 45.0% at the floorplan (die 3,018 x 1,886 um)
     - none
     - own floorplan check, sign-off goals
   * - DRC, LVS, antennas, router
     - clean
     - clean
     - none
     - sign-off drc, lvs, antenna, routing
   * - testbench mutants
     - 85% of 30, 70% of 20 in control
     - 93.3% (28 of 30), 90% (18 of 20)
     - none
     - sign-off mutants
   * - coverage
     - 90% of lines and branches
     - 98.02% and 95.86%
     - none
     - sign-off coverage

Figures on SRAM paths rest on the SRAMs' typical-only timing view and are estimates,
and so are the sign-off power and IR figures, of which the SRAMs make up most.

Sign-off's rtl check compares 509 of its 32,068 compare points of the ECO layout
over 20,000 random cycles only (504 of 32,023 in release 1.1). The own
final-equivalence check proves the netlist of each final layout equal to its RTL
(the patched copy's for the ECO layout) with the equivalence checker, every one of
its 551 compare points decided, so those registers are proved through what they
drive (the own checks notes, Final equivalence).

Release 1.1
-----------

Release 1.1 is commit f4155ab. It holds its own sign-off record (``runs/signoff.csv``),
so ``make signoff`` on a clean checkout of it compares the rebuilt layout with the
record of that same layout. From a clean checkout of f4155ab, ``make signoff THREADS=8``
rebuilt every stage to the GDS and gave SIGNOFF PASS in both modes (func, shift) at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the record check passing, and every
one of the project's own checks passed. ``signoff run signoff/siarnaq_pcs.toml
--release`` then gave SIGNOFF PASS with nothing pending, and ``make views`` on the same
build wrote the hand-off views and passed every read-back (run record signoff_08 in
runs/). Commits after f4155ab change documents and run records only.

The RTL is that of release 1.0, frozen at 99a1d4d, and synthesis gives the same
netlist. What changed since release 1.0:

- Both modes' constraints limit the transition at every clock-tree pin to 0.30 ns
  (derived in the floorplan notes, Clock transition), and the layout flow builds the
  trees to 95% of it. The clk_cfg balance uses clkbuf_8 in place of clkbuf_2. The worst
  clock-tree pin at ss_100C_1v60 went from 0.508 to 0.271 ns (run record clock_02).
- The own clock-slew check holds every pin of every clock tree to that limit at the
  three corners in both modes, and fails where the constraints set none.
- The GDS holds only layers and datatypes that the kit names. The merge no longer
  streams the placement blockages onto 14/0, and ``make views`` fails on any other
  layer.
- ``make signoff`` proves the netlist of the final layout equal to the RTL with the
  equivalence checker, in functional mode with scan held.
- The layout picture leaves out the supply pins, whose markers drew a light band from
  the south to the north edge at x = 1,510 um.

The clean run and the release run of signoff_08:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

We compared the layout with release 1.0's in signoff_08:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_07 (fa19229)
     - signoff_08 (f4155ab)
   * - setup slack, func and shift, ss_100C_1v60 (ns)
     - +1.231, +1.762
     - +1.299, +3.409
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.082
     - +0.078
   * - clk_core insertion and skew, ss_100C_1v60 (ns)
     - 3.177, 0.491
     - 3.158, 0.486
   * - sign-off clock-pin slew at the registers, tt_025C_1v80
     - 120.9 ps
     - 143.5 ps
   * - sign-off power and static IR drop, ss_100C_1v60
     - 102.07 mW, 5.50 mV
     - 101.18 mW, 5.49 mV
   * - idle against workload power, ss_100C_1v60
     - 13.4% (12.0% at tt_025C_1v80)
     - 13.0% (11.5% at tt_025C_1v80)
   * - synthesized cells, cell area (um2)
     - 41,144, 532,288
     - 41,144, 530,734
   * - final netlist proved against the RTL
     - not run
     - all 551 compare points

Release 1.0
-----------

Release 1.0 is the layout of commit fa19229, and its figures are those of run record
signoff_07. That run was ``make signoff`` with the record option, which writes a new
``runs/signoff.csv`` and compares nothing, followed by the release run on the same
build, which compared the figures with that new file. The file was committed later, in
270b432. fa19229 itself holds the record of signoff_05, whose figures lie outside the
record check's 2% of that layout's (setup slack +0.295 against +1.231 ns, 39,353
against 41,144 cells), so a plain ``make signoff`` on a clean checkout of fa19229 fails
the record check. Release 1.1 carries its own record.

The RTL is frozen at commit 99a1d4d. It moved there from 0d3d843 for one fix in the
blender, for which a failing testbench case gave the reason (R2-20 in the design
review record).

The record run and the release run of signoff_07:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_05 (f42ae4c)
     - signoff_07 (fa19229)
   * - setup slack, func and shift, ss_100C_1v60 (ns)
     - +0.295, +2.953
     - +1.231, +1.762
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.093
     - +0.082
   * - clk_core insertion and skew, ss_100C_1v60 (ns)
     - 3.471, 0.543
     - 3.177, 0.491
   * - sign-off power and static IR drop
     - 107.11 mW, 0.28% at tt_025C_1v80
     - 102.07 mW, 0.34% (5.50 mV) at ss_100C_1v60
   * - mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage (lines, branches)
     - 97.8%, 94.9%
     - 97.97%, 95.37%
   * - synthesized cells, without the macros
     - 39,353
     - 41,144
   * - die (um), cell area (um2)
     - 3,013 x 1,883, 523,150
     - 3,018 x 1,886, 532,288
