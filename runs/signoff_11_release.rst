signoff_11: release 1.4, make signoff from a clean checkout of 8e56052
======================================================================

This is the run of release 1.4. It signs off the four layouts: release 1.1's, the ECO
of release 1.2 on it, the two-lane grade with spares, and the metal-only ID ECO on the
grade. The release commit 8e56052 holds ``runs/signoff.csv`` with the records of the
four configurations. The grade's and the ID ECO's records came from their record runs
(run records lanes2_03 and lanes2_04). The one-lane records are release 1.3's, since
both one-lane layouts were rebuilt byte for byte.

From a clean checkout of 8e56052 beside the locked copy, plain ``make signoff
THREADS=8`` rebuilt the four layouts from synthesis to the GDS, then ran the one-lane
grade's two configurations one after the other, beside the two-lane grade's two, each
followed by the own checks on its layout, and the ID ECO's comparison with its base
(122 minutes in all, exit 0). ``make views THREADS=3`` ran beside it on the same build.

All four final DEFs are those of the record runs, compared by SHA-256:

.. list-table::
   :header-rows: 1

   * - final DEF
     - record
     - signoff_11 (8e56052)
   * - release 1.1's layout, ``build/flow/final/siarnaq_pcs.def``
     - bbd5a85e... (signoff_10)
     - bbd5a85e...
   * - the one-lane ECO layout, ``build/peak_min/final/siarnaq_pcs.def``
     - 908452cc... (signoff_10)
     - 908452cc...
   * - the two-lane grade with spares, ``build/lanes2/flow/final/siarnaq_pcs_lanes2.def``
     - dfdf9ef5... (lanes2_03)
     - dfdf9ef5...
   * - the ID ECO layout, ``build/lanes2_id/final/siarnaq_pcs_lanes2.def``
     - e01375c0... (lanes2_04)
     - e01375c0...

make signoff, per configuration:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2_id: 31 passed; not applicable: rebuilt, levels, faults

The lock and record checks passed on each, the record 20 of 20 figures within 2% of
``runs/signoff.csv``. On the two grade layouts the own checks gave the figures of their
record runs:

.. code-block:: text

   PASS clock regions: worst insertion and skew clk_core 3.447 and 0.493 ns, clk_pix_a 1.808 and 0.114 ns, clk_pix_b 1.881 and 0.102 ns
   PASS idle power: standard cells 2.962 mW with both cameras stopped against 26.290 mW in the workload, 11.3% (at most 15%)
   PASS final floorplan: utilization 45.7% (cells 621946 um2, macros 2019951 um2, core 5793722 um2)
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 25 s

and on the ID ECO layout, against the patched copy:

.. code-block:: text

   PASS clock regions: worst insertion and skew clk_core 3.447 and 0.492 ns, clk_pix_a 1.808 and 0.114 ns, clk_pix_b 1.881 and 0.102 ns
   PASS idle power: standard cells 2.962 mW with both cameras stopped against 26.290 mW in the workload, 11.3% (at most 15%)
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 23 s

The ECO's comparison with its base gave the record run's result: no component added,
removed, moved or resized, 19 nets that differ, and the GDS masks of mcon, met1, via
and met2 alone.

On release 1.1's layout the own checks gave release 1.3's figures (clk_core 3.158 ns
and 0.486 ns, idle power 13.0%, 551 points proved), and on the one-lane ECO layout
those of signoff_09 and signoff_10.

``make views`` (54 minutes, beside the sign-off run) wrote and read back the views of
release 1.1's layout, of its ECO and of the two-lane ID ECO layout, the grade's
hand-off. Every read-back passed and refused its damaged copy, the grade's pin map
equals ``doc/pin_map_lanes2.rst``, the one-lane ECO's equals release 1.1's, and the
names check passed and refused a copy of the grade's abstract renamed siarnaq_pcs::

   PASS pin map: the two-lane views have every pin where doc/pin_map_lanes2.rst has it
   PASS names: every view of the two-lane grade names siarnaq_pcs_lanes2, every view of the one-lane grade names siarnaq_pcs
   PASS pin map: release 1.2 has every pin where release 1.1 has it

Not run in this release: the sign-off command's ``--release`` runs, ``make
model-check`` and ``make bench-lanes2`` on the grade's copy (the sign-off bench check
runs the grade's and the ECO's benches).
