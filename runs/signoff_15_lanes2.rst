signoff_15: release 1.7, the two-lane grade's clock tree and ID ECO
===================================================================

Run record signoff_14 left the two-lane grade of release 1.7 unsigned: the ID ECO
layout failed sign-off's electrical check, clk_core's insertion read 3.539 ns on the
base and the ID ECO layout against the 3.5 ns target, and the base's full run lost
its routing check to the machine's memory. This record holds the ID ECO's new island
choice, the tries on the clock tree, the flow change that closed the insertion, and
the record runs of siarnaq_pcs_lanes2 and siarnaq_pcs_lanes2_id from the layouts of
b44a449.

ID ECO
------

Bit 1's old next state is driven by ``_066195_``, an a31oi_1 with a capacitance limit
of 40.3 fF at ss_100C_1v60. Release 1.4's script put bit 1's inverter with its NAND2
in the island whose longest wire is shortest, spare_09_07, 426 um from that driver.
The script now puts the inverter in the island nearest the driver (spare_10_06,
71 um), and the inverter, an inv_1 with a limit of 115 fF, carries the inverse to
spare_09_07 (d38c842). On the base of signoff_14 (a58e60d) the ECO then routed 20
nets, one more than before (spare_10_06's tie net), and ``signoff run --only
electrical`` passed 19 of 19 items. The layouts of b44a449 make the same choice:

.. code-block:: text

   eco: decode island spare_09_09, 1029 um to its pins
   eco: bit 1 inverter island spare_10_06, 71 um from its driver
   eco: bit 1 island spare_09_07, at most 409 um to its pins
   eco: 10 spares used (...), 20 nets to route

Where the clock was late
------------------------

On signoff_14's base the latest clk_core sinks (3.539 ns with the late derate) were
input_a's flops behind a synthesis clock gate, an sdlclkp_2 that drives an inv_4,
which drives an inv_4 at eight flops. The gate and the pair took 0.68 ns, where the
gates of the largest size that the tree builder gave eight flops directly took
about 0.45 ns. The regions behind the regional gates of input_a, input_b, histogram
and transpose ended 50 to 90 ps after the other regions (cross_power 3.453 ns,
lane_b 3.398 ns), each one fed by cells that the builder put ahead of the gate to
bring it to the common latency. The builder's skew bound of 0.45 ns raised the
tree's latency from 2.763 to 3.077 ns unbounded to 3.080 to 3.248 ns at the tree
stage, and bounds of 0.45 and 0.50 ns gave the same tree.

Tries
-----

Each try rebuilt the two-lane base in a scratch clone and read the own clock checks
(clock regions at every corner and mode, and clock slew):

.. list-table::
   :header-rows: 1

   * - change
     - clk_core insertion, skew (ns)
     - kept
   * - no skew bound, the leaf balance at a target of 0.55 ns
     - 3.355, 0.697; clock slew 0.336 ns at u_ring_a0's SRAM clock (FAIL), after the
       slew guard had undone many weaker drivers
     - no
   * - a bound of 0.50 ns with the same leaf balance
     - 3.539, 0.538 (the tree of the 0.45 ns bound)
     - no
   * - the builder's non-default rules on every level but the nets at registers
     - 3.536, 0.586
     - no
   * - the flow's clock transition cut from 0.285 to 0.22 ns
     - 3.637, 0.646 (the tree's latency rose by 56 ps at the tree stage)
     - no
   * - no skew bound, with the builder told to spend no skew on timing
     - 3.355, 0.726 (the unbounded tree)
     - no
   * - each small synthesis gate with an inverter pair (up to 16 flops) takes the
       largest size and drives its flops (``flow/gate_pairs.tcl``, after the tree)
     - 3.503, 0.579; clock slew 0.396 ns at the 16 flops of the histogram's HIST_PCT
       copy (FAIL)
     - no
   * - the same for gates of up to eight flops, a gate keeping its pair where its
       flops' slew passes 0.285 ns on the placement estimates (68 gates changed, one
       kept at 0.294 ns)
     - 3.518, 0.577 (input_a's flops behind the gate that kept its pair)
     - yes
   * - and, in the ECO stage, the cells that feed the regional gates of the latest
       regions one size stronger in rounds on the global-route estimates, each kept
       where its gate's latest sink came earlier
     - 3.502, 0.571 (two cells kept, clkbuf_4_3__f_clk_core and clkbuf_4_4__f_clk_core)
     - the two cells

The global-route estimates did not rank the regions as the extraction does: they put
the latest sink in transpose (3.512 ns, where the extraction read 3.458 ns) and the
histogram's under 3.42 ns (3.502 ns extracted), so the rounds could not reach the
regions that mattered. The layout tool's own extraction with the kit's maximum rules
read 3.389 ns at input_b, where the own check's extraction read 3.502 ns at the
histogram. The remaining changes were therefore timed on the own check's extracted
parasitics of the last layout, with each cell swapped and the wires kept:

.. list-table::
   :header-rows: 1

   * - cells swapped (cumulative)
     - clk_core insertion, skew (ns)
   * - none (the layout above)
     - 3.502, 0.571
   * - histogram gate's driver, clkbuf_leaf_2_clk_core, clkbuf_4 to clkbuf_8
     - 3.488, 0.568 (histogram 3.502 to 3.389)
   * - and input_b's gate driver, clkbuf_leaf_7_clk_core, buf_12 to buf_16
     - 3.529 (input_b later: the larger input loaded its feed), not kept
   * - and instead input_b's first feed, clkbuf_4_5__f_clk_core, clkbuf_2 to clkbuf_4
     - 3.473, 0.568
   * - and the gate that kept its pair, clockgate$_61, sdlclkp_2 to sdlclkp_4
     - 3.464, 0.568
   * - and the shared driver of the east regions, clkbuf_leaf_0_clk_core, clkinv_8 to
       clkinv_16
     - 3.486, 0.609 (blend's earliest sinks came earlier), not kept

The four kept cells went into ``lanes2/clock_eco.txt``, which the ECO stage applies
with the cell that each must have before (``flow/clock_eco.tcl``), with the gate pairs
after the tree (FLOW_GATE_PAIRS), and clockgate$_61 at sdlclkp_4; the estimate rounds
were not kept as a flow step. That layout (6b9b84a) read 3.465 ns and 0.568 ns in the
own clock check, and every own check passed on it, but sign-off's clock check failed
at tt_025C_1v80:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 170.1 ps (at most 150), u_input_a.slot_pixels[0][216]$_DFFE_PP_/CLK; 80 of 12471 pins over

The gates that drove their flops had raised the register clock pins' slew: 11 of them
gave more than 145 ps at tt_025C_1v80, where their flops read 0.249 to 0.297 ns at
ss_100C_1v60. The record runs of that layout were stopped (below).

.. list-table::
   :header-rows: 1

   * - change to the gate pairs
     - clk_core insertion, skew (ns)
     - kept
   * - where the flops' slew would pass 0.22 ns, one clkbuf_8 in the pair's place
       (49 gates; 20 drove their flops)
     - 3.631, 0.659: the gate and the buffer took 0.72 ns, as long as the pair
     - no
   * - where the flops' slew would pass 0.24 ns on the placement estimates, the gate
       keeps its pair at sdlclkp_4 (17 gates; 52 drive their flops)
     - 3.492, 0.605: clk_cfg's exchange flops behind the read gate the latest
       (3.492 ns) against blend's earliest SRAM clock (2.886 ns)
     - yes

Timed on that layout's extracted parasitics in the same way:

.. list-table::
   :header-rows: 1

   * - cells swapped (cumulative)
     - clk_core insertion, skew (ns)
   * - none
     - 3.492, 0.605
   * - transpose's latest gate, clockgate$_306 (16 flops), sdlclkp_2 to sdlclkp_4
     - 3.492, 0.605 (transpose 3.491 to 3.487)
   * - and clk_cfg's feed of the read gate, clkbuf_4_2__f_clk_cfg, clkbuf_2 to clkbuf_4
     - 3.487, 0.559 (exchange 3.492 to 3.446)
   * - and the leaf of u_delay_b's SRAM clock, clkbuf_leaf_42__000417_, buf_6 to buf_4
     - 3.487, 0.535
   * - and clockgate$_306's root inverter inv_4 to inv_8, and its leaf clkinv_8 to
       clkinv_16
     - 3.487, 0.535 (no change), not kept

The transpose region's latest sink then is u_xpose.p1_rdata[2], at the end of a
331 um wire from its leaf driver, a bufbuf_16, which no size change reaches. The three
kept cells joined the list, and the layout of b44a449 with the seven read 3.487 ns and
0.535 ns, 13 ps and 65 ps within the targets.

Layouts
-------

The base of b44a449 was built in three clones (one scratch, two for the record runs)
with the same final DEF, and the ID ECO on it in one:

.. code-block:: text

   39c96574218a11e9...  siarnaq_pcs_lanes2
   c6ee678f11f4b4cf...  siarnaq_pcs_lanes2_id

The one-lane base, the PEAK_MIN ECO layout and the 90 MHz grade were rebuilt at
6b9b84a in a clone of their own, and the 90 MHz grade and the two-lane base again at
46a44c0, whose ECO stage routes the clock changes through one procedure. Each kept
its DEF's SHA-256 (7befdbffe03bbf00..., fac52e83d8c443cc..., 55573ef492bbb4d0... and,
for the two-lane base of 6b9b84a, 489a266b791a1b1b...), since the one-lane and 90 MHz
grades set none of the new settings and the later commits change only the two-lane
grade's.

Stopped runs
------------

The first record runs of 6b9b84a's two-lane layouts lost their gatesim, macros,
routing and LVS checks to a full disk, which the tries' scratch layouts had filled;
they were stopped, and the scratch layouts removed. The second pair was stopped when
the ID ECO layout's run failed the clock check at tt_025C_1v80 (above). Neither pair
wrote a record.

Record runs
-----------

Each configuration was signed off with ``--record`` in a clone of its own at b44a449,
beside the other and CI, and its own checks ran on the same final layout:

.. code-block:: text

   SIGNOFF PASS siarnaq_pcs_lanes2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS siarnaq_pcs_lanes2_id: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - siarnaq_pcs_lanes2
     - siarnaq_pcs_lanes2_id
   * - setup slack at ss_100C_1v60, func and shift
     - +1.262 and +2.678 ns
     - +1.262 and +2.676 ns
   * - hold slack at ff_n40C_1v95
     - +0.096 ns
     - +0.096 ns
   * - register clock-pin slew at tt_025C_1v80 (limit 150 ps)
     - 147.5 ps at u_input_b.slot_pixels[2][237]
     - 147.5 ps
   * - total power at ss_100C_1v60, static IR drop
     - 106.75 mW, 5.74 mV (0.36%)
     - 106.75 mW, 5.74 mV (0.36%)
   * - mutants caught, all and control; lines and branches
     - 27 of 30, 17 of 20; 97.57%, 95.40%
     - 27 of 30, 17 of 20; 97.57%, 95.40%
   * - ECO goals
     - 
     - 0 cells added, moved, resized; 20 nets rerouted (at most 38)

The survivors are release 1.6's (own checks notes, Testbench mutants). The own checks
passed on both layouts, all ten in one run each:

.. code-block:: text

   PASS clock regions: worst insertion and skew clk_core 3.487 and 0.535 ns, clk_pix_a 1.696 and 0.119 ns, clk_pix_b 1.927 and 0.114 ns, worst enable slack 8.1366 ns
   PASS clock slew: worst clock-tree slew 0.293 ns at clkbuf_leaf_0__000645_/A (ss_100C_1v60, func), limits clk_core=0.30,clk_cfg=0.30,clk_pix_a=0.30,clk_pix_b=0.30 ns
   PASS idle power: standard cells 3.199 mW with both cameras stopped against 26.591 mW in the workload, 12.0% (at most 15%) at ss_100C_1v60
   PASS gated share: 94.3% of clk_core flops and SRAM clock pins behind regional gates (11224 of 11903; flops alone 94.3%), target at least 85%
   PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 33 s

``make lanes2-id-compare`` finds 0 cells added, removed, moved or resized and 20 nets
that differ, with the wiring changed on li1, mcon, met1, via and met2 alone.
``runs/signoff.csv`` takes the two configurations' records of these runs.

Hand-off views
--------------

The views of the three hand-off layouts were written and read back one grade at a
time, each in a clone that held its layout (the one-lane ECO and 90 MHz layouts with
the SHA-256 of their records, the two-lane ID ECO layout of b44a449), after the pin
maps were generated again (347d0e1):

.. code-block:: text

   views-lanes2:       every read-back passed; PASS pin map: the two-lane views have every pin where doc/pin_map_lanes2.rst has it
   views-lanes2-90mhz: every read-back passed; PASS pin map: the 90 MHz views have every pin where doc/pin_map_lanes2_90mhz.rst has it
   views-peak-min:     FAIL liberty read-back: arcs outside 0.05 ns of the block's own timing: m_axis_pix_tvalid hold 4.413 ns against the block's 4.490 ns

The first pin-map check of the one-lane ECO's views had failed with 404 lines against
release 1.1's map, since release 1.7's outline is new. The checks of names across
grades need the one-lane base's views, which were not written, and did not run.

Results
-------

- The two-lane base and its ID ECO are signed off (SIGNOFF PASS with their records),
  and every own check passes on both, with clk_core at 3.487 ns of insertion and
  0.535 ns of skew: 13 ps and 65 ps within the targets.
- The register clock pins' slew at tt_025C_1v80 keeps 2.5 ps to its 150 ps limit, at
  flops that a small synthesis gate drives; the insertion target would lose margin if
  more gates kept their pair.
- The one-lane and two-lane outlines of release 1.7 are 3,012 x 1,882 and
  3,068 x 1,917 um, where release 1.6's were 3,018 x 1,886 and 3,072 x 1,920 um, so
  the pin maps of those grades were generated again from release 1.7's layouts. The
  90 MHz grade's outline is fixed, and its pins did not move.
