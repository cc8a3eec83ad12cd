power_01: idle power with both cameras stopped
===============================================

Cause
-----

The idle power check read 10.17 mW with both cameras stopped against 33.61 mW in
the workload (30.2%) on the routed trial layout, against a limit of 15%. Its
breakdown put 1.92 mW in the transpose and peak region's flops. That region's
enable was held by itself until the peak search gave a result:

.. code-block:: text

   region_enable[5] <= cp_open == 7'd1 || (region_enable[5] && !result_seen);

All ten enables are set through the core reset, so the region stayed open from
reset until the first estimate, which an idle block never makes. The other
regions close on their own counts once the reset hold ends.

Fix
---

- The transpose region's enable is held only while est_pending is high, so it
  closes four cycles after the core reset, as the other regions do. The schedule's
  region-enable rules now say that an enable is held only by work under way.
- Synthesis gates the clocks of enabled registers with the kit's sdlclkp_2, in
  banks of at least 4 bits and at most 32 bits a gate, and joins every gate's test
  enable to scan_en. It inferred 300 gates for 2,789 bits at LANES = 1, all of them
  data registers without a reset (the input units' slot buffers, the histogram
  queues, the blender's shift and output storage). Registers whose enable includes
  the synchronous reset keep their multiplexers, and so does the input FIFO
  storage. The free trunk's estimate packet and sequencer registers therefore stay
  ungated, and so do the pixel-side flops.

Results
-------

Every figure comes from ``make check-idle-power`` at tt_025C_1v80 on a database
that we built from the commit named, in our own build folder. The placed rows use
placement estimates (``OWN_PARASITICS=placement``) and have no clock tree, so their
clock power is far below the routed rows'. The routed rows use the flow through
its ECO stage and parasitics extracted with the kit's nominal rules. The SRAMs
have a typical view only.

.. list-table::
   :header-rows: 1

   * - database
     - commit
     - idle (mW)
     - workload (mW)
     - ratio
   * - placed, before
     - f468a3a
     - 7.553
     - 31.063
     - 24.3%
   * - placed, transpose region closed
     - a4d4228
     - 4.568
     - 29.930
     - 15.3%
   * - placed, with clock gating
     - e03889d
     - 4.426
     - 26.211
     - 16.9%
   * - routed, before
     - f468a3a
     - 10.260
     - 33.801
     - 30.4%
   * - routed, with clock gating
     - e03889d
     - 6.542
     - 28.338
     - 23.1%

The idle run on the routed layout of e03889d splits as follows:

.. code-block:: text

   power (idle_power): flops of clk_core free             1.936 mW
   power (idle_power): flops of clk_pix_a free            0.739 mW
   power (idle_power): flops of clk_pix_b free            0.739 mW
   run          cells (mW) sequential  combinat.      clock      macro  activity
   idle_power        6.542      3.466      0.009      3.067      0.154    100.0%

Closing the transpose region took its flops from 2.361 mW to 0.001 mW on the
placed database, and the clock of u_xpose with them (macro power 4.295 to
0.154 mW). Clock gating took 3.72 mW off the workload but only 0.14 mW off the
idle run, because it reaches almost nothing that stays clocked with the cameras
stopped, so the ratio rose from 15.3% to 16.9%. We did not route the database of
a4d4228, so the routed rows show both changes together. There the idle clock
trees fell from 4.555 mW to 3.067 mW and the transpose flops from 1.920 mW to
none, while the free trunk's flops stayed at 1.94 mW.

Other checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, LANES = 1 and 2
     - all twelve runs pass at both lane counts
   * - equivalence of the placed netlist
     - passes, scan_en and test_mode held at 0
   * - placed setup WNS, ss_100C_1v60
     - +0.373 ns (+0.518 ns before)
   * - placed hold WNS, ff_n40C_1v95
     - +0.100 ns (+0.102 ns before)
   * - test enables of the 312 gates in the placed netlist
     - every one reaches scan_en through buffers, with no inversion
   * - scan shift and reset outputs, routed e03889d
     - pass (chains of 1,985 x 5, 145, 212 and 212 flops)
   * - gated share, placed e03889d
     - 93.5% (9,294 of 9,941 clk_core sinks)

Open
----

- The ratio is still above 15%. On the routed layout the idle run spends 3.07 mW
  in the clock trees (the trunk up to the regional gates, the free branch and both
  pixel trees), 1.94 mW in the free trunk's flops and 1.48 mW in the pixel flops.
  Gating the estimate packet registers needs them without a synchronous reset. A
  synthesis of that change alone gated 132 more bits. The FIFO storage needs a
  write enable without the write side's reset. Neither was made here.
- The routed hold check of the flow's own report reads -0.140 ns at
  ff_n40C_1v95 on scan data pins in the cross-power unit (-0.01 ns before the
  change), on our trial layout. Sign-off timing and the clock region checks were
  not run on it.
