# The port budgets count from the clocks' mean arrival at the port registers,
# which the constraints measure only on a built tree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts timing_setup.tcl]

# PATHS THROUGH THE NEW CELLS

# The worst setup and hold path through any cell that the ECO added or used, on the extracted
# parasitics of the own checks, with the worst slack of each kind first.
set new_cells [get_cells $::env(ECO_PATHS_CELLS)]
if {![llength $new_cells]} { error "eco paths: no cell matches $::env(ECO_PATHS_CELLS)" }
set report [open $::env(ECO_PATHS_REPORT) w]
foreach delay {max min} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -through $new_cells -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $report [format "eco paths: %s %s %s worst slack %.3f ns through the new cells" \
        $::env(OWN_CORNER) $::env(OWN_MODE) [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
}
close $report
report_checks -path_delay max -through $new_cells -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(ECO_PATHS_REPORT)
report_checks -path_delay min -through $new_cells -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(ECO_PATHS_REPORT)
