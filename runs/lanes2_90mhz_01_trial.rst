lanes2_90mhz_01: timing trial of the two-lane RTL at 90 MHz
============================================================

The 90 MHz grade starts from the two-lane grade's RTL with the ID patch of release 1.4
and the revision patch alone (ID[7:4] = 1), with clk_core at 11.111 ns and clk_cfg at
22.222 ns in the grade's copy of the constraints. Before any pipeline stage was
written, the copy was synthesized and placed on the two-lane grade's outline
(3,072 x 1,920 um) with scan, the regional clock gates, the 5% derates and the 3% setup
uncertainty in place (flow and grade settings of 3c5c3a9):

.. code-block:: text

   make lanes2-90mhz-place THREADS=8 OUTLINE_FIXED=$PWD/build/lanes2/flow/outline.mk
   make lanes2-90mhz-failing-place THREADS=8 OUTLINE_FIXED=$PWD/build/lanes2/flow/outline.mk

Sources
-------

``make lanes2-90mhz-src`` copies the ID ECO's patched copy and applies
``lanes2_90mhz/revision.patch`` without fuzz. The patch changes the RTL's revision
(``REVISION = 4'h1`` in ``rtl/pcs_regs.sv``, so ID reads 0x5043_5312) and holds one
testbench hunk, the bench's expected ID::

   -  localparam logic [31:0] ID_VALUE = {24'h50_4353, 4'h0, 4'(LANES)};  // block code, revision, lanes
   +  localparam logic [31:0] ID_VALUE = {24'h50_4353, 4'h1, 4'(LANES)};  // block code, revision, lanes

The only other change of the copy's bench is the substitution of the dut's module
name (``siarnaq_pcs_lanes2 dut (`` to ``siarnaq_pcs_lanes2_90mhz dut (``). The top is
renamed by a substitution on its module line, and the copy's constraints by three
substitutions (clk_core's period, its setup uncertainty and clk_cfg's), each of which
must match once. The bench runs at 90 MHz through its ``+period_ns=11.111`` plusarg on
every run of the design description.

Synthesis
---------

Synthesis read the grade's constraints, so it mapped for 11.111 ns. It gave 47,647
cells and 12,451 registers with 581,271 um2 of cells, against 588,502 um2 for the
two-lane grade at 13.333 ns. Placement took 37 seconds, at 46.5% utilization.

Failing endpoints after placement
---------------------------------

The report lists every failing setup endpoint at ss_100C_1v60 in functional mode, on
placement wires and ideal clocks, grouped by the units at both ends of its worst path
(scripts/failing_endpoints.tcl)::

   failing setup endpoints at the slow corner (placement wires): 21, worst -0.399 ns, TNS -1.422 ns

   endpoints    worst  class
   1          -0.399  u_lane_a.u_bf5 -> port scan_out[*] (clk_core to clk_core)
   16         -0.113  u_ring_a0 -> u_ring_ctl_a (clk_core to clk_core)
                        15  u_ring_ctl_a.row_im[*]
                         1  u_ring_ctl_a.next_re[*]
   4          -0.086  u_cross_power -> u_cross_power (clk_core to clk_core)
                         3  u_cross_power.vector_y[*][*]
                         1  u_cross_power.rotation_v[*][*]

The worst class is scan chain 3's last flop, which placement left far from its
scan_out pin, so the port's 8 ns output budget was spent on two long-wire buffers.
It is a layout matter, not an RTL one. The ring class is the unpack adder between the
ring read register (u_ring_a0.p1_rdata, beside the macro) and the along-track
window's row register, a long wire (1.10 ns of slew at the read register) and a
ripple carry of five full adders. The cross-power class is one CORDIC vectoring step,
a 15-bit add of ripple full adders. The worst placed slack is 3.6% of the period,
inside the 5% that the plan allows before routing. No clk_cfg path failed. The
PEAK_MIN path (u_regs.min_peak into the blender's hold and the estimate flag) had
+2.22 ns at global route, and the blender's gain product from clk_cfg +0.83 ns.

Through the flow
----------------

The same trial went on through the clock tree, global and detailed routing and the
ECO stage (``make lanes2-90mhz-final``, 47 seconds from placement), and the sign-off
command then ran in full on it. The flow's repair after the clock tree closed all
three classes:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at ss (ns)
     - failing endpoints
     - hold WNS at ff (ns)
   * - detailed placement, ideal clocks
     - -0.399
     - 21
     - 0.108
   * - global route, propagated clocks
     - +0.651
     - 0
     - 0.101
   * - routed, ECO stage
     - +0.651
     - 0
     - 0.101
   * - sign-off, extracted, func
     - +0.654
     - 0
     - 0.102

Sign-off's figures on the routed trial: setup +0.654 ns (func, ss_100C_1v60) and
+2.559 ns (shift), hold +0.102 ns (ff_n40C_1v95), clk_core mean arrival 3.160 ns, clock
skew 0.287 ns and port skew 0.106 ns by its own measure, clock slew 139.4 ps, no router
or DRC violation. The bench at 90 MHz gave FIGURE estimate_cycles 1,268 and
refresh_lines 4. Every check passed but power, ir and record. Power and ir stopped
because the configuration's workload named ``test=workload`` while the grade's bench
runs carry ``+period_ns=11.111``, so each configuration now names its own workload
run. Record had no row yet.

Decision
--------

The plan expected 1.0 to 1.7 ns to come out of the worst paths. The trial shows that
estimate counted the release 1.3 and 1.4 paths as they were left at 75 MHz, where the
flow's repair had nothing to do. Synthesized for 11.111 ns and repaired after the
clock tree, the same RTL closes with 0.654 ns of setup slack at sign-off, more than
release 1.4's grade at 75 MHz (+0.479 ns). We therefore added no pipeline stage. The
estimate keeps its 1,268 cycles, the pixel path keeps its latency, and no register
write changes its cycle. The outline was then fixed from this synthesis
(lanes2_90mhz_02).
