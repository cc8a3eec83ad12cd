Runs
====

Each row is one run of the flow on the full design, with the RTL and flow of the
commit named. The placement rows (LANES = 2) are read after detailed placement at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in functional mode, with ideal clocks
through the regional clock gates, 5% OCV, the 3% setup uncertainty and the scan
flops in place, and their overflow counts the global-route edges over capacity
after placement. The routed rows (LANES = 1, and LANES = 2 for the two-lane grade's rows) are the
sign-off command's figures on the extracted layout, the worst of both modes, with the overflow left after global
routing and the router's violation count. The SRAMs have a typical view only, so
every figure on an SRAM path is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (edges)
     - DRC
     - cell area (um2), utilization
   * - `place_01 <place_01_reset_bypass.rst>`_
     - top before ee30748
     - detailed placement
     - -3.598
     - -145.874
     - 0.123
     - 4
     - not routed
     - 606,469, 45.4%
   * - `place_02 <place_02_first.rst>`_
     - c9c8594
     - detailed placement
     - 0.065
     - 0.000
     - 0.143
     - 5
     - not routed
     - 604,746, 45.4%
   * - `place_03 <place_03_sram_capture.rst>`_
     - RTL of c9c8594, flow of cadfd3f
     - detailed placement
     - 0.360
     - 0.000
     - 0.132
     - 4
     - not routed
     - 606,738, 45.4%
   * - place_04
     - 09fd7d6
     - detailed placement
     - 0.450
     - 0.000
     - 0.128
     - 9
     - not routed
     - 606,002, 45.4%
   * - `route_01 <route_01_first.rst>`_
     - a5a3453
     - GDS, whole sign-off run
     - 0.186
     - 0.000
     - 0.088
     - 0
     - 0
     - 537,778, 46.6%
   * - `route_02 <route_02_reset_bypass.rst>`_
     - 8e3c04f
     - GDS, sign-off timing and crossings
     - 1.447
     - 0.000
     - 0.072
     - 0
     - 0
     - 555,100, 45.6%
   * - `signoff_01 <signoff_01_clean.rst>`_
     - f468a3a
     - GDS, make signoff from a clean checkout
     - 0.582
     - 0.000
     - 0.084
     - 0
     - 0
     - 549,904, 46.6%
   * - `signoff_02 <signoff_02_clean.rst>`_
     - 9d3bf00
     - GDS, make signoff from a clean checkout
     - 1.008
     - 0.000
     - 0.071
     - 0
     - 0
     - 534,179, 46.7%
   * - `signoff_03 <signoff_03_clean.rst>`_
     - e99d052
     - GDS, make signoff from a clean checkout
     - 0.425
     - 0.000
     - 0.097
     - 0
     - 0
     - 532,972, 46.7%
   * - `signoff_04 <signoff_04_clock_family.rst>`_
     - 5d87279
     - GDS, make signoff from a clean checkout (SIGNOFF PASS, own clock check failed)
     - 0.582
     - 0.000
     - 0.090
     - 0
     - 0
     - 533,589, 46.8%
   * - `signoff_05 <signoff_05_final.rst>`_
     - f42ae4c
     - GDS, make signoff from a clean checkout (SIGNOFF PASS, own checks pass)
     - 0.295
     - 0.000
     - 0.093
     - 0
     - 0
     - 523,150, 46.7%
   * - `clock_01 <clock_01_insertion.rst>`_
     - 4d2e270
     - GDS by make final, sign-off slack, electrical and clocks
     - 1.122
     - 0.000
     - 0.091
     - not read
     - not run
     - not recorded
   * - `signoff_06 <signoff_06_corridor.rst>`_
     - 006d9d4
     - GDS, make signoff from a clean checkout (record failed, own checks pass)
     - 1.122
     - 0.000
     - 0.091
     - not read
     - 0
     - 523,627, 45.7%
   * - `signoff_07 <signoff_07_release.rst>`_
     - fa19229 (release 1.0)
     - GDS, make signoff and the release run from a clean checkout (SIGNOFF PASS, own
       checks pass)
     - 1.231
     - 0.000
     - 0.082
     - 1
     - 0
     - 532,288, 46.7%
   * - `clock_02 <clock_02_transition.rst>`_
     - 94bfa9f, the flow's clock-path limit varied
     - GDS by make final, own clock checks
     - not run
     - not run
     - not run
     - not read
     - not run
     - not recorded
   * - `signoff_08 <signoff_08_release.rst>`_
     - f4155ab (release 1.1)
     - GDS, make signoff and the release run from a clean checkout (SIGNOFF PASS with
       the record, own checks pass)
     - 1.299
     - 0.000
     - 0.078
     - 5
     - 0
     - 530,734, 46.6%
   * - `eco_01 <eco_01_peak_min.rst>`_
     - 4cb7729 (release 1.2's ECO on release 1.1's layout)
     - GDS, whole sign-off run of the ECO layout with the record, own checks pass
     - 1.160
     - 0.000
     - 0.083
     - ECO routed incrementally
     - 0
     - 532,208, 46.7%
   * - `signoff_09 <signoff_09_release.rst>`_
     - 8a0f3e9 (release 1.2)
     - GDS of both layouts, make signoff and the release runs from a clean checkout
       (SIGNOFF PASS for both configurations with the record, own checks pass)
     - 1.160
     - 0.000
     - 0.083
     - ECO routed incrementally
     - 0
     - 532,208, 46.7%
   * - `lanes2_01 <lanes2_01_first.rst>`_
     - 27967bc (two-lane grade, first layout)
     - GDS, sign-off layout checks (18 passed)
     - 1.311
     - 0.000
     - 0.092
     - 8
     - 0
     - 622,799, 46.6%
   * - `lanes2_02 <lanes2_02_placement.rst>`_
     - 4499e51 to 8731a9c (two-lane grade)
     - global route of five placement variants; GDS and whole sign-off run of the
       kept one (corner blockages, lane B's gate on the trunk)
     - 1.185
     - 0.000
     - 0.091
     - 0
     - 0
     - 624,266, 46.6%
   * - `lanes2_function <lanes2_function.rst>`_
     - 27967bc (two-lane grade)
     - function checks at LANES = 2 (bench, mutants, coverage, rtl, gatesim)
     - not timed
     -
     -
     - not routed
     - not run
     - not recorded
   * - `signoff_10 <signoff_10_release.rst>`_
     - db5d2a9 (release 1.3)
     - GDS of all three layouts, make signoff from a clean checkout (SIGNOFF PASS for
       the three configurations with their records, own checks pass)
     - 1.185
     - 0.000
     - 0.091
     - 0
     - 0
     - 624,266, 46.6%
   * - `lanes2_03 <lanes2_03_spares.rst>`_
     - c61b9ae to be6a4b7 (two-lane grade with spares)
     - GDS of two spare grids and ten clock-tree settings with the own clock report;
       whole sign-off run of the kept one with the record (SIGNOFF PASS, own checks
       pass)
     - 0.479
     - 0.000
     - 0.092
     - 0
     - 0
     - 628,453, 46.7%
   * - `lanes2_04 <lanes2_04_id_eco.rst>`_
     - c629d8a to ab20f8e (the ID ECO on the grade with spares)
     - GDS of four ECO variants; whole sign-off run of the kept one with the record
       (SIGNOFF PASS, own checks pass)
     - 0.479
     - 0.000
     - 0.092
     - ECO routed with every other net held
     - 0
     - 628,453, 46.7%
   * - `signoff_11 <signoff_11_release.rst>`_
     - 8e56052 (release 1.4)
     - GDS of all four layouts, make signoff and make views from a clean checkout
       (SIGNOFF PASS for the four configurations with their records, own checks
       pass)
     - 0.479
     - 0.000
     - 0.092
     - 0
     - 0
     - 628,453, 46.7%
   * - `lanes2_90mhz_01 <lanes2_90mhz_01_trial.rst>`_
     - 3c5c3a9 (90 MHz grade, the two-lane outline)
     - detailed placement with the failing endpoints by class (-0.399 ns, 21
       endpoints), then GDS and the whole sign-off run (all but power, ir and record
       pass)
     - 0.654
     - 0.000
     - 0.102
     - 5, all with free tracks
     - 0
     - 634,247, 46.8%
   * - `lanes2_90mhz_02 <lanes2_90mhz_02_layout.rst>`_
     - 75731c9 to ff0d004 (90 MHz grade)
     - GDS of four spare-island variants with the own clock report; whole sign-off run
       of the kept one with the record (SIGNOFF PASS, own checks pass), views
     - 0.651
     - 0.000
     - 0.082
     - 5, all with free tracks
     - 0
     - 635,138, 47.0%
   * - `signoff_12 <signoff_12_release.rst>`_
     - 8b536d5 (release 1.5)
     - GDS of all five layouts, make signoff from a clean checkout (SIGNOFF PASS for
       the five configurations with their records, own checks pass), make views
       beside it
     - 0.651
     - 0.000
     - 0.082
     - 5, all with free tracks
     - 0
     - 635,138, 47.0%
   * - `signoff_13 <signoff_13_release.rst>`_
     - f1ba994 (release 1.6)
     - GDS of all five layouts, make signoff from a clean checkout (SIGNOFF PASS for
       the five configurations with their records, own checks pass), the same five
       DEFs as signoff_12
     - 0.479 (worst of the five)
     - 0.000
     - 0.078 (worst of the five)
     - as signoff_12
     - 0
     - as signoff_12
   * - `power_01 <power_01_idle.rst>`_
     - e03889d
     - ECO stage and own checks, timed by the flow's report, not by sign-off
     - 1.837
     - 0.000
     - -0.140
     - 5
     - 0
     - 580,818, 47%
   * - `eco_02 <eco_02_peak_min_bytes.rst>`_
     - 1d38980 (the ECO's bench with peak_min_bytes)
     - PEAK_MIN byte writes against estimates at the top level, on the ECO's copy and
       the three two-lane copies, and four wrong register copies
     - not timed
     -
     -
     - not routed
     - not run
     - not recorded
   * - `lanes2_05 <lanes2_05_mutant0.rst>`_
     - 801d3b2 (RTL and bench of release 1.5)
     - mutant 0 at LANES = 2: a copy with the mutant, and a probe bench sweeping a
       second frame's start (no packet differs; proof in the own checks notes)
     - not timed
     -
     -
     - not routed
     - not run
     - not recorded
   * - `sram_01 <sram_01_guard_band.rst>`_
     - layouts of 8b536d5 (release 1.5)
     - SRAM paths of the five final layouts at the guard band's factors, on the own
       checks' extraction (setup at 1.90 and 2.0, hold at 0.65 and 0.5)
     - 3.921 (SRAM paths at 1.90)
     - 0.000
     - 0.206 (SRAM paths at 0.65)
     - not routed again
     - not run
     - not recorded
   * - `signoff_14 <signoff_14_release.rst>`_
     - 584dcbb to adbb29a (release 1.7's RTL, each configuration in a clone of its own)
     - GDS of all five layouts, a record run of each and the own checks (SIGNOFF PASS
       for siarnaq_pcs, siarnaq_pcs_peak_min and siarnaq_pcs_lanes2_90mhz; the two-lane
       ID ECO failed electrical, the two-lane base lost its routing check to memory)
     - 0.348 (worst of the five)
     - 0.000
     - 0.078 (worst of the five)
     - not read
     - 0
     - 631,045, 46.9% (90 MHz grade)
   * - `faults_01 <faults_01_resets_histogram.rst>`_
     - 239df4d (the mended RTL and its bench)
     - four faults at the ports (camera reset in a row pass, trigger's frame after a
       camera A reset, histogram periods, HIST_PCT in a scan): scratch sweeps on the
       three grades' copies and seven bench cases, before and after the mends
     - not timed
     -
     -
     - not routed
     - not run
     - not recorded
   * - `signoff_15 <signoff_15_lanes2.rst>`_
     - b44a449 (the two-lane grade's clock tree steps and ID ECO islands)
     - GDS of the two-lane base and its ID ECO, a record run of each and the own checks
       (SIGNOFF PASS for both), after tries on the clock tree in scratch clones
     - 1.262
     - 0.000
     - 0.096
     - not read
     - 0
     - 631,787, 45.9%

Design size
-----------

Synthesis at the slow corner, before scan, counting the eight macros and the ten
clock gates:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (c9c8594)
     - cells (09fd7d6)
     - registers
     - area with macros at 09fd7d6 (um2)
   * - 1
     - 35,622
     - 36,308
     - 10,466
     - 2,449,844
   * - 2
     - 42,842
     - 43,265
     - 12,399
     - 2,528,764

The later counts include the late synthesis derate of place_02's fixes (about 1%
more cells). Against the planned 38,000 cells, LANES = 1 is 4% under and LANES = 2
is 14% over. ``make cells`` repeats both counts.

Since route_02 the reset synchronizers keep their ports through synthesis, which
no longer relaxes the clocks around an unreachable reset path. LANES = 1 then
comes to 40,738 cells (10,494 registers, 2,471,926 um2 with macros), 7% over the
planned 38,000. The two-lane grade of release 1.3 (LANES = 2 with PEAK_MIN) comes
to 49,363 cells and 12,451 registers (run record lanes2_01), 30% over it.

In place_04 the worst setup path is the cross-power CORDIC
(u_cross_power.vector_y[6][14] to vector_y[7][14], +0.450 ns), and the nine
routing cells over capacity, by one or two tracks, sit outside the keep-out's
south-west corner, where the cross-power logic wraps around it.
