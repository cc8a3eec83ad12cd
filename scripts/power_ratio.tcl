# Standard-cell power with both cameras stopped against the sustained workload's.
set limit 15.0
set figures [dict create]
foreach file $env(OWN_POWER_FILES) {
    set channel [open $file]
    set fields [split [string trim [read $channel]]]
    close $channel
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 1]]} {
        puts "FAIL idle power: unread figures in $file"
        exit 1
    }
    dict set figures [lindex $fields 0] [lrange $fields 1 end]
}
foreach run {workload idle_power} {
    if {![dict exists $figures $run]} {
        puts "FAIL idle power: no figures of the $run run"
        exit 1
    }
}

puts [format "%-12s %10s %10s %10s %10s %10s %9s" run "cells (mW)" sequential combinat. clock "macro" activity]
dict for {run values} $figures {
    puts [format "%-12s %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%%" $run {*}$values]
}
set workload [lindex [dict get $figures workload] 0]
set idle [lindex [dict get $figures idle_power] 0]
set ratio [expr {100.0 * $idle / $workload}]
set summary [format "standard cells %.3f mW with both cameras stopped against %.3f mW in the workload, %.1f%% (at most %.0f%%)" $idle $workload $ratio $limit]
if {$ratio > $limit} {
    puts "FAIL idle power: $summary"
    exit 1
}
puts "PASS idle power: $summary"
