source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set report $::env(STAGE_REPORT)

# PARASITICS

# Placement is timed with ideal clocks and placement wires, a built tree with its
# propagated clocks, and a routed database with extracted wires.
switch $::env(REPORT_WIRES) {
    placement {
        estimate_parasitics -placement
    }
    tree {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    global_routing {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    extracted {
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    default {
        error "report: no wires of kind $::env(REPORT_WIRES)"
    }
}

# SUMMARY

set out [open $report w]
puts $out "setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns, TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns at slow"
puts $out "hold WNS [format %.3f [sta::worst_slack -min -corner fast]] ns, TNS [format %.3f [sta::total_negative_slack -min -corner fast]] ns at fast"
close $out

# PATH CLASSES

# {class from to through}, each reported at the slow corner by its worst path.
set sram_out [get_pins -quiet {*u_macro/dout0* *u_macro/dout1*}]
set sram_in [get_pins -quiet {*u_macro/addr* *u_macro/din* *u_macro/wmask* *u_macro/csb* *u_macro/web*}]
set gate_enables [get_pins -quiet {*u_gate_*u_cell/GATE}]
set classes [list \
    "core registers" [all_registers -clock clk_core] [all_registers -clock clk_core] {} \
    "cfg registers" [all_registers -clock clk_cfg] [all_registers] {} \
    "SRAM read, half cycle" {} {} $sram_out \
    "SRAM inputs" {} $sram_in {} \
    "clock gate enables" {} $gate_enables {} \
    "inputs" [all_inputs] {} {} \
    "outputs" {} [all_outputs] {} \
    "pixel crossings" [get_clocks {clk_pix_a clk_pix_b}] [get_clocks clk_core] {}]
foreach {class from to through} $classes {
    set arguments [list -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3]
    if {[llength $from]} { lappend arguments -from $from }
    if {[llength $to]} { lappend arguments -to $to }
    if {[llength $through]} { lappend arguments -through $through }
    with_output_to_variable text { report_checks {*}$arguments }
    set out [open $report a]
    puts $out "\n==== $class"
    puts $out $text
    close $out
}

# ENDPOINTS

with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
}
set out [open $report a]
puts $out "\n==== worst endpoints"
puts $out $text
close $out

# CONGESTION

# A global route of the placed cells gives the overflow that the router would
# start from.
if {$::env(REPORT_WIRES) eq "placement"} {
    global_route -allow_congestion -congestion_report_file $::env(STAGE_CONGESTION)
}
