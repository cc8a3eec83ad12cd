signoff_13: release 1.6, make signoff from a clean checkout of f1ba994
======================================================================

This is the run of release 1.6. The release changes no RTL, model, constraint, flow
setting or layout, adds the case peak_min_bytes to the bench section of
``eco/peak_min.patch``, and keeps release 1.5's ``runs/signoff.csv``, since none of its
recorded figures moves (mutant and coverage figures are not recorded).

From a clean checkout of f1ba994, with the locked copy beside it, plain ``make signoff
THREADS=7`` rebuilt the five layouts from synthesis to the GDS, then ran the two
streams, each configuration followed by the own checks on its layout, and the ID ECO's
comparison with its base (8,186 s, 136 minutes, exit 0).

The five final DEFs were compared by SHA-256 (``sha256sum``) with release 1.5's, and
all are the same:

.. list-table::
   :header-rows: 1

   * - final DEF
     - release 1.5 (signoff_12)
     - signoff_13 (f1ba994)
   * - release 1.1's layout, ``build/flow/final/siarnaq_pcs.def``
     - bbd5a85e...
     - bbd5a85e1d4291f1...
   * - the one-lane ECO layout, ``build/peak_min/final/siarnaq_pcs.def``
     - 908452cc...
     - 908452cc357e8ca4...
   * - the two-lane grade with spares, ``build/lanes2/flow/final/siarnaq_pcs_lanes2.def``
     - dfdf9ef5...
     - dfdf9ef560951cb9...
   * - the ID ECO layout, ``build/lanes2_id/final/siarnaq_pcs_lanes2.def``
     - e01375c0...
     - e01375c08def9692...
   * - the 90 MHz grade, ``build/lanes2_90mhz/flow/final/siarnaq_pcs_lanes2_90mhz.def``
     - 042649d9...
     - 042649d96932dc9b...

make signoff, per configuration:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_peak_min: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2_id: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS siarnaq_pcs_lanes2_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed on each, the record 20 of 20 figures within 2% of
``runs/signoff.csv``. The mutant and coverage checks gave the figures of the function
runs at 23223ef (own checks notes, Release 1.6 testbench):

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught, all and control
     - survivors
     - lines, branches
   * - siarnaq_pcs
     - 28 of 30, 18 of 20
     - 19, 23, 100, 104
     - 97.97%, 95.37%
   * - siarnaq_pcs_peak_min
     - 28 of 30, 18 of 20
     - 19, 23, 100, 104
     - 98.02%, 95.86%
   * - siarnaq_pcs_lanes2, siarnaq_pcs_lanes2_id
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.46%, 95.26%
   * - siarnaq_pcs_lanes2_90mhz
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.56%, 95.37%

Every own check passed on every layout, each refusing its damaged copies, with the
figures of release 1.5's clean run (signoff_12). On the 90 MHz grade:

.. code-block:: text

   PASS gated share: 94.3% of clk_core flops and SRAM clock pins behind regional gates (11208 of 11883; flops alone 94.3%), target at least 85%
   PASS clock regions: worst insertion and skew clk_core 3.369 and 0.499 ns, clk_pix_a 1.736 and 0.105 ns, clk_pix_b 1.720 and 0.096 ns, worst enable slack 6.0513 ns
   PASS idle power: standard cells 3.593 mW with both cameras stopped against 32.238 mW in the workload, 11.1% (at most 15%) at ss_100C_1v60
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 25 s

The ID ECO's comparison with its base gave release 1.4's result: 0 components added,
removed, moved or resized, 19 nets that differ, and the GDS layers of mcon, met1, via
and met2 alone.

In the same checkout after the run, ``make sram-guard-band`` wrote a summary equal,
line for line, to that of run record sram_01, and ``make spare-reach`` gave 180.8 and
484.8 um for the two-lane grade and 182.6 and 204.2 um for the 90 MHz grade, as in the
floorplan notes. ``make spare-reach`` first failed there, because it reads the placed
DEFs and does not make them, and ``make signoff`` writes none. After ``make lanes2-place
lanes2-90mhz-place``, which only exported the placed databases, it passed. The target
should make its inputs itself. It is left as it is, since the release commit stays
as run.

In the working tree at f1ba994, ``make bench bench-lanes2`` passed all twelve runs at
each lane count and ``make model-check`` passed. CI at 23223ef passed in 1,013 s.

Not run: ``make views`` (no layout changed, so the views of release 1.5 stand) and the
sign-off command's ``--release`` runs.
