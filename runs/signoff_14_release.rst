signoff_14: release 1.7, the five layouts from the mended RTL
=============================================================

Release 1.7 mends four faults of the RTL (run record faults_01), so every grade has new
base layers. The five layouts were made again from synthesis, the PEAK_MIN and ID
ECOs again on the new bases by their own scripts, and each configuration was signed
off with the record option from a clone of its own, so that no two runs wrote
``runs/signoff.csv`` at once. The records of the five configurations were then put
together into the committed file.

First layouts
-------------

The first layouts, from the RTL and bench of 239df4d with release 1.6's flow, gave
SIGNOFF PASS for siarnaq_pcs, siarnaq_pcs_lanes2 and siarnaq_pcs_lanes2_90mhz, but the
own checks refused three of them:

.. code-block:: text

   siarnaq_pcs         FAIL clock regions: worst insertion and skew clk_core 3.232 and 0.672 ns
   siarnaq_pcs_lanes2  FAIL clock regions: worst insertion and skew clk_core 3.540 and 0.591 ns
   siarnaq_pcs_lanes2  FAIL final floorplan: 41 faults (spare_03_09, spare_07_02 and spare_07_07 in corner blockages)
   ..._lanes2_90mhz    FAIL clock regions: worst insertion and skew clk_core 3.452 and 0.618 ns

The own clock check counts the constraints' 5% derate on both sides of the whole
insertion, about 0.3 ns of the 0.6 ns skew target at ss_100C_1v60, which the tree
builder leaves out. Its own skew bound did not bind on the 90 MHz grade: a bound of
0.35 ns gave the same layout byte for byte. The runs of those layouts were stopped,
and their records were not kept.

Tries
-----

Each try rebuilt one layout in a scratch clone and read the own clock check (and the
floorplan check for the two-lane grade):

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - clk_core insertion, skew (ns)
     - kept
   * - 90 MHz
     - a delay buffer ahead of each early leaf
     - 3.654, 0.701 and 3.624, 0.697 (the buffered leaves became the latest)
     - no
   * - 90 MHz
     - the early leaves' drivers one size weaker, in rounds on the global-route
       estimates (``flow/leaf_balance.tcl``, FLOW_LEAF_BALANCE = 0.60)
     - 3.452, 0.545, but the clock-slew check read 0.719 ns at u_delay_b's clk1,
       whose driver had gone from clkbuf_4 to clkbuf_1
     - no
   * - 90 MHz
     - the same, with a weaker driver undone where its leaf passes the flow's clock
       transition of 0.285 ns on the estimates
     - 3.452, 0.585, worst clock-tree slew 0.295 ns (one driver weaker, buf_6 to
       buf_4 on u_delay_b's clk0)
     - yes
   * - one-lane
     - the same leaf balance
     - did not converge (0.75 ns on the estimates after six rounds)
     - no
   * - one-lane
     - the tree builder's skew bound of 0.45 ns, as the two-lane grades have it
     - 3.181, 0.580
     - yes
   * - two-lane
     - islands that legalization moved removed (FLOW_SPARE_PRUNE, as the 90 MHz grade)
     - 3.539, 0.538 with the leaf balance; floorplan check passes
     - the removal
   * - two-lane
     - late leaves' drivers and the two cells ahead of them one size stronger
     - 3.568, 0.561 (the stronger cells loaded the trunk)
     - no
   * - two-lane
     - no skew bound, with the leaf balance
     - 3.354, 0.610 (957 drivers resized)
     - no

The two-lane grade is signed off with the islands removed and without the leaf
balance, so its clk_core insertion stays over the 3.5 ns target (see Results).

Record runs
-----------

Each configuration was signed off with ``--record`` in a clone of its own, beside at
most two others, and its own checks ran on the same final layout:

.. list-table::
   :header-rows: 1

   * - configuration
     - clone's commit
     - verdict
   * - siarnaq_pcs
     - 584dcbb
     - SIGNOFF PASS, 29 passed
   * - siarnaq_pcs_peak_min
     - 5710c7d
     - SIGNOFF PASS, 30 passed
   * - siarnaq_pcs_lanes2
     - a58e60d
     - SIGNOFF FAIL, 28 passed, failed: routing (routing killed for memory; alone it passed)
   * - siarnaq_pcs_lanes2_id
     - a58e60d
     - SIGNOFF FAIL, 29 passed, failed: electrical
   * - siarnaq_pcs_lanes2_90mhz
     - adbb29a
     - SIGNOFF PASS, 29 passed

Of what these layouts read, later commits change only ``eco/eco_procs.tcl``'s clock
walk (5710c7d, read by the PEAK_MIN ECO after its base at 584dcbb), the 90 MHz grade's
``flow/leaf_balance.tcl`` (a1ccd12) and comments in ``flow/config.mk``. The 90 MHz
layout rebuilt with a1ccd12's leaf balance has the SHA-256 of the signed-off one. The
other layouts were not rebuilt at the release commit. Three runs beside each other took
the machine to its 47 GB, and the kernel killed the router of two routing checks for
memory: siarnaq_pcs_lanes2's, and that of a first 90 MHz run, which was run again
with two runs beside it. The two-lane base's routing check was then run alone with
``--only routing --record`` and passed (``wire_length_um`` 2.7348e+06), so its other 28
checks come from the full run and its routing from that run. A full run of the base
with every check in one verdict was not made again.

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS siarnaq_pcs_peak_min: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL siarnaq_pcs_lanes2 (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL siarnaq_pcs_lanes2_id (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS siarnaq_pcs_lanes2_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - clk_core insertion, skew (ns)
     - worst clock-tree slew (ns)
     - idle power
     - other own checks
   * - one-lane base
     - 3.181, 0.580
     - 0.286
     - 14.1%
     - all pass (10 checks)
   * - one-lane ECO
     - 3.182, 0.579
     - 0.286
     - 14.2%
     - all pass (10 checks)
   * - two-lane base
     - 3.539, 0.567 (FAIL)
     - 0.294
     - 12.0%
     - all pass (10 checks)
   * - two-lane ID ECO
     - 3.539, 0.567 (FAIL)
     - 0.294
     - 12.0%
     - all pass (10 checks)
   * - 90 MHz grade
     - 3.452, 0.585
     - 0.295
     - 11.8%
     - all pass (10 checks)


Final DEFs (``sha256sum``):

.. code-block:: text

   7befdbffe03bbf00...  siarnaq_pcs
   fac52e83d8c443cc...  siarnaq_pcs_peak_min
   e714b9c529d55a8c...  siarnaq_pcs_lanes2
   a7b31e6c94ccc7a8...  siarnaq_pcs_lanes2_id
   55573ef492bbb4d0...  siarnaq_pcs_lanes2_90mhz

Results
-------

- The one-lane base and its PEAK_MIN ECO are signed off (SIGNOFF PASS with their
  records), and every own check passes on both. The ECO added 163 cells, 15 of them
  flops, and routed 259 nets, within its goals of 300 and 490.
- The 90 MHz grade is signed off (SIGNOFF PASS with its record) in its last run, and
  every own check passes, with clk_core at 3.452 ns of insertion and 0.585 ns of skew.
- The two-lane grade is not signed off. The ID ECO layout's run failed the electrical
  check at ss_100C_1v60 in both modes::

     slew: 2 pins over; worst _066195_/Y 2.154 ns (at most 1.492), spare_09_07_inv0/A 2.154 ns (at most 1.5)
     capacitance: 1 pins over; worst _066195_/Y 59.82 fF (at most 40.29)

  The ECO script chose the islands as in release 1.4 (decode island spare_09_09,
  1,029 um from its pins; bit 1's island spare_09_07, at most 426 um), but on the new
  base the driver of bit 1's old next state, _066195_, is a weak gate that the 426 um
  wire to spare_09_07's inverter overloads. The ECO needs a repeater or an island
  nearer that driver, which was not made. The grade's clk_core insertion of 3.539 ns
  also misses the 3.5 ns target on the base and on the ID ECO layout, which the tries
  above did not close without breaking the skew target.


Not run: ``make views`` (the hand-off views of these layouts were not written or read
back), ``make spare-reach`` and ``make sram-guard-band`` on these layouts, a clean
``make signoff`` of the release commit, and the sign-off command's ``--release`` runs.
