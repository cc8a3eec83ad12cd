# CLK_CFG

# A clk_cfg register reaches clk_core logic in one clk_core period, so the logic
# is planned at that period.
create_clock -name clk_cfg -period 13.333 [get_ports clk_cfg]

# Release 1.1's nets come from registers. The no-estimate net has about 4.5 ns of
# logic after it at ss, and min_peak about 2 ns of wire to the peak search.
set_input_delay 1.0 -clock clk_cfg [get_ports {awaddr* awvalid awready aw_held w_held aw_mapped aw_index* w_data* w_strobe* araddr* arvalid arready ar_held ar_mapped ar_index* reset_cfg_n *_old*}]
set_input_delay 2.5 -clock clk_cfg [get_ports best_value*]
set_output_delay 2.0 -clock clk_cfg [all_outputs]
set_output_delay 7.0 -clock clk_cfg [get_ports no_estimate]
