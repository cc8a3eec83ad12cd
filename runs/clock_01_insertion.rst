clock_01: clk_core insertion delay with margin
==============================================

The signed-off layout of f42ae4c reached 3.471 ns of clk_core insertion delay at
ss_100C_1v60 against the 3.5 ns limit, and signoff_04 showed the same tree at 4.380 ns
after a small synthesis change. We read the longest insertion path of that layout
stage by stage, on the parasitics that the own checks extract, and then rebuilt the
tree. All figures here come from the own clock report and the same path trace at
ss_100C_1v60 in functional mode. The after figures are those of ``make final`` at
commit 4d2e270 with 8 threads.

The path before
---------------

The latest sink was the clk0 pin of u_ring_a1, behind the ring A gate:

.. code-block:: text

   stage                      cell        place (um)    arrival (ns)  net
   clk_core pin, driving cell             (1506, 0)     0.135
   root                       inv_16      (1503, 11)    0.275         573 um
   trunk                      clkinv_16   (1404, 487)   0.421         251 um
   trunk                      clkinv_16   (1404, 737)   0.648         730 um, 5 loads
   trunk                      bufinv_8    (1342, 1140)  1.073         58 um
   leaf before the gate       clkbuf_4    (1317, 1170)  1.317         8 um
   u_gate_ring_a              sdlclkp_4   (1318, 1167)  1.664
   local tree, 7 cells                                  3.468         685 and 663 um nets
   u_ring_a1 clk0                                       3.470

What each part cost:

- Pin to the trunk tap east of the keep-out, 1.073 ns for 1,250 um, of which 0.135 ns
  is the chip's driving cell named in the constraints.
- A leaf buffer in front of the gate, 0.244 ns. The tree builder clustered the gate
  with another sink under a clkbuf_4.
- The regional gate, 0.347 ns.
- The local tree, 1.806 ns. The gate stands at the trunk point nearest its sinks'
  centre, at the keep-out's north-east corner, while ring A's sinks span 26 to
  1,826 um in x. A clkinv_8 drove 685 um. The last three cells (clkbuf_2, buf_12 and a
  clkbuf_4 into the macro pin) took 0.99 ns for about 350 um. These are the builder's
  balancing cells, so ring A was not the latest path by nature but was padded up to
  the tree's latency.
- The detour around the keep-out cost ring A nothing, since the trunk passes the
  keep-out's east side and the gate sits at its corner. The transpose gate on the
  keep-out's west side got its clock at 0.959 ns, earlier than ring A's gate.
- The clk_cfg balance added five clkbuf_2 after the clk_cfg pin until its mean
  arrival lay within half a cell of clk_core's. The exchange flops then reached
  3.320 ns.

Every region's latest sink lay between 3.310 and 3.471 ns, so the tree as a whole was
balanced to about 3.4 ns and the builder's cell choice set its latency.

Cause
-----

The floorplan with the sensor corridor (same commit) first gave 4.443 ns and 0.858 ns
of skew. The tree builder's log said that it kept to the clkbuf family alone, as it
had in signoff_04, and that this added 31% to the tree's latency. The pixel trees rose
from about 1.7 to 2.5 ns in the same run, with the same sinks, which rules out the
corridor's wiring as the cause.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - result (ss_100C_1v60)
   * - slew aim of 0.1 ns at the registers
     - the trunk nets carried 0.2 to 0.27 ns slews, which slow the next stage
     - tree builder's estimate 3.233 to 3.398 ns, against 3.039 to 3.176 ns before;
       dropped without routing
   * - clkbuf_16 for root and tree
     - stronger buffers over the 500 to 850 um nets
     - estimate 3.592 to 3.836 ns; a buffer is two stages, so dropped without routing
   * - double width and spacing on every tree level
     - less resistance and coupling on the long nets
     - not measured, since the run that should have routed it rebuilt the new
       floorplan instead
   * - clock inverters alone
     - an inverter is the fastest stage of the kit
     - the tree builder stopped: the tree did not reach its root
   * - a list of the kit's strong clock inverters and buffers, and mid-size
       inverters (f1)
     - keeps the builder from the clkbuf family and from the weakest cells
     - 3.144 ns and 0.603 ns of skew; clk_core's own sinks end at 3.072 ns, and the
       clk_cfg exchange flops at 3.144 ns
   * - the same list, with clk_cfg's delay cells centring its exchange flops within
       clk_core's arrivals instead of aligning the means (4d2e270)
     - the balance overshot by 0.07 ns and set the skew
     - 3.074 ns and 0.483 ns

The path after
--------------

The latest sink is now a ring A controller flop behind the same gate:

.. code-block:: text

   stage                      cell        place (um)    arrival (ns)  net
   clk_core pin, driving cell             (1506, 0)     0.111
   root                       inv_12      (1504, 14)    0.245         521 um
   trunk                      clkinv_16   (1440, 473)   0.391         300 um
   trunk                      clkinv_16   (1401, 734)   0.646         718 um, 3 loads
   trunk leaf                 clkinv_16   (1403, 1080)  0.861         373 um, 3 loads
   u_gate_ring_a              sdlclkp_4   (1322, 1170)  1.213
   local tree, 6 cells                                  3.055         704, 949 and 262 um nets
   u_ring_ctl_a.cp_im[6] CLK                            3.073

The trunk to the gate now costs 0.868 ns instead of 1.317 ns, with an inverter in
place of the leaf buffer and no buffer stage on the way. The gate costs 0.345 ns and
the local tree 1.860 ns, of which 1.0 ns is again the builder's buf_6 and buf_12
balancing cells. The clk0 pins of u_ring_a0 and u_ring_a1 now receive the clock at
2.830 and 2.852 ns.

.. list-table::
   :header-rows: 1

   * - figure (ss_100C_1v60, func)
     - f42ae4c (signoff_05)
     - corridor, tree builder's choice
     - 4d2e270
   * - clk_core insertion, latest sink (ns)
     - 3.471
     - 4.443
     - 3.074
   * - clk_core skew, exchange flops included (ns)
     - 0.543
     - 0.858
     - 0.483
   * - ring A gate clock pin (ns)
     - 1.317
     - not traced
     - 0.868
   * - clk_pix_a and clk_pix_b insertion (ns)
     - 1.677, 1.589
     - 2.471, 2.287
     - 1.960, 1.789
   * - setup slack, func (ns, sign-off slack check)
     - +0.295
     - not run
     - +1.122
   * - hold slack, ff_n40C_1v95 (ns, sign-off slack check)
     - +0.093
     - not run
     - +0.091

The insertion delay keeps 0.426 ns to the 3.5 ns limit and 0.126 ns under the 3.2 ns
aim. The pixel trees are 0.3 ns slower than before, within their 3.0 ns limit. What
still limits the tree is the local trees' balancing cells and the span of the ring
regions, whose gates stand at the trunk while their sinks reach the west edge. The
clean rebuild of the release gives the figures that the README quotes.

In release 1.0
--------------

The blender fix that followed (99a1d4d) came out of synthesis 1,791 cells larger, and
the clean rebuild of release 1.0 (signoff_07) gives 3.177 ns and 0.491 ns. The latest
sink is now a flop of input B behind two gates:

.. code-block:: text

   stage                      cell        place (um)    arrival (ns)  net
   clk_core pin, driving cell             (1508, 0)     0.136
   trunk, 3 inverters                                   0.859         562, 314, 451 um
   leaf before the gate       buf_12      (1579, 1069)  1.243         821 um, 3 loads
   u_gate_input_b             sdlclkp_4   (1504, 898)   1.749
   local tree, 3 cells                                  2.718
   enable gate from synthesis sdlclkp_4   (1903, 857)   3.175
   u_input_b.slot_pixels[0][47] CLK                     3.177

Here a buf_12 leaf drives 821 um to the regional gate (0.39 ns, with a 0.28 ns slew
into the gate, which then takes 0.50 ns), and a clock gate that synthesis inferred for
the slot registers adds 0.46 ns below the local tree. The figure keeps 0.323 ns to the
3.5 ns limit and 23 ps under the 3.2 ns aim.
