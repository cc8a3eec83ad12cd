place_02: first placement of the committed top
==============================================

The outline comes from the synthesized area, with every flop counted at the size
of its scan twin, at 45% utilization and 1.6:1:

- cells 584,422 um2 and macros 2,019,951 um2, so a core of 5,786,039 um2
- with the core 10 um inside the die, a die of 3,071 x 1,919 um
- the keep-out is 383.8 um square, centred at (1,228.4, 959.5)
- the ring rows end at 1,461.6 um with their channel, west of clk_core at 1,535 um

Setup met by 65 ps with ideal clocks. The worst path was the window multiply of
the input unit, which synthesis had closed with a ripple of eight full adders
because its own estimate said that it fitted:

.. code-block:: text

   Startpoint: u_input_b.weight[2]$_DFFE_PP_
   Endpoint: u_input_b.rd_im[15]$_DFFE_PP_
      0.744    7.109 v _49612_/COUT (sky130_fd_sc_hd__fa_2)
      ...
      0.762   11.640 v _49668_/COUT (sky130_fd_sc_hd__fa_2)
     12.383   data arrival time
      0.065   slack (MET)

Global routing of the placement left five routing cells over capacity, all in
the column of routing cells that straddles the keep-out's east edge, where the
obstruction leaves no horizontal track (capacity 0, usage 1).

Fixes for place_03:

- synthesis plans with a late derate of 1.10, 5% above the layout's, since its
  estimate comes before placement and the tree (1.1% more cells)
- the keep-out's placement blockage and row cut reach one routing cell (6.9 um)
  beyond the obstruction

The first of these took the window multiply to a faster adder. After both, the
design placed at +0.459 ns with seven routing cells over capacity by one track
each, none of capacity 0. The SRAM read registers then became the concern (see
place_03).
