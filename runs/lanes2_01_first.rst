lanes2_01: first layout of the two-lane grade
=============================================

The first pass of the two-lane grade took the grade's copy from synthesis to the GDS
with release 1.1's flow and settings, all placed from the new outline (flow of
27967bc, ``make lanes2-final THREADS=8``, 79 s). We then ran every layout check of
the sign-off command on it, with the function checks left to their own run
(lanes2_function):

.. code-block:: text

   signoff run signoff/siarnaq_pcs_lanes2.toml -j 8 --only size,structure,parasitics,electrical,
       corners,slack,placement,antenna,grid,clocks,constrained,exceptions,sdc,power,routing,
       macros,ir,crossings

Sources
-------

``make lanes2-src`` wrote the grade's copy with each of its four substitutions matching
once. Run again on the grade's own top, whose LANES default is already 2, the LANES
substitution matched nothing and stopped with the file left as it was:

.. code-block:: text

   substitute: /tmp/copy_l2.sv: '^(  parameter int LANES = )1$' matched 0 times, expected 1

Size and outline
----------------

Synthesis of the grade's copy gave 49,363 cells and 12,451 registers, against 49,626
and 12,436 for the frozen RTL at LANES = 2 without PEAK_MIN. The outline step counted
588,502 um2 of cells (scan twins included) and 2,019,951 um2 of macros, and gave the
planned die of 3,072 x 1,920 um with its core 10 um inside, at 45.0%. The keep-out is
384 um square at (1,036.8, 768.0), and every macro and pin group was placed from the
new outline by release 1.1's rules.

Synthesis estimated the clock missed by 7.6% on a path inside lane B's multiplier
(``g_lane_b.u_lane_b.u_m2``). Placement met setup with 0.446 ns to spare, and its
worst path ran through lane A's first multiplier (``u_lane_a.u_m1``).

Routing
-------

Global routing ended with 8 tracks over capacity on 8 gcell edges, all with free
tracks, and detailed routing finished with no violation. The overflow sat at four
corners:

.. list-table::
   :header-rows: 1

   * - place (um)
     - corner
   * - (1,007 to 1,042, 759 to 773)
     - the keep-out's south-west corner
   * - (711 to 745, 745 to 752)
     - u_xpose's south-east corner
   * - (745, 1,456 to 1,463)
     - the mouth of the channel between ring A's macros
   * - (1,815, 407 to 414)
     - u_hist's north-west corner

The tightest area was the ring A channel's mouth at 109% of what detailed routing can
fill. lanes2_02 clears these corners.

Sign-off
--------

All 18 checks that were run passed:

.. code-block:: text

   SIGNOFF PARTIAL siarnaq_pcs_lanes2 (not signed off): 18 passed; not run: lock, design,
       bench, coverage, mutants, gatesim, equiv, rtl, frozen, drc, lvs, rebuilt, levels,
       goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - target
   * - setup slack at ss_100C_1v60, func / shift (ns)
     - +1.311 / +2.051
     - >= 0
   * - hold slack at ff_n40C_1v95 (ns)
     - +0.092
     - >= 0
   * - clk_core latency at ss_100C_1v60 (ns)
     - 2.89
     - <= 3.5
   * - clock skew (ns)
     - 0.322
     - <= 0.6
   * - register clock slew (ps)
     - 139
     - clocks check
   * - power (mW), of which macros
     - 106.04, 80.17
     -
   * - static IR drop
     - 5.73 mV, 0.36%
     - <= 3%
   * - cell area (um2), utilization
     - 622,799, 46.6%
     -

The tree builder's figures for clk_core were 2.67 to 2.92 ns of latency and 248 ps of
skew over 11,883 sinks at the slow corner. Nine regional gates were fixed on the
trunk. The tenth, lane B's, lies inside a generate block
(``g_gate_lane_b.u_gate_lane_b.u_cell``) and was missed by the gate pattern of
release 1.1, so the tree builder took it as an ordinary sink. The checks passed all
the same, but it left lane B's 1,913 flops off the planned trunk tap. Commit 8731a9c
finds the gate by a pattern that takes the prefix (lanes2_02).

Not run here: the function checks (lanes2_function), drc, lvs and the goals.
