kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "clk_pix_a"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = "clk_pix_b"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "cam_a_*"
modes = ["func"]
input_ns = [1.0, 4.7]

[[timing.port]]
name = "cam_b_*"
modes = ["func"]
input_ns = [1.0, 4.7]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "estimate_cycles_per_4_lines"
value = "bench_estimate_cycles * 4 / bench_refresh_lines"
max = 1300

# The 90 MHz grade refreshes every 4 lines, each estimate within 1,300 core cycles.
[[goal]]
figure = "bench_estimate_cycles"
max = 1300

[[goal]]
figure = "bench_refresh_lines"
max = 4

# Outline of the 90 MHz grade: a 1.6:1 die whose core holds the synthesized cells of
# its own copy and the eight macros at 45% utilization. It is fixed from that
# synthesis, so the goal spans the two-lane grade's die (cells of 589,046 um2) to a
# die for about 15% more cell area.
[[goal]]
figure = "die_area_um2"
min = 5839000
max = 6100000
