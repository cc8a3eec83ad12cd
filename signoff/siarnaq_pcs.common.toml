# MODES

[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# MACROS

# The layout reads run-time copies of the SRAM LEFs whose inputs carry an antenna
# gate area.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow_build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow_build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$flow_build/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "The SRAM views limit the slew on address and mask pins to 0.04 ns, which no cell of the kit can drive, so these pins are held to the SDC's design-wide limit."

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_input_*.u_fifo.wr_gray", "u_input_*.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each crossing through a two-flop synchronizer into the other side's clock."

[[crossing]]
scheme = "qualified"
from = ["u_input_*.u_fifo.storage"]
reason = "FIFO words, read only at the read pointer once the write pointer has crossed through its synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_pix_a_n", "rst_pix_b_n"]
reason = "Outside reset pins, each released through a two-flop synchronizer of its own in every domain that it clears."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_input_*.u_fifo.u_wr_reset_copy.stage2"]
reason = "The write side's synchronized reset also clears the read side of its FIFO, through the read side's own synchronizer."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement. The RTL ties scan_out low."

# PORTS

# The scan ports shift on their chain's clock and keep a fifth of the shift period
# each way.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_ns = [1.0, 4.7]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

# POWER

# Each configuration names its workload run, which carries its bench's period.
[power]
# The statement of work gives its targets at the slow corner (1.60 V, 100 C), the IR
# drop limit included, so power and the drop are judged there, not at the typical one.
corner = "ss_100C_1v60"

# The chip's grid feeds the met5 straps at both ends, 1 um inside the block's west
# and east edges. The straps follow the outline, so make signoff takes the points
# from the routed DEF (power_sources); the file named by default holds those of
# the last clean rebuild, for runs by hand.
