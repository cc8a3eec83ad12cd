lanes2_04: the two-lane grade's ID as a metal-only ECO
=======================================================

The two-lane grade read ID 0x5043_5301, the one-lane grade's value. From release 1.4,
ID[3:0] gives the lane count, so the grade reads 0x5043_5302. The change is made on the
grade's routed layout with spares (lanes2_03), whose base layers are final, and uses
only spare gates and metal.

The reference is the grade's copy with eco/lanes2_id.patch. The register bank takes
LANES from the top and reads {0x504353, revision 0, LANES}, and the testbench expects
the same value from its own LANES. The model holds no ID, so the patch has no model
hunk. The patched copy's synthesis gives 46,641 cells and 12,451 registers against
the grade's 49,363 and 12,451, because the new constant changes synthesis' structure
throughout. It serves only as the reference of sign-off's equiv check. Each half of
the patch alone fails the ID read (``make lanes2-id-crossed``)::

    read of 0x000 gave 0x50435301, expected 0x50435302   (grade RTL, patched testbench)
    read of 0x000 gave 0x50435302, expected 0x50435301   (patched RTL, grade testbench)

Edit
----

eco/lanes2_id.tcl finds the read-data registers of ID bits 0 and 1
(u_regs.s_axil_rdata[0] and [1]), the registered read index (u_regs.ar_index[3:0]) and
the read's hold (u_regs.ar_held) by name. In the base netlist the ID's 1 on bit 0 is
one term merged with CTRL's est_enable, and bit 1 has no ID term, so the edit works at
the registers' D pins. A held read of index 0 must clear bit 0 and set bit 1. In that
read bit 0's old next state is the read's qualifier (mapped and out of reset) and bit
1's is zero. So bit 0 takes its old next state and not the read, and bit 1 its old
next state or bit 0's in the read. Outside that read both bits keep their old next
state.

Bit 0's register lies beside the index and the hold near the north edge, and bit 1's
register with its old next state about 590 um south of them, so the edit uses two
islands. The decode island is the one nearest to the pins that its gates read and
drive (1,080 um over seven pins), and the bit-1 island the one whose longest wire is
shortest (460 um).

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - spare_09_09_nor0, nor1
     - index bits 1:0 and 3:2 both zero
   * - spare_09_09_nand0
     - not_index, the index is not 0
   * - spare_09_09_inv0
     - not_held, no read is held
   * - spare_09_09_or
     - not_id = not_index or not_held
   * - spare_09_09_and
     - rdata[0].D = old bit-0 next state and not_id
   * - spare_09_09_inv1, nand1
     - read = not not_id, and the term not (old bit-0 next state and read), sent south
   * - spare_10_08_inv0, nand0
     - rdata[1].D = old bit-1 next state or not the term

The script clears dont_touch on the ten spares that it uses and on no other cell,
before it cuts a pin. No cell is added, removed, moved or resized, and no diode was
needed.

Route
-----

The 19 changed nets are the four index nets and the hold, the two old next-state
nets, the two islands' tie nets and ten new nets (eco_id_index_low,
eco_id_index_high, eco_id_not_index, eco_id_not_held, eco_id_not_id, eco_id_read,
eco_id_not_read_bit0, eco_id_not_bit1, eco_id_rdata0, eco_id_rdata1). The goal in
the ECO's sign-off configuration allows twice that, 38 nets. eco/hold_route.tcl reads
the patched DEF in a scratch session, makes every other net special with its shapes
as special wiring, and routes the 19 nets on met1 and met2 alone in about 11 s.
eco/splice_def.py then takes exactly those nets' entries into the patched DEF.
Extraction, the final report and the GDS merge are the grade's.

The comparison with the base layout (``make lanes2-id-compare``)::

    components: 467,440 in the base, 467,440 in the ECO; 0 added, 0 removed, 0 moved, 0 resized
    nets that differ: 19
    layers whose wiring differs: li1 mcon met1 via met2
    layers whose wiring is unchanged: nwell pwell via2 met3 via3 met4 via4 met5

.. list-table::
   :header-rows: 1

   * - GDS layer
     - XOR polygons
     - XOR area (um2)
   * - 67/44 mcon
     - 24
     - 0.694
   * - 68/20 met1
     - 52
     - 187.647
   * - 68/44 via
     - 61
     - 1.373
   * - 69/20 met2
     - 34
     - 159.700

Every other GDS layer is the base's, li1 included, since the li1 pads that the DEF
lists lie inside the cells' pins. A metal-only respin of this change needs four masks:
mcon, met1, via and met2.

Failures and decisions
----------------------

- The first edit used the index alone, without the read's hold. Sign-off's equiv check
  passed it, since it proves the clock gate of the read data as an enable. The own
  final equivalence against the patched RTL ended undecided after 600 s, with 423
  registers without a partner: in a cycle without a read, the new next state of bit 1
  at index 0 was bit 0's register value, where the RTL holds. The hold in the term makes
  the next state equal to the RTL's in every cycle, and the proof then took 26 s.
- The islands' tie nets were dont_touch in the first spare layout, and the edit's first
  disconnect of a spare input stopped on it. Only the spare cells are dont_touch now.
- The first layout put every gate in one island (spare_10_09), next to bit 0's
  register and the index, with a MUX2 for bit 1. Bit 1's old next-state net then ran
  about 650 um north to the MUX2. It broke met2's side-area antenna ratio (3,168
  against 400), and one of the island's diodes raised the allowed ratio only to 2,992,
  so both diodes went on it. Sign-off's electrical check then failed that net's driver
  (an a32o_1) at 99.85 fF against 93.39 fF, and the MUX2's input at 1.608 ns of slew
  against 1.5 ns, at ss_100C_1v60.
- A second island for the MUX2 alone shortened that wire, but sent bit 0's old next
  state 460 um south, over its o21ai_1 driver's limit (63.37 fF against 47.62 fF, and
  1.951 ns of slew). The read's term for bit 1 now leaves the decode island from a
  spare NAND2, which may drive 93 fF, and the old next states keep short wires.
- With met1 to met3 allowed, the router put part of the new wiring on met3, which would
  add the via2 and met3 masks. met1 and met2 alone routed every net.

Result
------

The ECO layout's sign-off run with the record option (``signoff run
signoff/siarnaq_pcs_lanes2_id.toml --record`` at ab20f8e, on the grade's layout of
lanes2_03) gave SIGNOFF PASS, and every own check passed on the ECO layout against the
patched copy::

    PASS  equiv        6 of 6 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 352 s
    PASS  frozen       12 of 12 items passed, 410 s
    PASS  drc          3 of 3 items passed, 2490 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS siarnaq_pcs_lanes2_id: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS final equivalence: all 554 compare points proved (86 outputs, 420 macro pins, 48 register inputs) in 32 s

The frozen check held base layers, placement, pins, pin order, outline, clock tree and
every layer from via2 up against the base DEF. Its figures are 0 cells added, removed,
moved or resized and 19 nets rerouted, within the goals of 0 and 38. The testbench of
the patched copy reads ID 0x5043_5302 in every run (bench, 18 of 18).

The worst paths through the ten used spares (``make lanes2-id-paths``), on the own
checks' extraction::

    eco paths: ss_100C_1v60 func setup worst slack 4.959 ns through the new cells
    eco paths: ff_n40C_1v95 func hold worst slack 0.641 ns through the new cells

The setup path runs from u_histogram.gain_value[0] on clk_core through bit 1's new
gates to u_regs.s_axil_rdata[1] on clk_cfg.

.. list-table:: Base layout with spares and the ECO layout
   :header-rows: 1

   * - figure
     - base (siarnaq_pcs_lanes2)
     - ECO (siarnaq_pcs_lanes2_id)
   * - setup slack at ss, func and shift
     - +0.479, +2.891 ns
     - +0.479, +2.891 ns
   * - hold slack at ff
     - +0.092 ns
     - +0.092 ns
   * - clk_core insertion and skew (own clock report)
     - 3.447, 0.493 ns
     - 3.447, 0.492 ns
   * - worst clock-tree pin, register clock slew at tt
     - 0.287 ns, 140.8 ps
     - 0.287 ns, 140.8 ps
   * - gated share, idle power
     - 94.3%, 11.3%
     - 94.3%, 11.3%
   * - power, IR drop
     - 106.458 mW, 5.71 mV
     - 106.458 mW, 5.71 mV
   * - wire length
     - 2,735,117 um
     - 2,737,465 um
   * - mutants, coverage (lines, branches)
     - 27 of 30, 17 of 20; 97.47%, 95.26%
     - 27 of 30, 17 of 20; 97.47%, 95.26%
   * - equivalence reference (sign-off's synthesis figure)
     - the grade's synthesis, 49,355 cells
     - the patched copy's, 46,633 cells

The ECO added 2,348 um of wire and changed no figure that the targets judge. The
sign-off command's synthesis figure for the ECO is that of its equivalence reference,
the patched copy's synthesis. The layout's cells are the base's.
