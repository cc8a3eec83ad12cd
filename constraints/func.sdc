# CLOCKS

create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg comes from the same PLL divided by two, with its rising edges on every
# other clk_core edge, so it is declared against clk_core and the exchange paths
# between the two domains stay timed.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.800 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

create_clock -name clk_pix_a -period 11.764 [get_ports clk_pix_a]
set_clock_uncertainty -setup 0.353 [get_clocks clk_pix_a]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pix_a]

create_clock -name clk_pix_b -period 11.764 [get_ports clk_pix_b]
set_clock_uncertainty -setup 0.353 [get_clocks clk_pix_b]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pix_b]

# MODE

# Functional mode holds the scan muxes, the clock gates' test enables and the
# reset synchronizer bypass in their mission state. The layout flow sets
# FLOW_SCAN_FREE and leaves scan_en switching instead, so that the paths through
# the scan muxes get their hold repair at the functional clocks.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # scan muxes and clock gate test enables held in functional mode
    set_case_analysis 0 [get_ports scan_en]
}
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their arcs carry a wider derate at
# every corner.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ELECTRICAL

# The SRAM views limit input slew to 0.04 ns, which no cell of the kit can drive.
# The design-wide limit below applies to those pins instead, and they are listed as
# macro pin exceptions in the sign-off configuration.
set_max_transition 1.5 [current_design]

# Clock-path transition, derived in the floorplan notes (Clock transition). The
# layout flow builds the trees to a tighter figure (FLOW_CLOCK_TRANSITION), so that
# the routed trees keep a margin to it.
if {[info exists ::env(FLOW_CLOCK_TRANSITION)]} {
    set_max_transition -clock_path $::env(FLOW_CLOCK_TRANSITION) [all_clocks]
} else {
    set_max_transition -clock_path 0.30 [all_clocks]
}

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# camera A
set camera_a [get_ports {cam_a_data[*] cam_a_valid cam_a_line_start cam_a_frame_start}]
set outside [at_mean_arrival clk_pix_a]
set_input_delay {*}$outside -min 1.0 $camera_a
set_input_delay {*}$outside -max 4.7 $camera_a

# camera B
set camera_b [get_ports {cam_b_data[*] cam_b_valid cam_b_line_start cam_b_frame_start}]
set outside [at_mean_arrival clk_pix_b]
set_input_delay {*}$outside -min 1.0 $camera_b
set_input_delay {*}$outside -max 4.7 $camera_b

# pixel and estimate streams
set stream_inputs [get_ports {m_axis_pix_tready m_axis_est_tready}]
set stream_outputs [get_ports {m_axis_pix_tdata[*] m_axis_pix_tvalid m_axis_pix_tlast m_axis_pix_tuser m_axis_est_tdata[*] m_axis_est_tvalid m_axis_est_tlast}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_input_delay {*}$outside -max 6.0 $stream_inputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_output_delay {*}$outside -max 6.0 $stream_outputs

# AXI4-Lite
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -min 0.0 $control_inputs
set_input_delay {*}$outside -max 13.3 $control_inputs
set_output_delay {*}$outside -min 0.0 $control_outputs
set_output_delay {*}$outside -max 13.3 $control_outputs

# scan
# In the layout flow scan_en switches on clk_core, so that the scan paths get their
# hold repair. Both sign-off modes hold it constant, so it gets no outside delay,
# which would else set its buffer tree against the pixel clocks' crossing bound.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
}

# In functional mode the scan outputs show the last register of each chain, so
# each chain keeps the budget of its own clock.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[5]}]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[5]}]

set outside [at_mean_arrival clk_pix_a]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[6]}]

set outside [at_mean_arrival clk_pix_b]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[7]}]

# RESETS

# The resets are asserted asynchronously and released through each domain's own
# synchronizer, so they are bounded from the pins instead of timed to a clock.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_pix_a_n rst_pix_b_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS

# The pixel domains reach clk_core only through the input FIFOs, whose Gray
# pointers pass two-flop synchronizers and whose words are read only after the
# pointer has crossed. Each direction is bounded below the faster clock's period,
# so a pointer never lands a whole cycle late, and hold is not checked across.

# camera A write side to the core read side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_pix_a] -to [get_clocks clk_core]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_core]
# core read pointer back to the camera A write side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix_a]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix_a]

# camera B write side to the core read side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_pix_b] -to [get_clocks clk_core]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_pix_b] -to [get_clocks clk_core]
# core read pointer back to the camera B write side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix_b]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix_b]
