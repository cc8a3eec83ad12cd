route_02: one plain mux for each reset bypass
=============================================

Cause
-----

Each reset synchronizer ends in a test bypass, ``test_mode ? reset_in_n :
stage2``. Synthesis kept the module but chose its own form for the mux, and for
the clk_cfg synchronizer that was an a222oi with a consensus term:

.. code-block:: text

   sky130_fd_sc_hd__a222oi_1 _56462_ (.A1(test), .A2(rst_cfg_n),
       .B1(!test), .B2(u_cfg_reset.stage2), .C1(rst_cfg_n), .C2(u_cfg_reset.stage2), ...)

With test_mode at 0 the term rst_cfg_n and stage2 still passes the raw reset, so
sign-off's crossing check saw the raw pin reach the register bank's clock gate
enables (146 endpoints) and timing saw it reach the ready outputs. Forbidding the
a222oi only moved the term into an a21o, and the option that stops late forms
left it too.

Fix
---

Synthesis now keeps pcs_reset_sync with its ports as written
(``set_keep_hierarchy -ports``), and every bypass became a mux2_1 whose A1 arc
case analysis switches off. The false path from the reset pins to the outputs
matched nothing afterwards and was removed.

Synthesis also stopped relaxing the clocks around the reset path that it could
never meet, and built the datapath for speed: more, smaller cells and far more
slack.

.. list-table::
   :header-rows: 1

   * - figure
     - route_01
     - route_02
   * - synthesized cells
     - 37,460
     - 40,738
   * - crossings
     - 5 of 6 (reset fails)
     - 6 of 6
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.186
     - +1.447
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +1.904
     - +3.140
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.088
     - +0.072
   * - clock latency, skew (sign-off, ns)
     - 2.796, 0.256
     - 2.720, 0.203
   * - global route, edges over adjusted capacity
     - 2
     - 6, all with free tracks
   * - router violations
     - 0
     - 0

The cell count at LANES = 1 is now 7% over the planned 38,000, where the relaxed
synthesis had given 36,308. The timing and crossing checks were run with
``--only timing,crossings``. The decks were not run on this layout, and ran again
in the full run that followed.
