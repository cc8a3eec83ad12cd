# PORT BUDGETS

# The port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLK_CFG BALANCE

# clk_cfg drives a far smaller tree than clk_core, and its exchange flops share the
# clk_core skew target. Delay cells after the clk_cfg pin bring the middle of the
# exchange flops' arrivals to within half a cell of the middle of clk_core's at
# the slow corner, so that the exchange flops fall inside clk_core's spread.
source [file join [file dirname [info script]] .. scripts clock_sinks.tcl]
proc arrival_middle {sinks clock region} {
    set arrivals {}
    foreach sink $sinks {
        lassign $sink inst pin kind sink_clock sink_region
        if {$sink_clock ne $clock || ($region ne "" && $sink_region ne $region)} continue
        lappend arrivals [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    }
    if {![llength $arrivals]} { error "clk_cfg balance: no $clock sinks [string trim "in $region"]" }
    expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}
set root [get_nets -of_objects [get_ports clk_cfg]]
set delay_cell sky130_fd_sc_hd__clkbuf_8
set step 0.0
for {set count 0} {$count < 20} {incr count} {
    set lag [expr {[arrival_middle $sinks clk_core ""] - [arrival_middle $sinks clk_cfg exchange]}]
    puts [format "clk_cfg balance: the exchange flops' middle arrives %.3f ns before clk_core's" $lag]
    if {$lag <= $step / 2 || $lag <= 0.0} break
    set before [arrival_middle $sinks clk_cfg exchange]
    insert_buffer -buffer_cell $delay_cell -net [get_full_name $root] -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
    estimate_parasitics -placement
    set step [expr {[arrival_middle $sinks clk_cfg exchange] - $before}]
}
detailed_placement

if {[info exists ::env(FLOW_GATE_PAIRS)]} {
    source [file join [file dirname [info script]] gate_pairs.tcl]
}

# REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose
