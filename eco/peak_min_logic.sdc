# CLK_CFG

create_clock -name clk_cfg -period 26.666 [get_ports clk_cfg]

# Release 1.1's nets arrive late in the clk_cfg cycle and the core's peak in the
# clk_core cycle, half of it.
set_input_delay 6.0 -clock clk_cfg [get_ports {awaddr* awvalid awready aw_held w_held aw_mapped aw_index* w_data* w_strobe* araddr* arvalid arready ar_held ar_mapped ar_index* reset_cfg_n *_old*}]
set_input_delay 8.0 -clock clk_cfg [get_ports best_value*]
set_output_delay 6.0 -clock clk_cfg [all_outputs]
