source [file join [file dirname [info script]] timing_setup.tcl]

# The timer warns once as it first times the design, which in the flow is long
# before the checks, so it does so here ahead of them.
report_worst_slack -max > /dev/null

if {[catch {source [file join [file dirname [info script]] .. flow place_checks.tcl]} message]} {
    puts "FAIL place checks: $message"
    exit 1
}
puts "PASS place checks: every supply pin connected, every endpoint timed and every register clocked"
