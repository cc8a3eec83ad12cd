place_01: reset bypass timed into the data paths
================================================

The first synthesis and placement of the whole top (the top-level RTL as it stood
before ee30748, every unit in place) missed setup by 3.6 ns, all of it in the
path delay group that the reset pins' bound sets:

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: u_blend.source[16]$_DFFE_PP_
      0.486    0.723 v _034921_/Y (sky130_fd_sc_hd__inv_2)
      0.758    1.481 ^ _033963_/Y (sky130_fd_sc_hd__a222oi_1)
      ...
      9.115   data arrival time
      6.000   max_delay
     -3.598   slack (VIOLATED)

In functional mode test_mode is 0, so the raw reset should stop at the bypass
mux of pcs_reset_sync. Synthesis had merged that mux into the clear logic behind
it as ``!((tm & !rst) | (!tm & !stage2) | (!rst & !stage2))``. The last term is a
consensus term, and with test_mode held at 0 the timer still sees the output
depend on the reset through it, so every synchronous clear of the core domain
carried the pin's path.

Fix: synthesis builds pcs_reset_sync on its own (kept hierarchy, flat netlist
written), so the bypass stays one mux2 that case analysis switches off. The RTL
is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (place_02)
   * - WNS, all groups (ns)
     - -3.598
     - 0.065
   * - TNS (ns)
     - -145.874
     - 0.000
   * - clk_core WNS (ns)
     - -0.66
     - 0.065

The clk_core figure before the fix was the CORDIC of the cross-power unit
(u_cross_power.vector_y), which met once the reset no longer loaded its clear
logic. Equivalence of the placed netlist against the RTL passed in both runs.
