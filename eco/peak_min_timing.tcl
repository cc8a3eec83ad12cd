source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_4_eco_route.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# PARASITICS

# The new nets are timed on placement estimates. The layout tool's extraction of
# the routed database gave them no wire load, where sign-off's found up to 180 fF.
estimate_parasitics -placement

# PATHS THROUGH THE NEW CELLS

set new_cells [get_cells eco_peak_min.*]
puts [format "eco: design setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/design_setup.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through $new_cells -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -through $new_cells -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/${corner}_hold.rpt
}

# The stage stops on a path through the new cells that misses setup or the hold
# margin, so that no layout with such a miss goes on to sign-off. Release 1.1's
# own paths are left to sign-off, which times them with its own extraction.
proc worst_slack_through {corner delay cells} {
    set worst 1e30
    foreach path [find_timing_paths -corner $corner -path_delay $delay -through $cells -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set misses 0
foreach corner {slow fast} {
    set setup [worst_slack_through $corner max $new_cells]
    set hold [worst_slack_through $corner min $new_cells]
    puts [format "eco: through the new cells at the %s corner, setup %.3f ns, hold %.3f ns" $corner $setup $hold]
    if {$setup < 0.0 || $hold < $hold_margin} { incr misses }
}
report_clock_skew > $reports/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

if {$misses} { error "eco: a path through the new cells misses setup or the hold margin of $hold_margin ns" }
write_db $::env(RESULTS_DIR)/6_1_fill.odb
