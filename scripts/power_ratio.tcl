# Standard-cell power with both cameras stopped against the sustained workload's.
set limit 15.0
set judged $env(OWN_POWER_JUDGED)
set reported $env(OWN_POWER_REPORTED)

# FIGURES

set figures [dict create]
foreach file $env(OWN_POWER_FILES) {
    if {[catch {open $file} channel]} {
        puts "FAIL idle power: cannot read $file"
        exit 1
    }
    set fields [split [string trim [read $channel]]]
    close $channel
    if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 2]]} {
        puts "FAIL idle power: unread figures in $file"
        exit 1
    }
    dict set figures "[lindex $fields 0] [lindex $fields 1]" [lrange $fields 2 end]
}
foreach corner [list $judged $reported] {
    foreach run {workload idle_power} {
        if {![dict exists $figures "$run $corner"]} {
            puts "FAIL idle power: no figures of the $run run at $corner"
            exit 1
        }
    }
}

# TABLE

puts [format "%-12s %-14s %10s %10s %10s %10s %10s %10s %9s" run corner "cells (mW)" sequential combinat. clock leakage macro activity]
foreach corner [list $judged $reported] {
    foreach run {workload idle_power} {
        puts [format "%-12s %-14s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%%" $run $corner {*}[dict get $figures "$run $corner"]]
    }
}

# RATIOS

proc ratio {figures corner} {
    set workload [lindex [dict get $figures "workload $corner"] 0]
    set idle [lindex [dict get $figures "idle_power $corner"] 0]
    if {$workload <= 0.0} {
        puts "FAIL idle power: no workload power at $corner"
        exit 1
    }
    return [list $idle $workload [expr {100.0 * $idle / $workload}]]
}

# The typical corner is only shown beside the judged one, for comparison with
# earlier runs.
lassign [ratio $figures $reported] idle workload percent
puts [format "idle power (reported, not judged): %.3f mW against %.3f mW, %.1f%% at %s" $idle $workload $percent $reported]

lassign [ratio $figures $judged] idle workload percent
set summary [format "standard cells %.3f mW with both cameras stopped against %.3f mW in the workload, %.1f%% (at most %.0f%%) at %s" \
    $idle $workload $percent $limit $judged]
if {$percent > $limit} {
    puts "FAIL idle power: $summary"
    exit 1
}
puts "PASS idle power: $summary"
