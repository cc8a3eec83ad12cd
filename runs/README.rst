Runs
====

Each row is one run of the flow on the full design at LANES = 2, at the commit
named. Timing is read after detailed placement at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) in functional mode, with ideal clocks through the regional
clock gates, 5% OCV, the 3% setup uncertainty and the scan flops in place. The
SRAMs have a typical view only, so every figure on an SRAM path is an estimate.
Overflow counts the global-route edges over capacity after placement. Nothing has
been routed yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (edges)
     - DRC
     - cell area (um2), utilization
   * - `place_01 <place_01_reset_bypass.rst>`_
     - top before ee30748
     - detailed placement
     - -3.598
     - -145.874
     - 0.123
     - 4
     - not routed
     - 606,469, 45.4%
   * - `place_02 <place_02_first.rst>`_
     - c9c8594
     - detailed placement
     - 0.065
     - 0.000
     - 0.143
     - 5
     - not routed
     - 604,746, 45.4%
   * - `place_03 <place_03_sram_capture.rst>`_
     - cadfd3f
     - detailed placement
     - 0.360
     - 0.000
     - 0.132
     - 4
     - not routed
     - 606,738, 45.4%

Design size
-----------

Synthesis at the slow corner, before scan, counting the eight macros and the ten
clock gates (commit c9c8594, the synthesis settings of place_02):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 35,622
     - 10,466
     - 2,446,846
   * - 2
     - 42,842
     - 12,399
     - 2,526,805

With the late synthesis derate of place_03 the LANES = 2 netlist holds 43,311
cells. ``make cells`` repeats both counts.
