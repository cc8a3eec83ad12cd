signoff_06: make signoff from a clean checkout of 006d9d4
=========================================================

This was the first clean rebuild with the sensor corridor, the keep-out closed to the
block's supply straps on met1 to met4, the clock tree built from a list of strong
inverters and buffers, and the centred clk_cfg balance. The testbench held the two new
mutant cases (hist_restart, frame_repeat). It ran with 6 threads and took 29.5 minutes
to the end of the own checks.

Every check passed except ``record``, whose figures had moved on purpose:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1314 s
   PASS  lvs          12 of 12 items passed, 738 s
   PASS  routing      6 of 6 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 1261 s
   FAIL  record       17 of 20 items passed, 0 s
           fail excepted_endpoints: 6360, recorded as 6364 (within 0.02)
           fail power_mw: 101.47, recorded as 107.11 (within 2.14)
           fail setup_slack_ns: 1.1221, recorded as 0.29504 (within 0.267)
   SIGNOFF FAIL siarnaq_pcs (not signed off): 29 passed; failed: record

The power figure is now taken at ss_100C_1v60 instead of the typical corner, and the
faster tree gave 0.83 ns of setup slack. This run was not recorded, since the blender
fix that followed (R2-20 in the design review record) changes the netlist. The
corridor gave no routing, DRC, LVS or antenna fault, and no block wire lies in it.

.. code-block:: text

   PASS clock regions: worst insertion and skew clk_core 3.074 and 0.483 ns, clk_pix_a
        1.960 and 0.106 ns, clk_pix_b 1.789 and 0.126 ns, worst enable slack 8.1111 ns
   PASS idle power: standard cells 2.745 mW with both cameras stopped against 20.818 mW
        in the workload, 13.2% (at most 15%) at ss_100C_1v60
   PASS final floorplan: utilization 45.7% (cells 523627 um2, macros 2019951 um2,
        core 5567970 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_05 (f42ae4c)
     - signoff_06 (006d9d4)
   * - setup slack, ss_100C_1v60 (ns)
     - +0.295
     - +1.122
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.093
     - +0.091
   * - clk_core insertion and skew, ss_100C_1v60 (ns)
     - 3.471, 0.543
     - 3.074, 0.483
   * - sign-off power (mW)
     - 107.11 at tt_025C_1v80
     - 101.47 at ss_100C_1v60
   * - idle against workload power
     - 11.9% at tt_025C_1v80
     - 13.2% at ss_100C_1v60
   * - mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - cell area (um2)
     - 523,150
     - 523,627
