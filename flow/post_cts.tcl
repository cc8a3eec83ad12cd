# PORT BUDGETS

# The port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLK_CFG BALANCE

# clk_cfg drives a far smaller tree than clk_core, and the two exchange data at
# aligned edges. Delay cells after the clk_cfg pin bring its mean arrival to within
# half a cell of clk_core's at the slow corner.
set root [get_nets -of_objects [get_ports clk_cfg]]
set delay_cell sky130_fd_sc_hd__clkbuf_2
set step 0.0
for {set count 0} {$count < 20} {incr count} {
    set lag [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
    puts [format "clk_cfg balance: clk_cfg arrives %.3f ns before clk_core" $lag]
    if {$lag <= $step / 2 || $lag <= 0.0} break
    set before [mean_clock_arrival clk_cfg slow]
    insert_buffer -buffer_cell $delay_cell -net [get_full_name $root] -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival clk_cfg slow] - $before}]
}
detailed_placement

# REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose
