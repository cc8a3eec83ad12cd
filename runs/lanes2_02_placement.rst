lanes2_02: corner blockages, unit fences and lane B's gate
==========================================================

The first layout (lanes2_01) left 8 tracks of global-route overflow at four macro and
keep-out corners, and its unit picture did not follow the plan's data flow. The plan
puts lane A and input A in the band between ring A and u_xpose, lane B and input B in
the band between u_xpose and ring B, and the cross-power unit between u_xpose and the
keep-out. The timing-driven placer had put lane A in the north band along ring A's
read port, but lane B south of the keep-out and east of ring B1, both inputs east of
the keep-out towards the blender, the histogram and the line delays that they feed,
and the cross-power unit around the keep-out's south-west corner.

Every variant below was built from the same netlist to global routing
(``make ... place report-place grt``). The fences were tried with the flow of 4499e51
(FLOW_UNIT_REGIONS), which puts each unit's registers into a region and every other
cell into the unit of most of its neighbours on small nets, outward from the
registers.

Corner blockages
----------------

Soft blockages of 60 um square, centred on each corner of every macro and of the
keep-out (36 in all), keep the global placer's cells away from the places where wires
bend round an obstacle, and let the taps and later repairs in. Global routing then
ended with no overflow, and the tightest area was 97% of what detailed routing can
fill. The setting is FLOW_CORNER_SIDE, which is 0 for the one-lane layouts.

Unit fences
-----------

.. list-table::
   :header-rows: 1

   * - variant
     - setup at placement (ns)
     - global-route demand (tracks)
     - overflow after repair (tracks)
     - clk_core latency (ns), skew (ps)
   * - no fence, no corner blockage (lanes2_01)
     - +0.446
     - 391,288
     - 8
     - 2.67 to 2.92, 248
   * - no fence, corner blockages
     - +0.359
     - 395,500
     - 0
     - 2.67 to 2.96, 292
   * - lanes' and inputs' registers only, fenced into the bands
     - -0.872
     - not routed (20,000 placement congestion spots)
     -
     -
   * - lanes and inputs into the bands, cross-power unit beside u_xpose (whole units)
     - +0.397
     - 481,501
     - 81
     - 2.52 to 3.01, 485
   * - lanes alone into the bands
     - -0.897
     - 452,201
     - 6
     - 2.67 to 3.02, 347
   * - as the whole-unit fences, with the bands reaching the trunk at mid-die
     - +0.353
     - 469,827
     - 35
     - 2.62 to 3.35, 728

Registers alone in a fence packed against its east end and left their gates outside,
so that variant failed at once. With whole units fenced, the lanes and inputs filled
the bands as planned (first picture below), but every wire from an
input to the blender, the histogram and the line delays, and every lane output to the
cross-power unit and the peak search, left its band through the band's east end.
Demand rose by 19 to 22%, the east ends overflowed, and the tree, whose regional
gates sit on the trunk at mid-die, spread by 0.5 to 0.7 ns. Fencing the lanes alone
cost 0.9 ns of setup on the paths between the lanes and the inputs that stayed east.

We kept the placer's placement with the corner blockages. Lane A lies along ring A's
read port in the north band, lane B south of the keep-out beside ring B1's east end,
and the cross-power unit between u_xpose and the keep-out, wrapping its south-west
corner. The inputs lie beside the blender and the line delays, so their long wires are
the camera buses from the west edge, which have the pixel clock's 11.8 ns and no
logic. The fenced code was taken out again (00f1300).

.. image:: ../doc/lanes2_units_fenced.png
   :width: 100%

.. image:: ../doc/lanes2_units.png
   :width: 100%

Both pictures are drawn by ``lanes2/units_picture.tcl``, the first from the placement
with whole units fenced (flow of 4499e51, FLOW_UNIT_REGIONS set), the second by ``make
lanes2-pictures`` from the kept placement. Each unit's registers are marked on a layer
of their own: lane A and input A in light blue, lane B and input B in red-violet, the
cross-power unit in yellow-green, peak search, sequencer and transpose control in
green, blender and estimate output in red, and the histogram in blue.

Lane B's regional gate
----------------------

The clock-tree report of lanes2_01 listed nine regional gates. Lane B's gate is the
only one inside a generate block (``g_gate_lane_b.u_gate_lane_b.u_cell``), which the
gate pattern of release 1.1 did not take. From 8731a9c it is found and fixed on the
vertical trunk at (1,535.9, 571.2) in the south band, for its 1,913 sinks, as lane A's
gate is fixed on the north branch at (1,233.7, 1,191.4). The pattern finds the same
nine gates on the one-lane layout as before.
