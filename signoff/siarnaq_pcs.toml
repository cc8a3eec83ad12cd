include = "signoff/siarnaq_pcs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/siarnaq_pcs.v"
def = "build/flow/final/siarnaq_pcs.def"
gds = "build/flow/final/siarnaq_pcs.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

# The layout reads run-time copies of the SRAM LEFs whose inputs carry an antenna
# gate area.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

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

[power]
workload = "test=workload"

# The chip's grid feeds the met5 straps at both ends, 1 um inside the block's west
# and east edges (make power-sources prints these points from the routed DEF).
sources.VDD = [
    ["met5", 11.12, 38.08], ["met5", 3019.82, 38.08],
    ["met5", 11.12, 65.28], ["met5", 3019.82, 65.28],
    ["met5", 11.12, 92.48], ["met5", 3019.82, 92.48],
    ["met5", 11.12, 119.68], ["met5", 3019.82, 119.68],
    ["met5", 11.12, 146.88], ["met5", 3019.82, 146.88],
    ["met5", 11.12, 174.08], ["met5", 3019.82, 174.08],
    ["met5", 11.12, 201.28], ["met5", 3019.82, 201.28],
    ["met5", 11.12, 228.48], ["met5", 3019.82, 228.48],
    ["met5", 11.12, 255.68], ["met5", 3019.82, 255.68],
    ["met5", 11.12, 282.88], ["met5", 3019.82, 282.88],
    ["met5", 11.12, 310.08], ["met5", 3019.82, 310.08],
    ["met5", 11.12, 337.28], ["met5", 3019.82, 337.28],
    ["met5", 11.12, 364.48], ["met5", 3019.82, 364.48],
    ["met5", 11.12, 391.68], ["met5", 3019.82, 391.68],
    ["met5", 11.12, 418.88], ["met5", 3019.82, 418.88],
    ["met5", 11.12, 446.08], ["met5", 3019.82, 446.08],
    ["met5", 11.12, 473.28], ["met5", 3019.82, 473.28],
    ["met5", 11.12, 500.48], ["met5", 3019.82, 500.48],
    ["met5", 11.12, 527.68], ["met5", 3019.82, 527.68],
    ["met5", 11.12, 554.88], ["met5", 3019.82, 554.88],
    ["met5", 11.12, 582.08], ["met5", 3019.82, 582.08],
    ["met5", 11.12, 609.28], ["met5", 3019.82, 609.28],
    ["met5", 11.12, 636.48], ["met5", 3019.82, 636.48],
    ["met5", 11.12, 663.68], ["met5", 3019.82, 663.68],
    ["met5", 11.12, 690.88], ["met5", 3019.82, 690.88],
    ["met5", 11.12, 718.08], ["met5", 3019.82, 718.08],
    ["met5", 11.12, 745.28], ["met5", 3019.82, 745.28],
    ["met5", 11.12, 772.48], ["met5", 3019.82, 772.48],
    ["met5", 11.12, 799.68], ["met5", 3019.82, 799.68],
    ["met5", 11.12, 826.88], ["met5", 3019.82, 826.88],
    ["met5", 11.12, 854.08], ["met5", 3019.82, 854.08],
    ["met5", 11.12, 881.28], ["met5", 3019.82, 881.28],
    ["met5", 11.12, 908.48], ["met5", 3019.82, 908.48],
    ["met5", 11.12, 935.68], ["met5", 3019.82, 935.68],
    ["met5", 11.12, 962.88], ["met5", 3019.82, 962.88],
    ["met5", 11.12, 990.08], ["met5", 3019.82, 990.08],
    ["met5", 11.12, 1017.28], ["met5", 3019.82, 1017.28],
    ["met5", 11.12, 1044.48], ["met5", 3019.82, 1044.48],
    ["met5", 11.12, 1071.68], ["met5", 3019.82, 1071.68],
    ["met5", 11.12, 1098.88], ["met5", 3019.82, 1098.88],
    ["met5", 11.12, 1126.08], ["met5", 3019.82, 1126.08],
    ["met5", 11.12, 1153.28], ["met5", 3019.82, 1153.28],
    ["met5", 11.12, 1180.48], ["met5", 3019.82, 1180.48],
    ["met5", 11.12, 1207.68], ["met5", 3019.82, 1207.68],
    ["met5", 11.12, 1234.88], ["met5", 3019.82, 1234.88],
    ["met5", 11.12, 1262.08], ["met5", 3019.82, 1262.08],
    ["met5", 11.12, 1289.28], ["met5", 3019.82, 1289.28],
    ["met5", 11.12, 1316.48], ["met5", 3019.82, 1316.48],
    ["met5", 11.12, 1343.68], ["met5", 3019.82, 1343.68],
    ["met5", 11.12, 1370.88], ["met5", 3019.82, 1370.88],
    ["met5", 11.12, 1398.08], ["met5", 3019.82, 1398.08],
    ["met5", 11.12, 1425.28], ["met5", 3019.82, 1425.28],
    ["met5", 11.12, 1452.48], ["met5", 3019.82, 1452.48],
    ["met5", 11.12, 1479.68], ["met5", 3019.82, 1479.68],
    ["met5", 11.12, 1506.88], ["met5", 3019.82, 1506.88],
    ["met5", 11.12, 1534.08], ["met5", 3019.82, 1534.08],
    ["met5", 11.12, 1561.28], ["met5", 3019.82, 1561.28],
    ["met5", 11.12, 1588.48], ["met5", 3019.82, 1588.48],
    ["met5", 11.12, 1615.68], ["met5", 3019.82, 1615.68],
    ["met5", 11.12, 1642.88], ["met5", 3019.82, 1642.88],
    ["met5", 11.12, 1670.08], ["met5", 3019.82, 1670.08],
    ["met5", 11.12, 1697.28], ["met5", 3019.82, 1697.28],
    ["met5", 11.12, 1724.48], ["met5", 3019.82, 1724.48],
    ["met5", 11.12, 1751.68], ["met5", 3019.82, 1751.68],
    ["met5", 11.12, 1778.88], ["met5", 3019.82, 1778.88],
    ["met5", 11.12, 1806.08], ["met5", 3019.82, 1806.08],
    ["met5", 11.12, 1833.28], ["met5", 3019.82, 1833.28],
    ["met5", 11.12, 1860.48], ["met5", 3019.82, 1860.48]]
sources.VSS = [
    ["met5", 11.12, 24.48], ["met5", 3019.82, 24.48],
    ["met5", 11.12, 51.68], ["met5", 3019.82, 51.68],
    ["met5", 11.12, 78.88], ["met5", 3019.82, 78.88],
    ["met5", 11.12, 106.08], ["met5", 3019.82, 106.08],
    ["met5", 11.12, 133.28], ["met5", 3019.82, 133.28],
    ["met5", 11.12, 160.48], ["met5", 3019.82, 160.48],
    ["met5", 11.12, 187.68], ["met5", 3019.82, 187.68],
    ["met5", 11.12, 214.88], ["met5", 3019.82, 214.88],
    ["met5", 11.12, 242.08], ["met5", 3019.82, 242.08],
    ["met5", 11.12, 269.28], ["met5", 3019.82, 269.28],
    ["met5", 11.12, 296.48], ["met5", 3019.82, 296.48],
    ["met5", 11.12, 323.68], ["met5", 3019.82, 323.68],
    ["met5", 11.12, 350.88], ["met5", 3019.82, 350.88],
    ["met5", 11.12, 378.08], ["met5", 3019.82, 378.08],
    ["met5", 11.12, 405.28], ["met5", 3019.82, 405.28],
    ["met5", 11.12, 432.48], ["met5", 3019.82, 432.48],
    ["met5", 11.12, 459.68], ["met5", 3019.82, 459.68],
    ["met5", 11.12, 486.88], ["met5", 3019.82, 486.88],
    ["met5", 11.12, 514.08], ["met5", 3019.82, 514.08],
    ["met5", 11.12, 541.28], ["met5", 3019.82, 541.28],
    ["met5", 11.12, 568.48], ["met5", 3019.82, 568.48],
    ["met5", 11.12, 595.68], ["met5", 3019.82, 595.68],
    ["met5", 11.12, 622.88], ["met5", 3019.82, 622.88],
    ["met5", 11.12, 650.08], ["met5", 3019.82, 650.08],
    ["met5", 11.12, 677.28], ["met5", 3019.82, 677.28],
    ["met5", 11.12, 704.48], ["met5", 3019.82, 704.48],
    ["met5", 11.12, 731.68], ["met5", 3019.82, 731.68],
    ["met5", 11.12, 758.88], ["met5", 3019.82, 758.88],
    ["met5", 11.12, 786.08], ["met5", 3019.82, 786.08],
    ["met5", 11.12, 813.28], ["met5", 3019.82, 813.28],
    ["met5", 11.12, 840.48], ["met5", 3019.82, 840.48],
    ["met5", 11.12, 867.68], ["met5", 3019.82, 867.68],
    ["met5", 11.12, 894.88], ["met5", 3019.82, 894.88],
    ["met5", 11.12, 922.08], ["met5", 3019.82, 922.08],
    ["met5", 11.12, 949.28], ["met5", 3019.82, 949.28],
    ["met5", 11.12, 976.48], ["met5", 3019.82, 976.48],
    ["met5", 11.12, 1003.68], ["met5", 3019.82, 1003.68],
    ["met5", 11.12, 1030.88], ["met5", 3019.82, 1030.88],
    ["met5", 11.12, 1058.08], ["met5", 3019.82, 1058.08],
    ["met5", 11.12, 1085.28], ["met5", 3019.82, 1085.28],
    ["met5", 11.12, 1112.48], ["met5", 3019.82, 1112.48],
    ["met5", 11.12, 1139.68], ["met5", 3019.82, 1139.68],
    ["met5", 11.12, 1166.88], ["met5", 3019.82, 1166.88],
    ["met5", 11.12, 1194.08], ["met5", 3019.82, 1194.08],
    ["met5", 11.12, 1221.28], ["met5", 3019.82, 1221.28],
    ["met5", 11.12, 1248.48], ["met5", 3019.82, 1248.48],
    ["met5", 11.12, 1275.68], ["met5", 3019.82, 1275.68],
    ["met5", 11.12, 1302.88], ["met5", 3019.82, 1302.88],
    ["met5", 11.12, 1330.08], ["met5", 3019.82, 1330.08],
    ["met5", 11.12, 1357.28], ["met5", 3019.82, 1357.28],
    ["met5", 11.12, 1384.48], ["met5", 3019.82, 1384.48],
    ["met5", 11.12, 1411.68], ["met5", 3019.82, 1411.68],
    ["met5", 11.12, 1438.88], ["met5", 3019.82, 1438.88],
    ["met5", 11.12, 1466.08], ["met5", 3019.82, 1466.08],
    ["met5", 11.12, 1493.28], ["met5", 3019.82, 1493.28],
    ["met5", 11.12, 1520.48], ["met5", 3019.82, 1520.48],
    ["met5", 11.12, 1547.68], ["met5", 3019.82, 1547.68],
    ["met5", 11.12, 1574.88], ["met5", 3019.82, 1574.88],
    ["met5", 11.12, 1602.08], ["met5", 3019.82, 1602.08],
    ["met5", 11.12, 1629.28], ["met5", 3019.82, 1629.28],
    ["met5", 11.12, 1656.48], ["met5", 3019.82, 1656.48],
    ["met5", 11.12, 1683.68], ["met5", 3019.82, 1683.68],
    ["met5", 11.12, 1710.88], ["met5", 3019.82, 1710.88],
    ["met5", 11.12, 1738.08], ["met5", 3019.82, 1738.08],
    ["met5", 11.12, 1765.28], ["met5", 3019.82, 1765.28],
    ["met5", 11.12, 1792.48], ["met5", 3019.82, 1792.48],
    ["met5", 11.12, 1819.68], ["met5", 3019.82, 1819.68],
    ["met5", 11.12, 1846.88], ["met5", 3019.82, 1846.88],
    ["met5", 11.12, 1874.08], ["met5", 3019.82, 1874.08]]
