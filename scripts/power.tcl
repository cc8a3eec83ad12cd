source [file join [file dirname [info script]] timing_setup.tcl]

# ACTIVITY

# The activity must cover nearly every pin, clock pins included, or the figure
# would rest on default toggle rates.
read_saif -scope $::env(OWN_SAIF_SCOPE) $::env(OWN_SAIF)
with_output_to_variable coverage { report_activity_annotation }
set annotated 0
set unannotated ""
foreach line [split [string trim $coverage] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        puts "FAIL power ($::env(OWN_RUN)): unread line '$line' in the activity report"
        exit 1
    }
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
if {$unannotated eq "" || !$annotated} {
    puts "FAIL power ($::env(OWN_RUN)): no activity annotated"
    exit 1
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$share < 95.0} {
    puts "FAIL power ($::env(OWN_RUN)): activity on [format %.1f $share]% of the pins"
    exit 1
}

# POWER

# Totals of the design's groups: sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
set groups [sta::design_power [sta::cmd_corner]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells [expr {1000.0 * ($total - $macro - $pad)}]
set leakage [expr {1000.0 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}]
set rows [open $::env(OWN_POWER_FILE) w]
puts $rows [format "%s %s %.4f %.4f %.4f %.4f %.4f %.4f %.1f" $::env(OWN_RUN) $corner $cells \
    [expr {1000.0 * [lindex $groups 7]}] [expr {1000.0 * [lindex $groups 11]}] \
    [expr {1000.0 * [lindex $groups 15]}] $leakage [expr {1000.0 * $macro}] $share]
close $rows
puts [format "power (%s, %s): standard cells %.3f mW, of which leakage %.3f mW, macros %.3f mW, activity on %.1f%% of the pins" \
    $::env(OWN_RUN) $corner $cells $leakage [expr {1000.0 * $macro}] $share]

# REGIONS

# Flop power by clock region, which shows what stays clocked in the idle run. A
# flop of the function that no clock port reaches would fall out of every region.
source [file join [file dirname [info script]] clock_sinks.tcl]
if {$unclocked} {
    puts "FAIL power ($::env(OWN_RUN)): $unclocked clock pins reach no clock port"
    exit 1
}
set by_region [dict create]
foreach sink $sinks {
    lassign $sink inst pin kind clock region
    if {$kind ne "flop"} continue
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]
    dict set by_region "$clock $region" [expr {1000.0 * $power + ([dict exists $by_region "$clock $region"] ? [dict get $by_region "$clock $region"] : 0.0)}]
}
foreach key [lsort [dict keys $by_region]] {
    puts [format "power (%s, %s): flops of %-22s %8.3f mW" $::env(OWN_RUN) $corner $key [dict get $by_region $key]]
}

# SPARES

# Spare cells are powered, so they stay in the standard-cell figure, and are shown
# apart here.
set spare_cells 0
set spare_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    incr spare_cells
    set spare_power [expr {$spare_power + 1000.0 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]}]
}
puts [format "power (%s, %s): spares %d cells, %d flops, %.4f mW within the standard cells" \
    $::env(OWN_RUN) $corner $spare_cells $spare_flops $spare_power]
