place_03: SRAM read registers at their pins
===========================================

With the synthesis derate the half-cycle SRAM reads had 3.86 ns of slack, where
the plan counts on about 5 ns. Timing-driven global placement had pulled each read
register towards its readers, several hundred microns from the macro, and put an
inverter pair on the wire:

.. code-block:: text

   Startpoint: u_ring_b0.u_macro (falling edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ring_b0.p1_rdata[16]$_DFF_P_
      0.499    7.165 v u_ring_b0.u_macro/dout1[16]
      0.457    7.623 ^ rebuffer4034/Y (sky130_fd_sc_hd__inv_1)
      0.769    8.392 v rebuffer4035/Y (sky130_fd_sc_hd__inv_1)
     -0.676   12.257   library setup time
      3.855   slack (MET)

Fix: after global placement a hook removes any buffers or inverter pairs between
each dout pin and its register and moves the register beside the pin, 8 um out
from the macro edge, before the scan chains are stitched and the cells legalized.
240 registers moved.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SRAM half-cycle read slack (ns)
     - 3.855
     - 5.362
   * - WNS (ns)
     - 0.459
     - 0.360
   * - routing cells over capacity
     - 7
     - 4

The worst path is now the histogram's cumulative sum, from the u_hist read
register through a ripple of nine full adders into u_histogram.b_cumulative, at
+0.360 ns. The worst path of each class at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack (ns)
   * - clk_core registers
     - u_hist.p1_rdata[0] to u_histogram.b_cumulative[14]
     - 0.360
   * - clk_cfg to clk_core
     - u_regs.gain_auto to u_blend.u_gain.high_product[14]
     - 1.655
   * - SRAM read, half cycle
     - u_ring_a1.u_macro to u_ring_a1.p1_rdata[31]
     - 5.362
   * - SRAM inputs
     - u_transpose.ga_valid to u_xpose.u_macro
     - 6.440
   * - clock gate enables
     - u_regs.u_gate_hold (s_axil_wvalid), u_gate_input_a (region_enable[6])
     - 9.184, 10.719
   * - inputs
     - scan_en to u_input_a.u_fifo.u_wr_reset.stage1 (layout flow only)
     - 1.494
   * - outputs
     - u_input_b.u_fifo.storage[10][8] to scan_out[7]
     - 1.296
   * - pixel crossings (10 ns bound)
     - u_input_a.u_fifo.storage[9][8] to u_input_a.entry[8]
     - 5.223

Not checked here: clock tree latency and skew (the clocks are ideal), the hold
figure (no tree yet), routing and anything at the typical corner. The early
sign-off run (lock, constraints, exceptions, taps) passed on this placement, and
the placed netlist was proved equal to the RTL in functional mode.
