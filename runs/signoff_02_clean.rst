signoff_02: make signoff from a clean checkout of 9d3bf00
=========================================================

The second clean rebuild took in the RTL's output stream, blender and idle power
fixes, synthesis with clock gating of enabled registers (304 sdlclkp_2 gates
beside the nine regional ones), and the ECO stage deciding on global-route
estimates. It took 32 minutes.

.. code-block:: text

   power sources: signoff/siarnaq_pcs.toml does not feed the straps of
   /work/clean/build/flow/final/siarnaq_pcs.def; update it from make power-sources
   ERROR ir           0 of 2 items passed, 329 s
         error drop/VDD: power.sources: ['met5', 3019.82, 38.08] lies on no wire of VDD
         error drop/VSS: power.sources: ['met5', 3019.82, 24.48] lies on no wire of VSS
   FAIL  gatesim      24 of 26 items passed, 432 s
         fail pending/*: nothing fails under the pending row siarnaq_pcs:gatesim:*: remove the row
   FAIL  record       14 of 20 items passed, 0 s
         fail power_mw: 106.61, recorded as 115.94 (within 2.32)
   SIGNOFF FAIL siarnaq_pcs (not signed off): 27 passed; failed: gatesim, ir, record

Diagnosis and fixes:

- ir: the new RTL shrank the die from 3,031 to 3,018 um, so the committed feed
  points at the east ends of the straps (x = 3,019.82 um) fell off them. The
  flow's own comparison of the committed points with the routed straps had
  failed first, as it should. From a24ece2 make signoff writes the points from
  the routed DEF into an included power table, so they follow the outline.
- gatesim: every gate-level run passes. Only the two open-item rows failed, since
  nothing failed under them, and they were removed.
- record: six figures moved with the RTL (power 115.9 to 106.6 mW, cell area
  549,904 to 534,179 um2 among them), and the next clean run renews the record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_01 (f468a3a)
     - signoff_02 (9d3bf00)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.582
     - +1.008
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +1.430
     - +3.763
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.084
     - +0.071
   * - clock latency, skew (sign-off, ns)
     - 2.799, 0.260
     - 3.255, 0.237
   * - synthesized cells
     - 40,513
     - 41,142
   * - power in the workload (mW)
     - 115.9
     - 106.6
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24

The project's own checks passed but for two. Idle power came to 4.162 against
26.106 mW (15.9%). The clock region check of that commit put clk_core at
2.794 to 3.449 ns, a skew of 0.655 ns, where the clk_cfg exchange registers
gave the latest arrival (3.449 ns) and the clk_core registers alone spread from
2.794 to 3.397 ns. The 304 inferred gates add a level below the regional gates,
so the tree builder's own latency rose from 2.71 to 3.08 ns and its skew from
58 to 132 ps, and the 5% derates on the longer branches widen the spread. The
clock check was changed after this run to extract with OpenROAD and read the
same layout's successor at 3.475 ns and 0.567 ns.

Two tree settings were tried on the placement of the next commit, judged by the
tree builder's own figures:

.. list-table::
   :header-rows: 1

   * - tree setting
     - latency (ns)
     - skew (ps)
     - depth
   * - as committed
     - 2.885 to 3.060
     - 176
     - 11 to 15
   * - skew bound of 50 ps
     - 3.278 to 3.365
     - 87
     - 12 to 16
   * - bound and clkbuf_16 at root and trunk
     - 4.320 to 4.626
     - 306
     - 11 to 13

The bound halves the builder's skew but adds 0.3 ns of latency, which would take
insertion past 3.5 ns once derated, so neither was kept.
