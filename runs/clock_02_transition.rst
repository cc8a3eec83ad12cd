clock_02: a clock transition limit, met at the slow corner
==========================================================

Release 1.0 set no transition limit on clock paths, and its worst clock pin was the
input of the clk_cfg tree's root at 0.508 ns at ss_100C_1v60. The path was read
first. The clk_cfg balance had put one clkbuf_2 at the clk_cfg pin (1505, 11 um), and
it drove 196 um of wire to the root, an inv_16 at (1502, 207 um). The next worst pins
were 0.347 ns at the inputs of clk_core leaf buffers behind an inv_12.

The floorplan notes (Clock transition) derive a limit of 0.30 ns for both modes. We
set it with ``set_max_transition -clock_path`` and made the clk_cfg balance of
clkbuf_8 cells. The tree builder reads the limit and aims at about 77% of it at the
registers, so the limit also moves the leaves.

Every run below is ``make final`` from the same synthesized netlist as release 1.0
(synthesis does not read the limit), with the clkbuf_8 balance, in a build folder of
its own. The figures come from the own clock-slew and clock-region checks at
ss_100C_1v60 in functional mode, on the extracted layout. The first column is the
limit that the layout flow was given, and the pins over it are counted against that
limit.

.. list-table::
   :header-rows: 1

   * - limit in the flow (ns)
     - aim at the registers (ps)
     - worst clock pin (ns)
     - pins over the flow limit
     - clk_core insertion, skew (ns)
     - clk_pix_a, clk_pix_b insertion (ns)
   * - none (release 1.0, clkbuf_2 balance)
     - 162.8
     - 0.508
     - none set
     - 3.177, 0.491
     - 1.778, 1.733
   * - 0.25
     - 192.5
     - 0.265
     - 11
     - 3.328, 0.559
     - 1.902, 1.616
   * - 0.27
     - 207.9
     - 0.288
     - 7
     - 3.232, 0.674
     - 1.644, 1.812
   * - 0.28
     - 215.6
     - 0.296
     - 5
     - 3.209, 0.570
     - 1.902, 1.824
   * - 0.285
     - 219.4
     - 0.271
     - 0
     - 3.158, 0.486
     - 1.897, 1.555
   * - 0.29
     - 223.3
     - 0.288
     - 0
     - 2.989, 0.556
     - 1.732, 1.565
   * - 0.30
     - 231.0
     - 0.296
     - 0
     - 3.153, 0.533
     - 1.979, 1.702
   * - 0.35
     - 269.5
     - 0.330
     - 0
     - 3.049, 0.532
     - 1.658, 1.726
   * - 0.30, with a register aim of 0.24 ns given to the builder
     - 192.0
     - 0.312
     - 4
     - 3.078, 0.621
     - 1.828, 1.693
   * - 0.30, with that aim and a skew bound of 0.3 ns
     - 192.0
     - 0.280
     - 0
     - 3.336, 0.569
     - 1.786, 1.794
   * - 0.285, leaf clusters of 32 sinks at most
     - 219.4
     - 0.294
     - 0
     - 3.303, 0.600
     - 1.792, 1.602
   * - 0.285, leaf clusters of 48 sinks at most
     - 219.4
     - 0.265
     - 0
     - 3.371, 0.714
     - 1.815, 1.843

The builder does not hold every inner pin to the limit that it reads. Below 0.285 ns
some leaf-buffer inputs behind a clkinv_16 or inv_12 with four to six large loads
stayed over it, and no larger driver exists for them. Insertion and skew move by
0.1 to 0.2 ns from one limit to the next without a trend, so one run says little about
a small change of the limit. A tighter aim at the registers cost skew, and a skew bound
on top of it cost 0.18 ns of insertion, over the 3.2 ns aim. Smaller leaf clusters,
tried to sharpen the edges at the registers, left the builder's aim where it was and
cost 0.15 to 0.21 ns of insertion.

We kept the 0.30 ns limit in the constraints and build the trees to 0.285 ns, 95% of
it. That run met the limit with 29 ps to spare and kept clk_core at 3.158 ns and
0.486 ns, within the 3.2 ns aim and the 0.6 ns limit. Its registers are aimed at
0.219 ns at ss_100C_1v60, where the register clock pins of the 0.30 ns run, aimed at
0.231 ns, reached 0.1465 ns at tt_025C_1v80 against sign-off's 150 ps. The clk_cfg
balance took four clkbuf_8, and the last drives the root 146 um away at 0.098 ns.

The layout is the same with 4 and with 8 threads (identical final DEF at 0.30 ns). The
0.285 ns run is the layout of release 1.1 (run record signoff_08).

Not checked: the runs at other limits were judged by the own checks alone, without
sign-off. The ratio of 77% between the builder's register aim and its limit is read
from its log, not from a document.
