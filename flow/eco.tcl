source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(FLOW_TIE_PADDING)]} {
    source [file join [file dirname [info script]] tie_padding.tcl]
}

# A clock change of this stage, made between remove_fillers and an incremental
# global route, is placed, its nets are routed, and the fill goes back.
proc route_clock_change {stem} {
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
}

if {[info exists ::env(FLOW_CLOCK_ECO)]} {
    source [file join [file dirname [info script]] clock_eco.tcl]
}

if {[info exists ::env(FLOW_LEAF_BALANCE)]} {
    source [file join [file dirname [info script]] leaf_balance.tcl]
}

# PARASITICS

# The routed database is timed on its global-route estimates. Extracted again after
# it is reloaded, it read setup about 0.4 ns high and hold 0.1 ns low against
# sign-off.
estimate_parasitics -global_routing

# TIMING ON THE ROUTED WIRES

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed setup %.3f ns, hold %.3f ns" $setup $hold]

# REPAIR

# Ends that the routed wires push under the margins are repaired in place. Only
# the nets that the repair touches are routed again, and the fill goes back after.
set hold_target $::env(ECO_HOLD_MARGIN)
if {$setup < 0.0 || $hold < $hold_target} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin 0.0 -hold_margin $hold_target -match_cell_footprint
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
    if {[check_antennas]} {
        repair_antennas -ratio_margin 10
        detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    puts [format "eco: after repair setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
