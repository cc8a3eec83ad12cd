Register bank
~~~~~~~~~~~~~

pcs_regs is the AXI4-Lite slave and the register bank of the interface specification's
register map. It runs on clk_cfg and takes its clear from rst_cfg_n through the clk_cfg
reset synchronizer. The bank's outputs are read directly by clk_core logic, and the
core's counts and status are read directly by the slave's read data register. Both
are ordinary timed paths of the 2:1 clock pair.

Transfers
^^^^^^^^^

- AW and W can arrive in either order or in the same cycle. Each is taken as soon as
  its ready is high and held until the other arrives. The write acts at the clk_cfg
  edge after both are held, and bvalid rises at that edge.
- Only one write is outstanding. awready is low from the taking of AW, and wready from
  the taking of W, until the write's response has been taken, and both are high again
  in the next cycle.
- AR is taken when arready is high. The read data are sampled at the next edge, where
  rvalid rises, and a count or status of the core is read as it stood in the clk_core
  cycle that ends at that edge, every bit from the same cycle. arready stays low until
  the response has been taken, so only one read is outstanding.
- The read and write channels are independent, and one of each can be in progress at
  the same time.
- A response whose bready or rready stays low holds its channel, and no further
  transfer of that direction is taken.

A write that is taken with a read of the same register, so that the write acts at the
edge where the read data are sampled, gives the read the value from before the write.
A read whose AR is taken after the write's bvalid has risen returns the new value.

Addresses and strobes
^^^^^^^^^^^^^^^^^^^^^

- Bits 11:2 select the register. An address whose bits 1:0 are not zero, or that lies
  above 0x030 (PEAK_MIN, release 1.2; release 1.1 ended at 0x02C), is answered with
  SLVERR on both channels. Such a write changes nothing, and such a read returns zero.
- A write to a read-only register is answered with OKAY and changes nothing.
- A byte whose wstrb bit is low keeps its bits. A write with no strobe changes
  nothing.
- HIST_PERIOD is limited after the merge of the strobed bytes, on the whole 32-bit
  value. A value of 0 stores 1, and any value above 1,365 stores 1,365, so a write of
  0x800 stores 1,365.
- STICKY is cleared by a write with wstrb[0] high, in the bits where wdata is one.

STICKY events
^^^^^^^^^^^^^

The four STICKY events come from clk_core units as one-cycle pulses. Each is held for
a second clk_core cycle on the free trunk, so exactly one clk_cfg edge samples it
whichever phase of the 2:1 pair it falls in. An event that is sampled at the edge where
a clearing write acts leaves its bit set, so no event is lost to a clear.

Clock gates
^^^^^^^^^^^

The bank has three pcs_clock_gate instances with scan_en as test enable, so it takes no
clock while the bus is idle:

- u_gate_hold opens for the cycle in which AW or W is taken, for the held address and
  data.
- u_gate_bank opens for a write to CTRL, HIST_PERIOD, HIST_PCT or GAIN, and while the
  reset acts.
- u_gate_read opens for the cycle in which the read data are sampled, and while the
  reset acts.

The channel state flops, STICKY and the four event flops on clk_core run on the free
clocks.

Resets
^^^^^^

rst_cfg_n alone returns the bank to the reset values of the register map, clears
STICKY, and abandons any transfer in progress without a response. awready, wready and
arready are low while the synchronized reset is low, and a transfer can be taken in the
first cycle after it rises. The core runs on and sees CTRL, HIST_PERIOD, HIST_PCT and
GAIN at their reset values from the edge where the clear acts. Events in that time are
not recorded. The counts, SHIFT and STATUS belong to the core and keep their values.

We count rising edges of clk_cfg while rst_cfg_n is low. The first may be lost to
metastability in the synchronizer's first stage, the second brings the first stage low
and the third the synchronized reset, and the bank is cleared at the fourth. The
reset must therefore cover two edges with their setup and hold, which a low time of at
least 3 clk_cfg cycles (80 ns, or 66.7 ns in the 90 MHz grade) ensures at any phase.
Both clock gates that hold registers with a reset are open while it acts.

rst_core_n alone leaves the bank and any transfer untouched. It clears the event flops
on clk_core, and the core units clear their own counts and status.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_cfg, reset_cfg_n
     - in
     - 1
     - register clock, synchronized clk_cfg reset
   * - clk_core, reset_core_n
     - in
     - 1
     - free clk_core trunk, synchronized core reset (event flops only)
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - s_axil_*
     - in, out
     -
     - the AXI4-Lite ports of the interface specification
   * - est_enable, blend_enable, gain_auto
     - out
     - 1
     - CTRL bits 0, 1 and 2
   * - hist_period
     - out
     - 11
     - HIST_PERIOD
   * - hist_low, hist_high
     - out
     - 8
     - HIST_PCT bits 7:0 and 15:8
   * - gain_manual, offset_manual
     - out
     - 12, 10
     - GAIN bits 11:0 and 25:16
   * - status
     - in
     - 7
     - STATUS, from clk_core registers
   * - gain_applied, percentiles, shift, est_count, line_count
     - in
     - 32
     - the register of the same name, from clk_core registers; bits that the map does not
       list are read as zero
   * - pix_overflow, est_dropped, fifo_a_overflow, fifo_b_overflow
     - in
     - 1
     - STICKY events, one-cycle pulses on clk_core
