sram_01: the SRAM timing guard band on the five final layouts
==============================================================

The SRAM arcs carry a 10% derate over the macros' typical view, and no document
derived it. The floorplan notes (SRAM timing guard band) now derive a late factor of
1.90 at ss_100C_1v60 and an early factor of 0.65 at ff_n40C_1v95 from the kit's
standard cells, set beside the corner views of an older macro of the same compiler.
This run times the SRAM paths of the five final layouts of release 1.5 at those
factors and at 2.0 and 0.5:

.. code-block:: text

   make sram-corner-ratios
   make sram-guard-band

Method
------

Each layout is timed in the own checks' timer session, with its configuration's
constraints in functional mode, the cells' view of the corner and the SRAMs' typical
view, on the own checks' extraction at max RC (ss_100C_1v60) and min RC
(ff_n40C_1v95). The extractions were read where release 1.5's own checks left them,
and none was made again. The final DEFs carry release 1.5's SHA-256 (bbd5a85e...,
908452cc..., dfdf9ef5..., e01375c0... and 042649d9...). One session per corner times
four rows in turn:

.. list-table::
   :header-rows: 1

   * - row
     - SRAM derate
   * - released
     - the constraints as they are, cell delays 1.10 late and 0.90 early
   * - none
     - 1.00 on cell delays and checks
   * - derived
     - 1.90 late or 0.65 early on cell delays and checks
   * - bound
     - 2.00 late or 0.50 early on cell delays and checks

Each row gives the worst path from an SRAM (read data, launched at the falling edge
of the macro clock) and the worst path into one (address, data, mask, select and
write enable). All ten sessions took 67 seconds, two at a time at two threads each,
at most 0.66 GB each.

The released row matches the last sign-off runs of release 1.5 on the same SRAM
paths to within 2 ps: +4.933 and +0.231 ns on both one-lane layouts, +5.169 ns
against +5.171 ns and +0.226 ns on both two-lane layouts, and +4.040 ns against
+4.042 ns and +0.276 ns on the 90 MHz grade.

Delay and check derates
-----------------------

The one-lane layout shows where each derate acts (slacks in ns). The path from an
SRAM moves with the cell-delay derate, and the path into one moves only once its check
is derated:

.. list-table::
   :header-rows: 1

   * - row
     - setup from SRAM
     - setup into SRAM
     - hold from SRAM
     - hold into SRAM
   * - none
     - +4.973
     - +6.125
     - +6.941
     - +0.231
   * - released
     - +4.933
     - +6.125
     - +6.906
     - +0.231
   * - derived
     - +4.611
     - +6.032
     - +6.817
     - +0.212
   * - bound
     - +4.571
     - +6.022
     - +6.764
     - +0.203

The setup path into u_ring_b0's addr0[7] loses 0.093 ns at 1.90, which is the
macro's setup figure of 0.103 ns times 0.90, and the hold path into u_delay_a's
addr1[0] loses 0.019 ns at 0.65, which is its hold figure of -0.056 ns times 0.35.
Every other layout gives the same pattern. The worst path of the 90 MHz grade at the
derived factor, from u_xpose's read port::

   5.556    5.556   clock clk_core (fall edge)
   0.001    8.809 v u_xpose.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.781    9.590 v u_xpose.u_macro/dout1[31] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.000    9.590 v u_xpose.p1_rdata[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
  -0.407   13.511   library setup time
           3.921   slack (MET)

The clock-to-output delay is 0.411 ns with no SRAM derate, 0.452 ns at 1.10 and
0.781 ns at 1.90.

Results
-------

Slacks in ns, the worst over the paths from and into the eight SRAMs, with the path
at the derived factor. Every clock is clk_core.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at 1.10, 1.90, 2.00
     - worst setup path at 1.90
     - hold at 0.90, 0.65, 0.50
     - worst hold path at 0.65
   * - siarnaq_pcs
     - +4.933, +4.611, +4.571
     - u_ring_b0.u_macro/dout1[1] to u_ring_b0.p1_rdata[1]
     - +0.231, +0.212, +0.203
     - u_blend.delay_a_p1_addr[0] to u_delay_a.u_macro/addr1[0]
   * - siarnaq_pcs_peak_min
     - +4.933, +4.611, +4.571
     - u_ring_b0.u_macro/dout1[1] to u_ring_b0.p1_rdata[1]
     - +0.231, +0.212, +0.203
     - u_blend.delay_a_p1_addr[0] to u_delay_a.u_macro/addr1[0]
   * - siarnaq_pcs_lanes2
     - +5.169, +4.845, +4.804
     - u_xpose.u_macro/dout1[0] to u_xpose.p1_rdata[0]
     - +0.226, +0.206, +0.198
     - u_blend.delay_a_p0_addr[5] to u_delay_a.u_macro/addr0[5]
   * - siarnaq_pcs_lanes2_id
     - +5.169, +4.845, +4.804
     - u_xpose.u_macro/dout1[0] to u_xpose.p1_rdata[0]
     - +0.226, +0.206, +0.198
     - u_blend.delay_a_p0_addr[5] to u_delay_a.u_macro/addr0[5]
   * - siarnaq_pcs_lanes2_90mhz
     - +4.040, +3.921, +3.880
     - u_xpose.u_macro/dout1[31] to u_xpose.p1_rdata[31]
     - +0.276, +0.256, +0.248
     - u_transpose.rw_mask[1] to u_xpose.u_macro/wmask0[1]

No configuration fails at the derived factor or at the bound, so the guard band leaves
no open item. The setup paths keep most of the half cycle that the SRAM read is given.
The hold paths into the SRAMs lose about 20 ps at 0.65 and 28 ps at 0.50, since the
macros' hold figure is small. On the 90 MHz grade the worst setup path at 1.10 is the
one into u_ring_b0's addr0[5] from u_ring_ctl_b.out_tag[5] (+4.040 ns). At 1.90 the
read from u_xpose becomes the worst.

The target fails when it cannot time a layout. With the own checks' folder named
where no extraction lies, it stops before any session::

   FAIL sram guard band: siarnaq_pcs has no .../no_extraction/spef/ss_100C_1v60.spef

A factor that the timer refuses ends the session after two rows, and the report is
refused::

   FAIL sram guard band: siarnaq_pcs setup: 4 rows with a slack in .../siarnaq_pcs/setup.tsv, see setup.log

``make sram-corner-ratios`` stops with ``FAIL corner ratios: cannot read ...`` where
the kit's views are missing.

Not checked
-----------

- Scan shift mode and the typical corner were not timed at the guard band's factors.
- A derate does not scale the SRAM's output transition, which the typical view gives
  as 2 to 16 ps, so the first cell after each SRAM is timed on that edge.
- The minimum period and pulse width of the macros at 1.90 were checked by hand
  against the clocks, not by the timer.
- The hand-off timing models keep the released 10%.
- The factors rest on the kit's cells and on an older macro's views, not on a
  characterization of the block's own macros. Every SRAM figure above is an estimate.
