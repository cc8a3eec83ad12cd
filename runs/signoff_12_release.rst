signoff_12: release 1.5, make signoff from a clean checkout of 8b536d5
======================================================================

This is the run of release 1.5. It signs off the five layouts: release 1.1's, the ECO
of release 1.2 on it, the two-lane grade with spares, the metal-only ID ECO on the
grade, and the 90 MHz grade. The release commit 8b536d5 holds ``runs/signoff.csv``
with the records of the five configurations. The 90 MHz grade's record came from its
record run (run record lanes2_90mhz_02), and the other four are release 1.4's.

A first clean run of e9e4020 ran three streams side by side. The machine's 47 GB of
memory ran out, and a routing check of siarnaq_pcs stopped with its tool killed::

   ERROR routing      5 of 6 items passed, 362 s
           error rules: openroad exited with -9: ...

That run was stopped. ``make signoff`` now runs two streams, the two-lane grade's and
the one-lane grade's followed by the 90 MHz grade (8b536d5, which changes nothing else
that a layout or a check reads).

From a clean checkout of 8b536d5, plain ``make signoff THREADS=7`` rebuilt the five
layouts from synthesis to the GDS, then ran the two streams, each configuration
followed by the own checks on its layout, and the ID ECO's comparison with its base
(126 minutes in all, exit 0). The checkout had no locked copy beside it when the run
started, so the lock check of siarnaq_pcs, siarnaq_pcs_lanes2 and
siarnaq_pcs_peak_min was not applicable. The locked copy was linked beside the
checkout during the run, ``signoff lock`` then passed in it, and the lock checks of
siarnaq_pcs_lanes2_id and siarnaq_pcs_lanes2_90mhz passed.

All five final DEFs are those of the records, compared by SHA-256:

.. list-table::
   :header-rows: 1

   * - final DEF
     - record
     - signoff_12 (8b536d5)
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
   * - the 90 MHz grade, ``build/lanes2_90mhz/flow/final/siarnaq_pcs_lanes2_90mhz.def``
     - 042649d9... (lanes2_90mhz_02)
     - 042649d9...

make signoff, per configuration:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_peak_min: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2_id: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed on each, 20 of 20 figures within 2% of ``runs/signoff.csv``.
On the 90 MHz grade the own checks gave the figures of its record run:

.. code-block:: text

   PASS scan chains: 12451 flops on eight chains of 2374/2373/2374/2373/2373/160/212/212, each on its own clock, none ending on a first stage
   PASS gated share: 94.3% of clk_core flops and SRAM clock pins behind regional gates (11208 of 11883; flops alone 94.3%), target at least 85%
   PASS clock regions: worst insertion and skew clk_core 3.369 and 0.499 ns, clk_pix_a 1.736 and 0.105 ns, clk_pix_b 1.720 and 0.096 ns, worst enable slack 6.0513 ns
   PASS idle power: standard cells 3.593 mW with both cameras stopped against 32.238 mW in the workload, 11.1% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 46.0% (cells 627461 um2, macros 2019951 um2, core 5777572 um2)
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 34 s

On the other four layouts every own check passed with the figures of release 1.4's
clean run (signoff_11): clk_core 3.158 and 0.486 ns on release 1.1's layout and 0.501 ns
of skew on its ECO, 3.447 ns with 0.493 and 0.492 ns on the two-lane base and its ID
ECO, and idle power of 13.0%, 13.1% and 11.3%. The ECO's comparison with its base gave
release 1.4's result: no component added, removed, moved or resized, 19 nets that
differ, and the GDS layers of mcon, met1, via and met2 alone.

``make views THREADS=2`` ran in the working tree beside this run, on layouts with the
same SHA-256 (59 minutes, exit 0). It wrote and read back the views of release 1.1's
layout, of its ECO, of the two-lane ID ECO layout and of the 90 MHz grade. Every
read-back passed and refused its damaged copy, each grade's pin map equals its own
document (release 1.2's equals release 1.1's), and the names checks passed: the
two-lane grade against the one-lane grade, and the 90 MHz grade against both, each
refusing a renamed abstract::

   PASS pin map: the 90 MHz views have every pin where doc/pin_map_lanes2_90mhz.rst has it
   PASS names: every view of the 90 MHz grade names siarnaq_pcs_lanes2_90mhz, every view of the two-lane grade names siarnaq_pcs_lanes2, every view of the one-lane grade names siarnaq_pcs
   names: refuses a copy of the 90 MHz abstract whose macro is named siarnaq_pcs_lanes2

Not run: the sign-off command's ``--release`` runs, ``make model-check`` and ``make
bench-lanes2``.
