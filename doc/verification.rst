Siarnaq-PCS own checks
======================

The sign-off command judges the block's function, timing, layout and power, but
several targets of the Siarnaq-PCS statement of work and of Siarnaq-PCS floorplan and
clocking are not among its checks. We cover them with short scripts in
``scripts/``, which read a final layout and the netlist written from it. ``make
own-checks`` runs them all on release 1.1's layout
(``build/flow/final/siarnaq_pcs.def``), ``make own-checks-peak-min`` on release 1.2's
ECO layout, ``make own-checks-lanes2`` on the two-lane grade's layout, which carries
spare cells from release 1.4, and ``make own-checks-lanes2-id`` on the grade's ID ECO
layout of release 1.4, and ``make own-checks-lanes2-90mhz`` on the 90 MHz grade's
layout of release 1.5. ``make signoff`` runs them on all five layouts after the
sign-off command. The tools that run each step are listed in the Tools notes (Steps).

Every check prints one PASS or FAIL line with its figure and exits non-zero on a miss.
It also fails when it cannot run: a missing file, a crash, a report line that it cannot
read, a sink without a clock arrival or a bench run that does not pass are never taken
as a pass.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - target value
   * - ``check-scan-shift``
     - the eight scan chains, traced on the layout and shifted on the netlist
     - every bit out after exactly the chain's length, on the chain's own clock
   * - ``check-reset-outputs``
     - control outputs after reset, four-state, on the RTL and the netlist
     - none unknown
   * - ``check-gated-share``
     - clk_core flops and SRAM clock pins behind the regional gates
     - at least 85%
   * - ``check-clock-regions``
     - clock insertion delay and skew per region, and the regional enables' setup
     - clk_core 3.5 ns and 0.6 ns, pixel clocks 3.0 ns and 0.5 ns
   * - ``check-clock-slew``
     - slew at every pin of the clock trees
     - the constraints' clock-path limits
   * - ``check-idle-power``
     - standard-cell power with both cameras stopped, against the workload's
     - at most 15%
   * - ``check-final-floorplan``
     - the flow's floorplan check (outline, keep-out, sensor corridor, every wire and
       strap against both, pins, macros, layers, chains) on the final layout
     - as in Siarnaq-PCS floorplan and clocking
   * - ``check-final-equivalence``
     - the netlist of the final layout against the RTL, in functional mode
     - every compare point proved

The floorplan check finds the corridor as the met3 obstruction from the keep-out's
east edge to the die's, and fails on any block wire, strap or via on met1 to met4 in
the keep-out or on met3 in the corridor. Seen to fail: ``make check-floorplan`` runs it
on a copy of the placed DEF with a met3 wire across the corridor, which it must refuse,
in every CI run.

A full run on one layout takes about eight minutes on four threads, most of it in the
two power simulations. The cheap checks also run once on a damaged copy of their input
and fail unless the copy is refused, so a check that has stopped looking shows up at
once. ``OWN_PARASITICS=placement`` times a placed database on placement estimates. We
used it while the routed database did not yet exist.

Spare cells, which only the two-lane grade's layout holds, are known to every check by
their instance name (``spare_*``) and never by how they are wired, because an ordinary
cell in a spare's state, with its inputs tied and its output open, is a fault. Each
check that walks cells or flops gives the spares a line of its own. Each also refuses
a copy of the layout with an ordinary scan flop tied off like a spare flop, with a tie
cell of its own on every input and the output open (``tied_flop``, written by
``scripts/spare_copies.py``). The sections below give each check's rule and the FAIL
line that the copy must bring.

Inputs
------

The checks take the layout, the sources it was built from and their output folder from
make variables. The defaults are those of release 1.1. Release 1.2 is an ECO on that
layout, built from a patched copy of the sources under ``build/peak_min/src/``. ``make
own-checks-peak-min`` runs the checks on it with every variable below set, so that its
results go to a folder of their own and its RTL, reference and bench are the patched
ones. The two-lane grade has a layout of its own, built from the grade's copy under
``build/lanes2/src/``, which carries spare cells from release 1.4. ``make
own-checks-lanes2`` runs the checks in the grade's build settings (top
siarnaq_pcs_lanes2, LANES = 2) with the variables of the two-lane column.

The grade's ID ECO of release 1.4 is a further layout, built on the grade's layout with
spares from the patched copy under ``build/lanes2_id/src/``. ``make
own-checks-lanes2-id`` runs every check on it in the grade's build settings with the
variables of the last column, so that its RTL, reference and bench are the patched
ones and its results go to a folder of their own.

The 90 MHz grade of release 1.5 has a layout of its own, built from the grade's copy
under ``build/lanes2_90mhz/src/`` with its constraints at 90 MHz. ``make
own-checks-lanes2-90mhz`` runs every check in the grade's build settings (top
siarnaq_pcs_lanes2_90mhz, the copy's constraints, the bench at 11.111 ns) with the
variables of that column.

.. list-table::
   :header-rows: 1

   * - variable
     - read by
     - release 1.1 (default)
     - release 1.2 ECO layout
     - two-lane grade
     - two-lane ID ECO layout
     - 90 MHz grade
   * - ``OWN_DEF``
     - every check
     - ``build/flow/final/siarnaq_pcs.def``
     - ``build/peak_min/final/siarnaq_pcs.def``
     - ``build/lanes2/flow/final/siarnaq_pcs_lanes2.def``
     - ``build/lanes2_id/final/siarnaq_pcs_lanes2.def``
     - ``build/lanes2_90mhz/flow/final/siarnaq_pcs_lanes2_90mhz.def``
   * - ``OWN_BUILD``
     - every check, for its output
     - ``build/own_checks``
     - ``build/peak_min/own_checks``
     - ``build/lanes2/own_checks``
     - ``build/lanes2_id/own_checks``
     - ``build/lanes2_90mhz/own_checks``
   * - ``OWN_RTL_FILES``
     - reset outputs, RTL run
     - the files of ``design.json``
     - the files of ``eco/peak_min.json``
     - the files of ``lanes2/siarnaq_pcs_lanes2.json``
     - the files of ``eco/lanes2_id.json``
     - the files of ``lanes2_90mhz/siarnaq_pcs_lanes2_90mhz.json``
   * - ``OWN_FAULT_RTL``
     - reset outputs, damaged copy
     - the ``pcs_regs.sv`` of ``OWN_RTL_FILES``
     - the same
     - the same
     - the same
     - the same
   * - ``OWN_FILE_LIST``
     - final equivalence, reference
     - ``build/flow/synth/files.f``
     - ``build/peak_min/synth/files.f``
     - ``build/lanes2/flow/synth/files.f``
     - ``build/lanes2_id/synth/files.f``
     - ``build/lanes2_90mhz/flow/synth/files.f``
   * - ``OWN_BENCH_FILES``
     - idle power, activity runs
     - the bench files of ``design.json``
     - the bench files of ``eco/peak_min.json``
     - the bench files of ``lanes2/siarnaq_pcs_lanes2.json``
     - the bench files of ``eco/lanes2_id.json``
     - the bench files of ``lanes2_90mhz/siarnaq_pcs_lanes2_90mhz.json``
   * - ``OWN_BENCH_CASES``
     - idle power, activity runs
     - ``tests/cases``
     - ``build/peak_min/src/tests/cases``
     - ``build/lanes2/src/tests/cases``
     - ``build/lanes2_id/src/tests/cases``
     - ``build/lanes2_90mhz/src/tests/cases``
   * - ``OWN_EXCHANGE_FLOPS``
     - clock regions
     - none
     - ``eco_peak_min.min_peak*``
     - ``u_regs.min_peak*``
     - ``u_regs.min_peak*``
     - ``u_regs.min_peak*``

Scan shift
----------

``scan_chains.tcl`` walks each chain from ``scan_in[i]`` through buffers and inverters
to the next scan data pin, up to ``scan_out[i]``. Timing repair puts inverter pairs
into the chains, so the walk counts the inversions and the bench expects the bits
inverted where their number is odd. It fails where a chain forks or stops, where a
flop sits on two chains or on none, where a flop's clock comes from another port than
the chain's (through buffers, inverters and clock gates) or from a falling edge, and
where the last flop is a synchronizer's first stage. A first stage is a flop named
``stage1`` or one whose data comes from a reset pin or from a flop of an asynchronous
clock. clk_cfg and clk_core count as one synchronous group here.

No length is assumed. On the ECO layout of release 1.2, chain 5 also holds the 15
``eco_peak_min.min_peak*`` flops, 160 flops in all, and the trace must find each of them
there, since a scan flop on no chain fails it.

Spare flops are counted apart and may stay off the chains. The trace prints their
number, and how many of them it found on chains, on a line of its own, and every flop
of the function must still be on a chain. The islands of release 1.4 hold no flop, so
the line gives none. On every run the trace also gets the ``tied_flop`` copy and must
fail it with ``scan chains: 1 of N scan flops are on no chain``.

The chain lengths then go to ``scan_shift_bench.sv``, which drives the netlist with
``scan_en`` and ``test_mode`` high, the resets released and every clock at 40 ns. It
shifts random bits through the chains of one clock at a time, with the other clocks
stopped, and then through all eight with every clock running. Each bit must leave at
``scan_out[i]`` exactly the chain's length of cycles after it entered, for 256 bits
past the length. A chain that held a flop of another clock would lose its bits in the
single-clock runs.

Seen to fail:

- the first scan data pin of the DEF disconnected: the trace reports a chain that stops
  and flops on no chain (on every run)
- the first scan data pin of the netlist tied low: chain 3 lost 127 of 256 bits in the
  clk_core run and 128 in the run on all clocks (on every run)
- the scan data pins of the last flops of chains 0 and 5 swapped in a copy of the placed
  DEF: the trace reports that chain 0 changes clock at ``u_regs.w_data[27]`` and chain 5
  at an input A flop, and that each ends at the other's port

Reset outputs
-------------

``reset_outputs_bench.sv`` runs in four states from X, first on the RTL and then on the
netlist with the kit's cell models. All four resets fall together at time zero and rise
at their minimum lengths: rst_core_n, rst_pix_a_n and rst_pix_b_n after 5 clk_core
cycles (Siarnaq-PCS specification, Pixel side, Reset length) and rst_cfg_n after 3
clk_cfg cycles (Register bank). Every clock runs, every input is held at a known value
with every ready low, and a few register reads follow. The control outputs are sampled
at each falling edge of clk_core from the last cycle of their own domain's reset for
300 cycles:

- m_axis_pix_tvalid, m_axis_pix_tlast, m_axis_pix_tuser
- m_axis_est_tvalid, m_axis_est_tlast
- s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
  s_axil_rresp, s_axil_rvalid

The data buses (both tdata, s_axil_rdata) and scan_out are not checked.

Seen to fail: an RTL copy whose ``s_axil_bvalid`` keeps its value under reset is run on
every pass and must report s_axil_bvalid, s_axil_awready and s_axil_wready unknown.
The copy is made from the ``pcs_regs.sv`` in the RTL list, which for release 1.2 is the
patched one, and it takes that file's place in the list. The check fails if the file is
not in the list or holds no reset of s_axil_bvalid to take away.

Gated share
-----------

``clock_sinks.tcl`` traces every flop clock pin and SRAM clock pin back through
buffers, inverters and clock gates to its clock port. A sink belongs to the region of
the top-level regional gate on its way (``u_gate_<region>.u_cell``, or
``g_gate_lane_b.u_gate_lane_b.u_cell`` for lane B's gate, which sits in a generate
block of the two-lane grade), to ``local`` when only other gates lie there (the
register bank's), and to ``free`` otherwise. The clk_cfg
flops whose data reaches a clk_core flop or SRAM input through logic, or which take
data from one, form the region ``exchange``. They are found from the netlist, not by
name, so flops added by an ECO join the region when they exchange data with clk_core.
``gated_share.tcl`` counts the clk_core sinks behind the regional gates.

Seen to fail: a copy of the DEF with the lane A, cross-power and histogram gates renamed
out of their wrappers gives 48.3% on the placed database (run on every pass). On the
two-lane grade the copy also renames lane B's gate.

The walk leaves spare flops out of every region and counts them on a line of its own,
so gated share, clock regions and the flop power by region see the sinks of the
function alone. A flop of the function whose clock pin reaches no clock port still
fails each of them. On every run gated share gets the ``tied_flop`` copy, whose clock
pin is on a tie net, and must print ``FAIL gated share: ..., 1 clock pins reach no
clock port``.

Clock regions
-------------

Each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) and mode (func, shift) is timed
in a session of its own. The session reads the final DEF, the corner's cell Liberty, the
SRAMs' typical Liberty, the mode's constraints with every clock propagated, and
parasitics extracted from the routed layout with the kit's rules for the corner (max at
ss, nom at tt, min at ff) and the kit's resistance for each cut, which the technology
LEF leaves out. OpenROAD extracts, because the layout tool's extraction of the same DEF
gave clk_core 0.655 ns of skew at ss_100C_1v60 where sign-off's parasitics give
0.567 ns. OpenROAD's agree with sign-off's to the picosecond, and both timers read the
same arrivals from one SPEF. A session fails if more than 1% of the drivers lack
parasitics, which leaves out only unused SRAM outputs and dangling antenna loads. For
each region we take the rising clock arrival at every sink.

- Insertion delay runs from the earliest early arrival to the latest late one, so the
  5% derates widen it.
- Skew is the worst late arrival at one sink less the early arrival at another, less
  the early-to-late spread of the tree that both share, as the timer's common path
  pessimism removal does. The script walks each clock tree from its port and keeps,
  for every net, the latest and earliest arrival below it and the worst pair, so every
  pair of sinks is covered without timing paths between them. Sinks on different
  ports share nothing. A search over every pair of the 212 sinks of each pixel clock
  gave the same figures (0.036 and 0.051 ns at ss_100C_1v60 on the 02:36 layout).

clk_core is judged over all its regions together with the clk_cfg exchange flops. Its
insertion must stay within 3.5 ns and its skew within 0.6 ns. clk_pix_a and clk_pix_b
must stay within 3.0 ns and 0.5 ns. The other clk_cfg sinks are reported without a
target. Each regional enable is also timed into its gate's GATE pin, whose clock arrives
ahead of the region's flops, and must have positive setup slack. Every target is
judged at every corner and mode. The per-region table, which is also the hand-off
clock report, is written to ``build/own_checks/clock/clock_regions.rpt``.

A run can also name clk_cfg flops that must be among the exchange flops
(``OWN_EXCHANGE_FLOPS``, instance name patterns). Each pattern must match at least one
sink, and every sink that it matches must be a clk_cfg exchange flop, or the session
fails. The release 1.2 run names ``eco_peak_min.min_peak*``. Those 15 flops feed the
peak search's no_estimate, which clk_core flops of the blender and the estimate stream
capture, so they must count in clk_core's skew. The two-lane grade holds the same
register in its RTL, and its run names ``u_regs.min_peak*``.

Seen to fail: the placed database, which has no clock tree, gives 33.0 ns of clk_core
insertion and 31.3 ns of skew at ss_100C_1v60 (on placement estimates). Without the
common-path credit the routed trial layout of 02:10 read 0.624 ns of clk_core skew,
above the target, against 0.538 ns with it. Naming ``eco_peak_min.min_peak*`` on release
1.1's layout fails, since no sink matches, and naming ``u_regs.*`` on the ECO layout
fails, since 59 of the 147 sinks that match are free or local clk_cfg flops.

Each session takes its sinks from the same walk and prints the number of spare flops
that it leaves out. Spare outputs are open and carry no wire, so the parasitics rule
counts the unannotated drivers of spare cells apart and prints their number, and the
1% limit holds for the other drivers. Without this the grade's islands failed every
timing session. The check gets two copies on every run. The ``tied_flop`` copy is
timed in one session on placement estimates and must print ``FAIL clock regions
(ss_100C_1v60, func): 1 clock pins reach no port``. Where the layout holds spares, a
copy with the spares renamed (``unspared_``) is timed on the layout's own parasitics
and must fail the parasitics rule, which on the grade's layout with spares prints
``FAIL parasitics: ... leaves 1430 drivers unannotated``.

Clock-tree slew
---------------

``clock_slew.tcl`` collects every pin on the nets from the four clock ports through
buffers, inverters, clock gates and any other cell that a clock net reaches, down to
the flop and SRAM clock pins, where a flop, latch or macro ends the walk. It reads the
worst rising or falling slew at each pin in the same sessions as above, at the three
corners in both modes. The limits are taken down from the constraints as they are
read, from each ``set_max_transition -clock_path``, and every pin is held to the limit
of its clock. A clock without a limit fails the check, since there would be nothing to
judge. The report gives the worst pin of each clock at each corner and mode.

Seen to fail:

- on every run, the same layout with the functional constraints' clock-path limit cut
  to 0.10 ns must fail at ss_100C_1v60
- the functional constraints with ``set_max_transition 0.75 -clock_path
  [all_clocks]`` added, on the placed database, put 10,401 clock pins over the limit
- the layout of release 1.0 with its own constraints, which set no clock-path limit,
  fails at ss_100C_1v60 in functional mode (the constraints set no clock-path
  transition limit on clk_core)

Spare cells sit on no clock net, so the walk never reaches them. The sessions are
those of the clock regions check, with the same parasitics rule.

Idle power
----------

``activity_bench.sv`` runs the top-level testbench on the netlist and writes the
activity of every net under ``dut`` as SAIF. The simulator builds it two-state, as
sign-off runs the testbench, and traces the nets whose names begin with an underscore,
which most netlist nets do. The netlist leaves out fill, decap and tap cells. The
workload run (``+test=workload``) gives the sustained workload and ``+test=idle_power``
the same case and length with both cameras stopped. Each SAIF covers its whole run
(about 413 us), of which the resets and the configuration writes take the first 1.1 us
in both. A run that does not end in BENCH PASS gives no figure.

``power.tcl`` reads each SAIF onto the final layout in functional mode, with
propagated clocks and the parasitics extracted for the corner. It requires activity on
at least 95% of the pins and takes the standard-cell power as the total less the
macros and pads. The ratio is judged at ss_100C_1v60, the corner of the statement of
work's targets. ``power_ratio.tcl`` also prints the ratio at tt_025C_1v80, marked as
reported and not judged, for comparison with earlier runs. It fails when any of the
four figures is missing or cannot be read.

On the final layout of f42ae4c, with the workload and idle activity of its signed-off
run (signoff_05), the check gives 13.3% at ss_100C_1v60 (2.831 against 21.308 mW) and
reports 11.9% at tt_025C_1v80 (3.146 against 26.461 mW, as in signoff_05). The dynamic
power of both runs falls by about a fifth at 1.60 V, but the cells' leakage at 100 C
(0.289 mW idle, 0.297 mW in the workload) does not, so the ratio rises at the slow
corner. Of the idle figure at ss_100C_1v60, 1.758 mW is in the clock trees and
0.514 mW in the clk_core flops on the free trunk.

Seen to fail:

- the placed database gives 23.5% (7.26 mW against 30.89 mW at tt_025C_1v80 on
  placement estimates), because the transpose and peak region stays open after reset
  until a peak result arrives, which never happens with the cameras stopped
- a copy of the slow-corner idle figures with the standard-cell power raised to the
  workload's gives 100% and fails, and so does a run with the slow-corner idle figures
  missing, while the typical pair passes (on every pass)

Spare cells are powered, so their power stays in the standard-cell figure, and
``power.tcl`` prints it on a line of its own with their count. On the grade's layout
with spares the line gives 0.0019 mW. The flop power by region comes from the
clock-sink walk, and a flop of the function that no clock port reaches now fails the
run, since it would fall out of every region. On every run the check times the
``tied_flop`` copy with the idle activity on placement estimates, and it must print
``FAIL power (idle_power): 1 clock pins reach no clock port``.

Final floorplan
---------------

``check-final-floorplan`` runs the flow's floorplan check on the final layout, with
the rules of Siarnaq-PCS floorplan and clocking and the corridor rule above. It counts
spare cells in the utilization but leaves them out of the cell area of the function,
and prints their count, islands, flops and area on a line of its own. Every spare
must be placed, lie clear of every placement blockage, soft ones included, and keep
5 um from every macro, the flow's spare halo. Spare flops are left out of the scan
count and of the plain-flop and unchained faults.

``make check-floorplan`` runs the same check on the placed layout, together with the
flow's constraint check after placement, which counts the unclocked or untimed pins of
spare cells apart. Both must refuse the ``tied_flop`` copy of the placed layout. The
floorplan check must print ``FAIL scan: tied_flop is on no chain`` and the constraint
check ``FAIL place checks: constraints: N unconstrained or unclocked: tied_flop/CLK``.
Where the layout holds spares, the floorplan check must also refuse a copy in which one
spare NAND stands 3 um from a macro, with ``FAIL spares: spare_<col>_<row>_nand0 lies
within 5 um of`` the macro.

Final equivalence
-----------------

The sign-off command's rtl check compares the RTL with the netlist, but it leaves 504
of its 32,023 compare points (``u_blend.u_mix.high_part[*]`` among them) to 20,000
random cycles on the layout of release 1.1 (505 on release 1.0). ``check-final-equivalence`` proves the netlist of the final layout equal
to the RTL with the equivalence checker, which CI runs on the placed netlist. The
netlist is the one that the other checks read, written from the final DEF, so it holds
the clock trees, timing repair, hold buffers, antenna diodes and the ECO stage. The
reference is the RTL at its top's own LANES default, read from the synthesis file list
of the layout (``OWN_FILE_LIST``). For release 1.2 that is the patched copy at
LANES = 1, and for the two-lane grade the grade's copy, whose top siarnaq_pcs_lanes2
defaults to LANES = 2.

- The mode is functional. scan_en and test_mode are held at 0, and scan_out is taken
  off both designs.
- Every clock is listed. Registers are not paired one to one, and every power-up state
  of the netlist must act as one of the RTL's. Glitches on clocks and resets are not
  looked for.
- Clock buffers and inverters, clock gates, delay cells and repair buffers are read as
  logic from the slow-corner Liberty, and the SRAMs are compared at their pins. The
  antenna diodes (``sky130_fd_sc_hd__diode_2``) drive nothing and are dropped by name.
  Tap, fill and decap cells are not in the netlist.
- Only a complete proof passes. A difference, an undecided compare point, a run past
  the 600 s budget or a crash fails the check.

The checker's compare points are the outputs, the SRAM input pins and a few register
inputs. The other registers, the blender's high_part among them, are proved through
what they drive.

Seen to fail: every run also gives the checker a copy of the netlist in which the first
two-input NAND on a bit of ``u_blend.u_mix.difference`` (a partial product of the
blender's weight multipliers) is a NOR. The check fails unless the checker finds a
difference. A refusal for another reason, such as a time-out, fails it too. The netlist
of the ECO layout against release 1.1's RTL was also refused, with s_axil_rresp[1]
differing, since a read of 0x030 is answered OKAY in release 1.2 and SLVERR in
release 1.1.

In the clean sign-off run of release 1.1 (commit f4155ab, run record signoff_08) the
check ran on the final layout at THREADS=8. Its netlist holds 44,940 instances, among
them 1,072 clkbuf, clkinv and clkdlybuf cells, 319 clock gates, 3 delay cells, 66
antenna diodes and the 8 SRAMs. No compare point was left undecided. The same check on
a copy of the final DEF of release 1.0 (fa19229) proved all 551 compare points in 20 s
at THREADS=4.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - figure
     - checker time
   * - final layout of f4155ab
     - equivalent
     - all 551 compare points proved (86 outputs, 420 SRAM pins, 45 register inputs)
     - 18 s
   * - damaged copy
     - not equivalent, refused
     - m_axis_pix_tdata[0] differs in frame 1280 of the checker's trace
     - 69 s

Spare gates have open outputs, so they lie in the cone of no compare point and need
no setting. The islands' diodes are dropped by name with the others: on the grade's
layout with spares the checker dropped 285 instances of the candidate, the 285
diode_2 of its netlist (200 of them the islands'), and proved all 554 compare points
against the grade's RTL in 26 s.

The ID ECO layout is compared with the patched copy's RTL, whose ID reads 0x5043_5302.
It proved all 554 compare points in 27 s. The first ECO left the read's hold
(``u_regs.ar_held``) out of the new term. Sign-off's equiv passed it, since it compares
with the patched synthesis and proves clock gates as enables, but this check ended
undecided at its 600 s budget with 423 registers without a partner. In a cycle without
a read, that ECO gave the two read-data bits a next state where the RTL holds them.
With the hold in the term, the netlist's next state is the RTL's in every cycle (run
record lanes2_04).

Testbench mutants
-----------------

The sign-off command's mutant check runs the testbench on mutants drawn from the RTL.
After the signed-off run of f42ae4c (signoff_05), four mutants of the draw over the
whole design and three of the control draw survived. The bench already has the twelve
runs that the command accepts, so we added cases that the bench writes itself to runs
that exist, four for the survivors and one for a fault of the blender. Each runs at
both lane counts.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
     - added for
   * - hist_restart (histogram)
     - It follows hist_reset with camera A at 200. The first period after the reset
       must give PERCENTILES 0x3C3C_C8C8, so no pixel of 128 that hist_reset left in
       camera A's queue may be counted.
     - mutant 24, the write pointer of camera A's histogram queue leaving reset at 2
   * - frame_repeat (dx_and_peaks)
     - The first 32 lines of a texture frame of 34 lines come again as a second frame,
       with camera B 300 cycles ahead and blending off. The second frame's first pairs
       reach the rings while the first frame's estimate runs, and the second packet
       must repeat the first apart from its sequence number.
     - mutant 0, bit 1 of camera B's pair slot stuck at 1 where the next write slot is
       formed
   * - test_mode (resets, three seeds)
     - With test_mode high, a reset of camera A in line 2 and of camera B in line 4 must
       show as resync in STATUS at the first clk_core edge, which the read samples two
       edges before a synchronized reset could reach it.
     - mutant 19, the test bypass of the synchronizer that copies FIFO A's reset to its
       read side
   * - ramp_overwrite (backpressure)
     - A stall holds output line 2 until camera B starts line 23, whose slot in the B
       line delay is the one being read. Line 23 must go out with camera A alone and
       set STICKY.pix_overflow, while line 2 keeps its own B pixels.
     - mutant 110, in the blender's record of the slot that a new B line must not
       take
   * - ramp_race (backpressure)
     - Camera B's pixel clock runs at the core period, in step with camera A, whose
       line 21 overflows so that its delay never runs short. Output line y (1 to 20)
       is released one cycle later than the line before, from 35 to 16 cycles ahead of
       the scheduled start of B line y + 21, which takes its slot. Each line must keep
       its own B line with a pulse of pix_overflow, or go out with camera A alone and
       no pulse, and both outcomes must occur (Siarnaq-PCS specification, Pixel side,
       Latency, backpressure and overflow).
     - the open fault of the blender found while mutant 110 was studied, a B line start
       in the cycle in which an output line settles its B line

Seen to fail:

- mutant 24 reads PERCENTILES 0x3C3C_C880 in hist_restart, a low percentile of 128 for
  camera A
- mutant 0 gives different neighbourhood words in the second packet of frame_repeat
  (word 2 0xFFE6_014F against 0xFFDC_015C)
- an RTL copy whose FIFO read-side synchronizer has no test bypass reads resync 0 in
  test_mode, in all three seeds
- an RTL copy whose B line delay never refuses a line sends B line 23 blended into
  output line 2 from column 16
- the frozen blender (last changed in commit 1ba8474) sends output line 11 of ramp_race
  (released 25 cycles ahead) blended with B line 32 from column 1 on, at both lane
  counts, and a blender copy that refuses the B line in that cycle passes every run at
  both lane counts
- an RTL copy of that fixed blender whose refusals do not pulse pix_overflow fails
  ramp_race on output lines 1 to 11, and the sweep moved to release offsets 0 to 19
  sees camera A alone on every line and fails

The mutant check alone (``--only mutants``) on commit 32ef275 caught 28 of 30 mutants
of the whole design (93.3%) and 17 of 20 in control logic (85%, one more proved
equivalent), against 26 and 17 in signoff_05. In the clean sign-off run of release 1.0
(signoff_07, commit fa19229, with the blender fixed) it caught 28 of 30 (93.3%) and
18 of 20 (90%), since ramp_race also catches mutant 110. The coverage check of that run
gives 97.97% of lines and 95.37% of branches, against 97.8% and 94.9% in signoff_05.
The clean sign-off run of release 1.1 (signoff_08, commit f4155ab, the same RTL and
bench) gave the same four figures.

Four mutants survive. None changes what the specification defines at the ports, so no
test of the bench can catch them:

- Mutant 19 (``pcs_reset_sync.sv:35``, the copy of FIFO A's reset). With test_mode high
  the read side then leaves reset at the second clk_pix_a edge after the release
  instead of at the release. The write side's first FIFO write comes at that same edge
  (capture register, then write), and until then the read side's reset state equals
  its idle state. The slot choice and the read registers that a row pass reads follow
  the core reset alone, so no sample differs.
- Mutant 23 (``pcs_clock_gate.sv:9``, the blend region's gate held open). The blender's
  flops then take edges while the region is closed, but every input that they see is
  held by a closed region, and the hold counts give the blender the edges that it needs
  before it closes. Only the gate itself shows the fault. The bench may not reach
  inside the design, as the sign-off command's design check requires, and an assertion
  in the RTL would change the frozen design, so none was written.
- Mutant 100 (``pcs_ring.sv:154``, ring B's row_data_valid without its reset). It
  shifts rd_valid, which keeps its reset, and the ring region takes at least three
  edges under a core reset of the specified 5 cycles, so it is clear when the reset
  ends. Only a shorter reset could show it.
- Mutant 104 (``pcs_histogram.sv:438``). The offset state then counts step on to 10
  instead of clearing it. The count state does not read step, and the start of the
  scan clears it.

The fault of the blender that mutant 110 led to is fixed in the RTL of 99a1d4d (R2-20 in
the design review record), and ramp_race passes at both lane counts.

Survivors by configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every mutant that survives in each configuration's draw, as
``tb/pending`` lists it under that configuration's name. The draw of each configuration
comes from its own RTL copy, so the two-lane draws number the same faults one higher
and add mutants 0 and 90. The reasons are given above for the one-lane survivors and
under Release 1.3 two-lane grade (Surviving mutants) for mutants 0 and 90.

.. list-table::
   :header-rows: 1

   * - configuration
     - surviving mutants
     - test at the ports
   * - siarnaq_pcs, siarnaq_pcs_peak_min
     - 19, 23, 100, 104
     - none can exist (100 only with a reset shorter than the specification allows)
   * - siarnaq_pcs_lanes2, siarnaq_pcs_lanes2_id, siarnaq_pcs_lanes2_90mhz
     - 0, 20, 24, 90, 101, 105
     - none can exist for 0 (a proof), 20, 24 and 105, and 101 only with a reset
       shorter than the specification allows; 90 needs a power bound on lane B's
       region clock once its hold count ends

A mutant stays listed with its reason. The design and the draw are never changed to
remove one.

Release 1.2 testbench
---------------------

Release 1.2 adds PEAK_MIN (Siarnaq-PCS specification, minimum peak value). The RTL,
model, testbench and case changes are all in ``eco/peak_min.patch``, and the sign-off
command judges the patched copy through ``eco/peak_min.json``, which names its RTL,
bench and cases under ``build/peak_min/src/``. The bench keeps release 1.1's twelve
runs under their own names, so every new test runs inside one of them. Every release
1.1 case is unchanged, writes no PEAK_MIN, and passes on the patched copy with PEAK_MIN
at its reset value.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - textureless (web)
     - A model case. PEAK_MIN is written as 0xFFFF_8190 and holds 400. A textured start
       measures (3, -2) with peaks from 3,109 to 12,113. Then 32 lines of an even web
       (camera A at 100, camera B at 120) and 42 lines of an even web with sensor noise
       give a peak of 144 at (0, 0). Those estimates must carry flag [8], SHIFT[25] must
       show it at the end, and the output pixels must show the blender still at
       (3, -2).
   * - peak_min_reset (resets, three seeds)
     - A model case on an even web with camera A at 90 and camera B at 130, whose peak
       is 48 at dx -16, at a line period of 500 cycles. PEAK_MIN at 47 lets the
       estimate through and 48 flags it. rst_core_n alone in line 42 leaves 48 in
       place, so the next frame's estimates are flagged. rst_cfg_n alone in line 38 of
       that frame returns PEAK_MIN to 0 while lines and estimates go on, and the next
       estimate passes and moves the shift to -16. A write of 0xFFFF_0030 flags the
       estimates after it again.
   * - peak_min_race (dx_and_peaks)
     - Written by the bench, see below. A PEAK_MIN write against the result cycle, and
       one estimate for each bit of PEAK_MIN.
   * - register fields (backpressure)
     - 0xFFFF_FFFF reads back as 0x7FFF. Writes with wstrb 0x1 and 0x2 change bits 7:0
       and bits 14:8 alone (bit 15 of the data is dropped), and writes with wstrb 0xC or
       0x0 change nothing. 0x034, 0x031, 0x032 and 0xFFC answer SLVERR on both channels
       with read data 0, and PEAK_MIN keeps its value.
   * - every case of every run
     - PEAK_MIN reads 0 after the resets at the start of the case. The random start of
       the resets runs writes PEAK_MIN with the other registers before all four resets
       fall at their minimum lengths. After every reset that includes rst_cfg_n, a read
       and a write of PEAK_MIN are offered together in the first clk_cfg cycle after the
       release, and the read must return 0.

rst_cfg_n is now held for 3 clk_cfg cycles (80 ns), its specified minimum, wherever the
bench asserts it. Release 1.1's bench held it for 10 clk_core cycles. Every release 1.1
case passes at the shorter length.

The unit tests follow the same change. The register unit test keeps PEAK_MIN in its
reference bank and random traffic, and its unmapped addresses are now 0x034, 0x038 and
0x031 where release 1.1 had 0x030. It adds a read and a write of PEAK_MIN at one edge, a
PEAK_MIN write lost to rst_cfg_n, and rst_core_n alone keeping the value. The unit test
of pcs_peak gives each of its 24 surfaces a min_peak of 0, the peak less one, the peak
or a random value, and checks the flag of each packet. The engine unit test ties
min_peak to 0.

Write against the result cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (Events that meet, a PEAK_MIN write and an estimate) gives
the outcome. A write that acts at the edge that starts the result cycle, or earlier,
decides the flag, and one that acts at the edge that ends it, or later, does not.
peak_min_race measures both edges at the ports. A write acts where s_axil_bvalid rises,
and the result cycle is the cycle before m_axis_est_tvalid rises with word 0.

The case repeats the texture of texture_shift every refresh interval along the track,
with blending off, so that every estimate sees the same window and repeats the first
packet apart from its sequence number and flag. Both cameras run on the core period,
so each result cycle is exactly one refresh interval after the one before. The first
estimate, with PEAK_MIN at 0, gives the peak P (5,155 at LANES = 1, 2,784 at LANES = 2).
Eight estimates then take a write between P - 1 and P, four raising it and four
lowering it, at -3, -1, 1 and 3 cycles from the predicted result cycle. The flag of
each must follow the rule, and each direction must see the new value used and not used
within one clk_cfg cycle of the edge. In the sign-off run the new value took effect 2
cycles before the result cycle or in it, and was used, or 2 and 4 cycles after it, and
was not, in both directions.

Fifteen more estimates each take a value, written well ahead, that one bit of PEAK_MIN
moves across P: at or above P and below it without the bit, or below P and at P with
it. A bit lost or stuck on its way to the comparison then changes a flag. P's own bits
decide the value, and every bit of P = 5,155 allows one.

Seen to fail
~~~~~~~~~~~~

- Release 1.1's RTL (f4155ab) with the patched bench and cases: textureless gets packet
  4 as 0x0004_0000 where 0x0004_0100 is expected, and output line 72 differs from
  column 2 on because the shift moved to (0, 0). peak_min_reset gets packet 2 as
  0x0001_0000 against 0x0000_0100, and peak_min_race fails its first write at -2
  cycles. Every access to 0x030 is answered with SLVERR there.
- The first version of peak_min_race ran the cameras at 11.764 ns. Its result cycles
  then moved by up to 2 cycles against the prediction, and in sign-off's build one
  direction only had writes 3 cycles after the edge, so the case refused its own
  sweep. The cameras now run on the core period.
- The model refuses textureless with PEAK_MIN at 100 (no flagged estimate with a
  positive peak) and a PEAK_MIN write at cycle 13,000, inside the span of the estimate
  triggered at cycle 12,307.
- The unit test of pcs_peak refuses a comparison with ``<`` in place of ``<=`` at
  surfaces 2, 5, 8 and others.

Hand mutants of the new logic, each in a copy of the patched sources and run through
``make bench`` at LANES = 1, all fail:

.. list-table::
   :header-rows: 1

   * - change
     - runs failing
     - first failure
   * - ``<`` in place of ``<=`` in no_estimate
     - 5
     - resets (peak_min_reset), an output pixel after the estimate at PEAK_MIN = 48;
       the histogram run's even strips at peak 0 fail too
   * - min_peak sign-extended in the comparison
     - 1
     - dx_and_peaks, PEAK_MIN 16,384 not flagging P
   * - min_peak without its reset
     - 3
     - resets, PEAK_MIN read as 0x5344 after the random start
   * - wstrb[0] in place of wstrb[1] for bits 14:8
     - 1
     - backpressure, PEAK_MIN read as 0 after a wstrb 0x1 write
   * - 0x034 mapped
     - 1
     - backpressure, 0x034 answered with OKAY
   * - bit 15 read as bit 14
     - 1
     - backpressure, 0xFFFF read for 0x7FFF
   * - bit 3 stuck at 0 in the comparison
     - 1
     - dx_and_peaks, PEAK_MIN 5,160 not flagging P
   * - bit 9 stuck at 0 in the comparison
     - 1
     - dx_and_peaks, PEAK_MIN 5,632 not flagging P
   * - bit 12 stuck at 1 in the comparison
     - 7
     - resets (peak_min_reset), the first estimate flagged at PEAK_MIN = 47

Before the bit estimates were added, bit 3 stuck at 0 passed every run, since no
value that the cases wrote had bit 3 decide a flag.

Mutants, coverage and run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command's function checks (lock, design, bench, mutants, coverage)
on the patched sources with the final bench. All twelve runs pass. The mutant check drew
the same mutants as on release 1.1, none of them in the new logic, and caught 28 of 30
over the whole design (93.3%, at least 26 needed) and 18 of 20 in control logic (90%,
one more proved equivalent, at least 14 needed). The four survivors are release 1.1's
mutants 19, 23, 100 and 104 (Testbench mutants). Coverage reaches 98.02% of lines
(2,033 of 2,074) and 95.86% of branches (856 of 893), against 97.97% and 95.37% on
release 1.1, and every line and branch of the PEAK_MIN logic is reached. The twelve
runs take 18.8 s together in sign-off's build, run one after another.

Not covered
~~~~~~~~~~~

- Two single-byte writes of PEAK_MIN while estimates run are covered by the strobe
  read-back and the unit test, not against an estimate. Release 1.6 adds that case
  (Release 1.6 testbench).
- The bench ran on the RTL of the patched copy only. Sign-off's gatesim on the
  synthesized and ECO netlists was not part of these runs.
- LANES = 2 ran locally (``make bench-lanes2``, every run passes), not in sign-off.
  Sign-off first ran it on the two-lane grade of release 1.3.

Results
-------

The latest results come from the final layout that ``make signoff`` built from a clean
checkout of release 1.1, commit f4155ab (10,504 scan flops, run record signoff_08), with
the own checks as committed there. The reset outputs ran on the RTL of that commit and
on the netlist of the layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan chains and shift
     - PASS
     - chains of 1,987 flops (0 to 4), 145 (5), 212 (6) and 212 (7), each on its own
       clock, none ending on a first stage; 4,096 bits shifted
   * - reset outputs
     - PASS
     - 12 control outputs known after reset, on the RTL and the netlist
   * - gated share
     - PASS
     - 93.4% (9,294 of 9,951 clk_core sinks)
   * - clock regions
     - PASS
     - clk_core 3.158 ns insertion and 0.486 ns skew at ss_100C_1v60; clk_pix_a 1.897
       and 0.108 ns; clk_pix_b 1.555 and 0.096 ns; worst regional enable slack +8.560 ns
   * - clock-tree slew
     - PASS
     - worst 0.271 ns at ss_100C_1v60 (clk_core 0.271, clk_cfg 0.266, clk_pix_a 0.219,
       clk_pix_b 0.211) against 0.30 ns, in both modes; the run under 0.10 ns refused
   * - idle power
     - PASS
     - 2.664 mW against 20.529 mW, 13.0% (at most 15%) at ss_100C_1v60; 11.5% at
       tt_025C_1v80, reported only
   * - final floorplan
     - PASS
     - utilization 45.7%, the sensor corridor found with 24 tracks, no block wire in
       the keep-out or the corridor
   * - final equivalence
     - PASS
     - all 551 compare points proved in 18 s, the damaged copy refused

With the inputs taken from make variables, the checks gave release 1.1's rebuilt layout
the same verdicts, clock reports, chain table and power ratio as before.

Release 1.2
~~~~~~~~~~~

The same checks ran on the ECO layout of release 1.2 (commit 9c1a575), with the inputs
of the table above set to the patched copy. All of them pass, and each refused its
damaged copy.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan chains and shift
     - PASS
     - chains of 1,987 flops (0 to 4), 160 (5), 212 (6) and 212 (7), 10,519 scan flops;
       4,096 bits shifted
   * - reset outputs
     - PASS
     - 12 control outputs known after reset, on the patched RTL and the netlist
   * - gated share
     - PASS
     - 93.4% (9,294 of 9,951 clk_core sinks)
   * - clock regions
     - PASS
     - clk_core 3.158 ns insertion and 0.501 ns skew at ss_100C_1v60, with the 15 new
       flops among 103 exchange flops (3.121 ns latest); worst regional enable slack
       +8.560 ns
   * - clock-tree slew
     - PASS
     - worst 0.271 ns at ss_100C_1v60 (clk_cfg 0.270 ns) against 0.30 ns, in both modes;
       the run under 0.10 ns refused
   * - idle power
     - PASS
     - 2.697 mW against 20.564 mW, 13.1% at ss_100C_1v60; 11.6% at tt_025C_1v80
   * - final floorplan
     - PASS
     - utilization 45.7%
   * - final equivalence
     - PASS
     - all 551 compare points proved against the patched RTL, the damaged copy refused

The first ECO layout (commit 1145bb9) missed both clock checks. Its new leaf buffer
(``eco_peak_min.clock_leaf``) was tapped on a net that a clkbuf_2 drove from 155 um
away, whose slew rose to 0.411 ns at ss_100C_1v60, and the exchange flops then arrived
up to 3.355 ns, which gave clk_core 0.734 ns of skew. The layout of 9c1a575 places the
buffer beside the free leaf that it joins.

Release 1.3 two-lane grade
--------------------------

The two-lane grade, siarnaq_pcs_lanes2, is release 1.2's design at LANES = 2 with a
layout of its own. ``make lanes2-src`` writes its sources to ``build/lanes2/src/``.
They are release 1.2's patched copy, with the LANES defaults of the top and of the
testbench set to 2 and the top renamed siarnaq_pcs_lanes2 together with the
testbench's instance. The grade has no RTL patch of its own. The sign-off command
judges it through its own design description (``lanes2/siarnaq_pcs_lanes2.json``)
with the released testbench and cases, at their defaults.

The testbench and the PEAK_MIN patch are locked for this release, and the lock check
compares them with a locked copy. The grade therefore gets no new test. A surviving
mutant or a coverage hole that needs one stands in ``tb/pending`` with the test that
it needs and the reason, and a later testbench change answers it. Neither the design
nor the mutant draw is changed to remove it (L2-3 in the design review record).

Function at LANES = 2
~~~~~~~~~~~~~~~~~~~~~

These are the first bench, mutant and coverage runs at LANES = 2 in sign-off. The
figures come from the grade's sign-off run with the record option, whose record
commit 8305fec holds, which gave SIGNOFF PASS with 29 checks passing. The clean run of
release 1.3 (signoff_10) gave the same figures. Run record lanes2_function gave the
same verdicts earlier, with rtl and gatesim on the grade's first routed layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - bench
     - PASS
     - all 12 runs, with 1,274 cycles per estimate and an estimate every 4 lines in
       the workload run (goals at most 1,300 cycles and 4 lines)
   * - gatesim
     - PASS
     - 24 of 24, the 12 runs on the synthesized and on the final netlist
   * - mutants, whole design
     - PASS
     - 27 of 30 caught, 90% (at least 85%)
   * - mutants, control logic
     - PASS
     - 17 of 20 caught, 85% (at least 70%), none proved equivalent
   * - coverage
     - PASS
     - 97.465% of lines (1,999 of 2,051) and 95.26% of branches (844 of 886)
   * - rtl
     - PASS
     - outputs, SRAM inputs, clocks and resets proved, and 11,834 of 12,456 register
       next states. The other 622 of the 37,864 compare points rest on 20,000 random
       cycles, in which 64 runs found no difference.

In run record lanes2_function the compare points left to random cycles were registers
of both lanes' multipliers, the cross-power unit's partial products, the rings' unpack
and the inputs' read words. The own final-equivalence check below proves them through
what they drive.

The histogram run passes with all 80 lines of histogram_lanes2. The RTL has counted
camera A's line gap on the free trunk since 1ba8474, so the failure of 17eeeb5 at
LANES = 2 does not recur. Run record lanes2_function reproduced it on a copy of the
grade's sources with that change reversed.

Against release 1.2 the uncovered points now include the sequencer's row insertion in
the inverse passes and the row slot of the column pass, which only one lane uses, and
the gain stage's clamp at 0, which only the one-lane runs reach. Both figures pass, so
the grade needs no exclusion.

Surviving mutants
~~~~~~~~~~~~~~~~~

Six mutants of the grade's draw survive. Four are release 1.2's survivors, numbered
one higher in the grade's draw, and the reasons given for them under Testbench
mutants hold at LANES = 2. The other two are new at LANES = 2 and stand in
``tb/pending``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - in release 1.2's draw
     - what it needs
   * - 0
     - ``pcs_sequencer.sv:260``, bit 1 of camera B's pair slot stuck at 1 where the
       next write slot is formed
     - caught by frame_repeat
     - none: no two-lane estimate can see it, by the proof below (``tb/pending``)
   * - 20
     - ``pcs_reset_sync.sv:35``, the test bypass of FIFO A's read-side reset
     - survived as 19
     - none, as for mutant 19
   * - 24
     - ``pcs_clock_gate.sv:9``, the blend region's gate held open
     - survived as 23
     - none, as for mutant 23
   * - 90
     - ``pcs_sequencer.sv:688``, lane B's hold count never counts down
     - not drawn, since there is no lane B
     - a check that lane B's region clock stops once its hold count ends, such as an
       idle-power bound on a two-lane run (``tb/pending``)
   * - 101
     - ``pcs_ring.sv:154``, ring B's row_data_valid without its reset
     - survived as 100
     - none, as for mutant 100
   * - 105
     - ``pcs_histogram.sv:438``, the CLEAR arm taken for step
     - survived as 104
     - none, as for mutant 104

Mutant 0 is the fault that frame_repeat was written for. It forms camera B's next
write slot from its pair slot with bit 1 held at 1, so after a row pass at a slot whose
bit 1 is clear the write pointer lands two slots further on. The pointer is read only
at a frame start or resync of camera B, where it becomes the frame's base slot, and for
an old-frame pair. Every pair, window and surface slot of a frame is formed from that
base, so the mutant moves whole frames of camera B by two slots in ring B and changes
nothing inside a frame or in ring A. An estimate can only see it if a ring B write from
another frame lands in a slot that the estimate still reads, or in a pair slot that a
running estimate's surface rows then overwrite. With two lanes neither can happen:

- An estimate with window slot W reads ring B at W to W + 15 in the forward pass,
  writes its surface rows to W + 20 to W + 27 in the second inverse pass and reads its
  neighbourhood back from them.
- Once both windows are complete, a two-lane row pass starts only in the reserved slot
  between the two inverse passes (one pass for each camera) or in the tail after the
  second. The forward and inverse passes give no row slot.
- Camera B's next pair after its window needs two more line ends of camera B, or a
  frame start and two lines of the new frame. A frame start of camera B before the
  trigger would have cleared its line count, so it comes after the trigger. With lines
  of at least 375 cycles and an offset of at most 300 cycles the pair is ready about
  420 cycles after the trigger at the earliest, long after both windows are complete
  (about 40 cycles).
- The reserved pass is therefore the first ring B write after the window's last pair
  at W + 15. It writes the frame's next pair at W + 16, or an old-frame pair or a new
  frame's first pair at the write pointer, which is W + 16 in the design and W + 16 or
  W + 18 with the mutant. Neither is a window or surface slot of the running estimate.
- A tail row pass is issued no earlier than 16 cycles after the sequencer enters the
  tail and writes ring B 57 cycles after its issue, so from cycle 73 of the tail on.
  The neighbourhood reads end by cycle 70 of the tail, so tail writes follow every
  ring B access of the running estimate.
- A later frame's estimate reads only its own frame's pairs. The only write from
  elsewhere that can follow such a pair is a surface row of an estimate that was still
  running when the pair was written, and only the reserved pass comes before those
  surface rows, at W + 16 or W + 18.

Every ring B read therefore returns the same word with and without the mutant, and no
port can show it. The line timing enters only through the third point, which holds at
any line period above about 170 cycles. The 90 MHz grade has the same sequencer and
the same schedule in cycles, with an offset bound of 297 cycles, so the proof holds
there and for the ID ECO's copy. Mutant 0 stays listed as a survivor with this proof,
since the mutant check's own proof covers every input and not only those that the
interface allows.

At LANES = 1 the schedule takes row passes inside the forward and inverse passes, so
up to three pairs of camera B arrive while an estimate runs. In frame_repeat pair 16 of
the first frame goes to slot 16, the mutant starts the second frame at slot 19, and its
pair 1 is written to slot 20 (W + 20) 48 cycles before the first estimate's surface row
overwrites it.

The proof was checked in the simulator on a copy of the sequencer with the mutant and a
probe bench, not committed, that plays two frames with the frame length, the gap, camera
B's lead and the line period as plusargs and traces ring B's row commands (run record
lanes2_05). At LANES = 2 none of 360 configurations at 13.333 ns, 54 at 11.111 ns and 54
with lines of 100 to 200 cycles, shorter than the specification allows, gave a packet
that differed from the design's, although the mutant moved camera B's second frame in
160, 24 and 23 of them. The same probe at LANES = 1 gives a different
second packet. Over 660 traced estimates every ring B row write after the window
landed at W + 16 or W + 18, the reserved pass wrote at least 48 cycles before the first
surface write, and tail writes came at least 9 cycles after the last neighbourhood
read. Resets of camera B in the middle of an estimate are covered by the reasoning
above but were not simulated. With the mutant and the unchanged bench, every two-lane
run passes at 13.333 and 11.111 ns, and at LANES = 1 only dx_and_peaks fails (word 2
of frame_repeat's second packet 0xFFE6_014F against 0xFFDC_015C).

Mutant 90 keeps lane B's hold count at its load value once lane B has run, so lane B's
region stays open for the rest of the run. Every run passes with lane B clocked
throughout. Only the gate shows the fault, and only power could tell, as with mutant
24. This is the survivor that L2-3 in the design review record expected on lane B's
clock enable.

Own checks
~~~~~~~~~~

``make own-checks-lanes2`` runs every own check in the grade's build settings on its
final layout, with the variables of the two-lane column under Inputs. The scan shift
and reset benches are compiled from copies that instantiate the layout's top, so they
run on siarnaq_pcs_lanes2. The idle-power check takes its activity from the two-lane
workload. PEAK_MIN is part of the grade's RTL, so its 15 flops (``u_regs.min_peak*``)
sit in the register bank, and the clock check must find every one of them among the
clk_cfg exchange flops. The ECO's flops (``eco_peak_min.min_peak*``) are named only
where a layout holds them, which the grade's does not.

The figures below come from a run on a copy of the grade's final DEF, the layout of
its record run, and the clean run of release 1.3 (signoff_10) printed the same. Every check passed, and each refused its damaged
copy.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan chains and shift
     - PASS
     - 12,451 scan flops in chains of 2,374, 2,373, 2,374, 2,373 and 2,373 flops (0 to
       4, clk_core), 160 (5, clk_cfg), 212 (6) and 212 (7)
   * - reset outputs
     - PASS
     - 12 control outputs known after reset, on the grade's RTL and netlist
   * - gated share
     - PASS
     - 94.3% (11,208 of 11,883 clk_core sinks)
   * - clock regions
     - PASS
     - clk_core 3.128 ns insertion and 0.538 ns skew at ss_100C_1v60 (at most 3.5 and
       0.6 ns), with the 15 PEAK_MIN flops among the exchange flops. Worst regional
       enable slack +8.58 ns.
   * - clock-tree slew
     - PASS
     - worst pin 0.266 ns against 0.30 ns
   * - idle power
     - PASS
     - 2.772 mW against 26.062 mW, 10.6% (at most 15%) at ss_100C_1v60
   * - final floorplan
     - PASS
     - the grade's outline, keep-out, corridor, pins, macros, layers and chains
   * - final equivalence
     - PASS
     - all 554 compare points proved against siarnaq_pcs_lanes2's RTL

Lane B's region holds 1,913 sinks behind ``g_gate_lane_b.u_gate_lane_b.u_cell``. Its
gate's clock pin is reached at 1.379 ns, and the region's own skew is 0.181 ns at
ss_100C_1v60 in functional mode. The gate is fixed on the clk_core trunk in the south
band, as lane A's is in the north band (run record lanes2_02). The grade's first
layout left it to the tree builder as an ordinary sink (run record lanes2_01).

The idle ratio is lower than the one-lane grade's 13.1% (2.697 against 20.564 mW on
the ECO layout), because the second lane adds 5.5 mW to the workload's standard-cell
power and 0.08 mW to the idle figure.

Views
~~~~~

``make views`` also writes the grade's views into ``build/lanes2/views/``, by the
views rules of release 1.1 run in the grade's build settings, and reads each back with
the same read-backs and damaged copies. The pin map written from the grade's DEF must
match the grade's own pin map (the integration notes, Pin map of the two-lane grade)
apart from the line that names the layout.

A names check (``flow/names_readback.py``) then reads the cell that each view
declares: the LEF macro, the GDS top cell, the Liberty cells and the netlist modules,
of both grades. Every view of a grade must declare one cell, all of them the same, and
none of the two-lane grade's may share a name with the one-lane grade's (L2-2 in the
design review record). The one-lane views are written first where they are missing.
Seen to fail: on every run, a copy of the grade's abstract whose macro is renamed
siarnaq_pcs must be refused, with the fault named.

When these rules were added (commit 9a25e60), every read-back passed on the grade's
first routed layout and refused its damaged copy, the names check passed, and the
renamed copy was refused. ``make views`` wrote and read back the views of both grades
on the build of the clean run of release 1.3 (run record signoff_10).

Not covered
~~~~~~~~~~~

- Mutants 0 and 90 survive at LANES = 2 and stand in ``tb/pending``. The testbench was
  locked for this release. Release 1.6 gives mutant 0 a proof in place of a test
  (Surviving mutants above), and mutant 90 still needs a power bound.
- Only the default draw of mutants was run on the grade.

Release 1.5 90 MHz grade
------------------------

``make own-checks-lanes2-90mhz`` runs every own check on the grade's final layout with
the variables of its column under Inputs. The timing checks read the grade's copy of
the constraints, and the idle-power check takes its activity from the workload and
idle runs of the bench at 11.111 ns. PEAK_MIN's 15 flops must again be found among
the clk_cfg exchange flops.

The figures come from the run on the layout of the grade's record run (run record
lanes2_90mhz_02). Every check passed, and each refused its damaged copies.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan chains and shift
     - PASS
     - 12,451 scan flops in chains of 2,374, 2,373, 2,374, 2,373 and 2,373 flops (0 to
       4, clk_core), 160 (5, clk_cfg), 212 (6) and 212 (7)
   * - reset outputs
     - PASS
     - 12 control outputs known after reset, on the grade's RTL and netlist
   * - gated share
     - PASS
     - 94.3% (11,208 of 11,883 clk_core sinks)
   * - clock regions
     - PASS
     - clk_core 3.369 ns insertion and 0.499 ns skew at ss_100C_1v60 (at most 3.5 and
       0.6 ns), clk_pix_a 1.736 and 0.105 ns, clk_pix_b 1.720 and 0.096 ns, with
       lane B's region and the 15 PEAK_MIN flops among the exchange flops. Worst
       regional enable slack +6.05 ns.
   * - clock-tree slew
     - PASS
     - worst pin 0.273 ns against 0.30 ns
   * - idle power
     - PASS
     - 3.593 mW against 32.238 mW, 11.1% (at most 15%) at ss_100C_1v60
   * - final floorplan
     - PASS
     - the grade's outline, keep-out, corridor, pins, macros, layers and chains, 118
       spare islands clear of every blockage and halo, utilization 46.0%
   * - final equivalence
     - PASS
     - all 554 compare points proved against siarnaq_pcs_lanes2_90mhz's RTL

The workload's standard-cell power is 22.6% above the two-lane grade's (32.24 against
26.29 mW on its ID ECO layout of release 1.4), close to the clock ratio of 1.2, and
the idle ratio stays near that grade's 11.3%.

``make views-lanes2-90mhz`` writes the grade's views into ``build/lanes2_90mhz/views/``
and reads each back with the same read-backs and damaged copies. Its pin map must
match the grade's own (the integration notes, Pin map of the 90 MHz grade), and the
names check holds the views of all three grades apart: every view of a grade declares
one cell, and none shares a name with another grade's. Seen to fail: a copy of the
grade's abstract whose macro is renamed siarnaq_pcs_lanes2 is refused, with the
fault named.

Release 1.6 testbench
---------------------

Release 1.6 adds one case to the bench section of ``eco/peak_min.patch``, so it runs on
the ECO's copy and on every two-lane copy made from it. The bench in ``tb/`` is
unchanged, and the one-lane base keeps release 1.5's bench and figures.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
     - added for
   * - peak_min_bytes (dx_and_peaks)
     - Written by the bench, on peak_min_race's texture with blending on and camera B
       at 255 after the gain. Each refresh interval is one cycle longer than its lines,
       so result cycles fall alternately on and between clk_cfg edges. Estimate 0 is
       flagged at PEAK_MIN 32,767 and gives the peak P, and PEAK_MIN is then written as
       P - 256. A wstrb 0x2 write of P - 1 acts at the last edge that counts for
       estimate 1 and a wstrb 0x1 write at the last one for estimate 4, one of them at
       the edge that starts the result cycle. Estimates 1 to 3 are judged with P (new
       bits 14:8, old bits 7:0) and must be flagged, and estimates 4 and 5 with P - 1
       and must pass, in packet flag [8], in SHIFT[25] read after each packet and in
       the output pixels, where the blender holds dx 0 until estimate 4 and then
       applies dx 10.
     - two single-byte writes of PEAK_MIN while estimates run (Siarnaq-PCS interface
       specification, Events that meet), tested before at the register and unit level
       only

Seen to fail (run record eco_02): a copy whose wstrb bits are swapped for PEAK_MIN
flags no estimate from estimate 1 on, a copy that applies bits 14:8 one clk_cfg edge
late lets estimate 1 through, and copies that apply bits 7:0 or both bytes one edge late
flag estimate 4, each at both lane counts and at 90 MHz. The copy with bits 14:8 late
passed every run of the bench before this case.

We ran the sign-off command's function checks (lock, design, bench, gatesim, coverage,
mutants) on the four patched copies of 1d38980, each with ``--only`` and an output
folder of its own. Every check passed in each, gatesim 24 of 24 on the synthesized and
final netlists. The figures equal release 1.5's, because the draws are the same and
every line and branch that the case reaches was reached before. The one-lane base,
whose bench is unchanged, keeps the figures of its last release 1.5 run.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught, all and control
     - survivors
     - lines, branches
     - twelve runs
   * - siarnaq_pcs (bench unchanged)
     - 28 of 30, 18 of 20
     - 19, 23, 100, 104
     - 97.97%, 95.37%
     - 16.6 s
   * - siarnaq_pcs_peak_min
     - 28 of 30, 18 of 20 (one more proved equivalent)
     - 19, 23, 100, 104
     - 98.02%, 95.86%
     - 22.0 s
   * - siarnaq_pcs_lanes2
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.46%, 95.26%
     - 20.7 s
   * - siarnaq_pcs_lanes2_id
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.46%, 95.26%
     - 23.2 s
   * - siarnaq_pcs_lanes2_90mhz
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.56%, 95.37%
     - 21.1 s

The twelve runs' times are sign-off's, run one after another while the four checks
shared the machine. The mutant check took 39 to 41 minutes on each copy, four side by
side. Mutant 0 stays a survivor in the three two-lane configurations, with the proof
under Release 1.3 two-lane grade (Surviving mutants).

Histogram period and setting cases
----------------------------------

Four model cases in the histogram run test the period rule and the cycles in which
the histogram takes its registers (Siarnaq-PCS specification, Pixel side, Histogram).
Each runs at both lane counts with blending and estimates off and CTRL.gain_auto set,
and the bench reads PERCENTILES and GAIN_APPLIED after every period. Their lines hold
24 pixels at each of two levels a camera, or ramps, so each period's percentiles show
which scene each camera counted.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - hist_cut (histogram)
     - HIST_PERIOD = 1 and HIST_PCT = 0x8180, lines 390 to 420 cycles apart with camera
       B 100 cycles behind, a new scene in the second frame. Camera A's line 4, line
       P - 1 of period 2, is cut after 6 pixels by a line start, so camera A discards
       until its next frame start. Period 2 counts the 6 pixels and ends at that frame
       start, which is camera A's line P. Every later period must give the second
       scene on both cameras (0xC850_A43B).
   * - hist_camera_reset (histogram)
     - The same frames with whole lines, and rst_pix_b_n in camera B's line 5, line P of
       period 2. Camera A waits after its line P of period 3 until camera B's next frame
       start, so period 3 gives camera A's first scene and camera B's second
       (0xC850_9030), and every later period the second scene on both.
   * - hist_period_write (histogram)
     - HIST_PERIOD = 6, lines 400 cycles apart, camera B 144 cycles ahead. A write of 2
       acts 317 cycles after camera A ends line 5, between camera B's line 6 and camera
       A's. Period 1 counts lines 7 to 12 of camera B and lines 7 and 8 of camera A,
       whose lines 10 to 12 start before its scan has ended and are not counted. From
       period 2 on both cameras count two lines of the second scene.
   * - hist_pct_write (histogram)
     - HIST_PERIOD = 1, lines 400 cycles apart, camera B 40 cycles behind, ramps of
       camera A 10 + 5c and camera B 5 + 4c. A HIST_PCT write in each of periods 1 to
       13, 0xF00F and 0x0FF0 in turn, acts -24, -16, -8, 0, 8, 16, 20, 24, 28, 32, 36,
       40 and 48 cycles after the cycle in which camera B ends the period's line 0, as
       the model places both. Within 24 cycles of it the period may give either
       setting's result (0xB50D_E614 for 0xF00F, 0x0DB5_14E6 for 0x0FF0, each with its
       own gain and offset), and elsewhere only the one that the order of the write
       and the take gives. The steps of 4 cycles put a write into the eight threshold
       steps of a scan that reads HIST_PCT late, at every pixel clock phase.

The model numbers no line of a camera that waits after its line P, and refuses a line
that starts between 276 and 374 cycles after the later camera ends line P - 1, where the
scan may or may not have ended. A cut line counts the pixels sent before the cut. A
camera reset that drops a counted line leaves the count unknown, so the model refuses a
scan of that period. A HIST_PERIOD write within 24 cycles of a camera's line P is
refused, and one between the end of the clear and a camera's first line. The cases'
file format carries cut lines and the second outcome of a period (tests/cases notes).

Seen to fail on the RTL of 13b2a72, at both lane counts (every other run passes):

- hist_cut reads PERCENTILES 0x3C1E_9030 after period 3 and 0x5050_A43B after
  periods 4 to 6, where 0xC850_A43B is expected, and GAIN_APPLIED 0x03EB_0100 for
  0x03F5_00E0.
- hist_camera_reset reads GAIN_APPLIED 0x03D0_0333 after period 3 for 0x03F0_00CC, and
  PERCENTILES 0xC850_9030 after period 4 for 0xC850_A43B.
- hist_period_write reads GAIN_APPLIED 0x03D0_0333 after period 1 for 0x0310_04CC, and
  PERCENTILES 0x503C_9030 after period 2 for 0xC850_A43B.
- hist_pct_write reads the new setting's result where the write acts 24, 28 and 32
  cycles after the take, and the mixed PERCENTILES 0xC105_F50A where it acts 36 cycles
  after it.

Camera reset and shift cases
----------------------------

Three model cases in the resets run test a camera reset against an estimate. The first
two follow the rule for a reset in the row pass of the window's last pair (Siarnaq-PCS
specification, Transform engine schedule, Triggers and windows), and the third the
trigger's frame after a reset of camera A (Siarnaq-PCS specification, Pixel side, Shift
schedule). Each seed's run takes one of them, so the three runs share their cost. Each
runs at both lane counts.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - pass_reset_later (resets, seed 1)
     - Frames of 32 lines at 375 cycles, both pixel clocks at the core period, camera A
       12 cycles behind camera B, registers at reset. Camera B sees camera A's web
       unshifted. In frame i rst_pix_a_n is asserted d = 6i - 1 cycles after the last
       pixel of camera A's line 31 reaches the pins, d from -1 to 59, and held for 5
       cycles. Each frame's packet must be missing or exact, the packets after a missing
       one must be numbered on without a gap, and EST_COUNT and SHIFT must agree with the
       packets that came.
   * - pass_reset_earlier (resets, seed 2)
     - The same with rst_pix_b_n, camera B being the earlier camera, d from 5 to 41 by 6.
   * - shift_after_reset (resets, seed 3)
     - Manual gain, lines of 377 cycles, camera B 15 cycles behind. Frame 0 has 40 lines
       with camera B shifted by (3, -3), frame 1 has 8 lines without a shift.
       rst_pix_a_n falls 30 cycles after camera B ends line 34, before the result of
       trigger line 31 arrives, and m_axis_pix_tready is low from 20 cycles before
       camera A ends line 28 until 200 cycles after the latest one-lane result. Output
       lines 0 to 33 of frame 0 must keep dx 0 and dy 0, and the result must take effect
       from line 0 of frame 1.

The model moves a camera reset that can meet a line end of either camera after that
line end, so it keeps the line and a trigger at it. The packet of a trigger from 64
cycles before the reset on (the abandon window of 40 cycles and the 24-cycle margin)
is then marked as one that may be missing (bit 29 of its trigger word, Test cases,
Estimate packets). The model refuses a case in which such a packet would change the blender's
shift, and a histogram period in which a camera reset meets the end of a counted line.
A result that gives the shift which the queued results already lead to changes no
line, so the model lets it arrive after the output line from which it would take
effect. That is why camera B is unshifted in the sweeps, whose frames follow each other
without a gap.

Seen to fail on the RTL of 13b2a72, each at both lane counts, where every other case of
the resets runs and every other run passes:

- pass_reset_later: the packets of d = 35 to 53 with one lane and d = 5 to 41 with two
  lanes differ from the window's result in their neighbourhood values, with two lanes at
  d = 17 in the peak as well (word 4 0x3B80_02C1 for 0x3B90_02A1).
- pass_reset_earlier: the packets of d = 17 to 35 differ in their neighbourhood values.
- shift_after_reset: output lines 29 to 33 of frame 0 leave blended with dx 3, and lines
  0 and 1 of frame 1 at dy -3 where -1 and -2 are due.

On the RTL in which the input unit's slot choice and read registers follow the core
reset alone and the blender keeps camera A's last started frame through a reset, every
run passes at both lane counts. pass_reset_later then gives no packet where the reset
came before camera A ended line 31 or while its last pair waited for its row pass (d up
to 23 with one lane, d = -1 with two lanes) and the exact packet elsewhere, and
pass_reset_earlier none for d = 5 and 11, where camera B is in resync at the trigger.
Each case failed on the old RTL and passed on the new one with seeds 1 to 5. The cases
add 0.5 to 3 s to a resets run.

Release 1.7 testbench
---------------------

Release 1.7 adds the seven cases of the two sections above to the bench in ``tb/``
and the model, so they run in every configuration's copy. The cases of the ECO's
copy, which the PEAK_MIN patch writes again from the patched model, are those of
``tests/cases`` apart from the patch's own. Every configuration's function checks
(lock, design, bench, gatesim, coverage, mutants) passed in its record run of run
record signoff_14, also in the runs whose verdict failed on other checks, and the
two-lane configurations' again, with the same figures, in their record runs of run
record signoff_15.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught, all and control
     - survivors
     - lines, branches
   * - siarnaq_pcs
     - 28 of 30, 18 of 20
     - 19, 23, 100, 104
     - 98.60%, 96.07%
   * - siarnaq_pcs_peak_min
     - 28 of 30, 18 of 20 (one more proved equivalent)
     - 19, 23, 100, 104
     - 98.66%, 96.55%
   * - siarnaq_pcs_lanes2
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.57%, 95.40%
   * - siarnaq_pcs_lanes2_id
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.57%, 95.40%
   * - siarnaq_pcs_lanes2_90mhz
     - 27 of 30, 17 of 20
     - 0, 20, 24, 90, 101, 105
     - 97.57%, 95.40%

The draws find the same survivors as in release 1.6, whose reasons stand, apart from
mutant 19 (20 at LANES = 2): a row pass no longer reads anything that a camera reset
clears, so its last reason is now that no sample differs at all. The mutant of the
histogram's CLEAR arm moved to ``pcs_histogram.sv:438`` with the scan's copy of
HIST_PCT. The line and branch figures rise with the new cases.

Open items
----------

On release 1.7's layouts (run record signoff_14) the own checks pass on the one-lane
base, its ECO and the 90 MHz grade. The two-lane grade misses the clk_core insertion
target on its base and on the ID ECO layout (3.539 ns against 3.5 ns). The one-lane
ECO layout's clk_core skew keeps 21 ps to its limit (0.579 ns), the 90 MHz grade's 15
ps (0.585 ns), and the one-lane layouts' idle power keeps 0.8 to 0.9 points
(14.1% and 14.2% against 15%).
