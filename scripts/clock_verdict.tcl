# TARGETS

# Insertion and skew per clock. clk_core counts the clk_cfg flops that exchange
# data with it, and the rest of clk_cfg is reported without a target.
set targets {
    clk_core {3.5 0.6}
    clk_pix_a {3.0 0.5}
    clk_pix_b {3.0 0.5}
}
set corners $env(OWN_CORNERS)
set modes $env(OWN_MODES)
set check $env(OWN_CHECK)
set report [open $env(OWN_REPORT) w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# ROWS

set regions [dict create]
set domains [dict create]
set enables [dict create]
set slews [dict create]
set clock_slews [dict create]
set limits [dict create]
set rows [open $env(CLOCK_ROWS_FILE)]
while {[gets $rows line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
        region { dict lappend regions "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end] }
        domain { dict set domains "[lindex $fields 1] [lindex $fields 2] [lindex $fields 3]" [lrange $fields 5 end] }
        enable { dict lappend enables "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end] }
        slew { dict set slews "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end] }
        clockslew { dict lappend clock_slews "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end] }
        limit { dict set limits [lindex $fields 1] [lindex $fields 2] }
        default {
            puts "FAIL $check: unread row '$line'"
            exit 1
        }
    }
}
close $rows

set misses {}
set notes {}

# CLOCK REGIONS

if {$check eq "clock regions"} {
    set worst_insertion [dict create]
    set worst_skew [dict create]
    set worst_slack ""
    foreach corner $corners {
        foreach mode $modes {
            if {![dict exists $regions "$corner $mode"] || ![dict exists $enables "$corner $mode"]} {
                lappend misses "no measurement at $corner in $mode"
                continue
            }
            say "\n$corner, $mode"
            say [format "  %-10s %-12s %6s %9s %9s %9s" clock region sinks "min (ns)" "max (ns)" "skew (ns)"]
            foreach row [lsort -index 0 [lsort -index 1 [dict get $regions "$corner $mode"]]] {
                say [format "  %-10s %-12s %6d %9.3f %9.3f %9.3f" {*}$row]
            }
            foreach clock {clk_core clk_cfg clk_pix_a clk_pix_b} {
                if {![dict exists $domains "$corner $mode $clock"]} {
                    lappend misses "$clock has no sinks at $corner in $mode"
                    continue
                }
                lassign [dict get $domains "$corner $mode $clock"] count lowest highest skew
                set line [format "  %-10s %-12s %6d %9.3f %9.3f %9.3f" $clock all $count $lowest $highest $skew]
                if {![dict exists $targets $clock]} {
                    say "$line   no target, its exchange flops count under clk_core"
                    continue
                }
                lassign [dict get $targets $clock] insertion_limit skew_limit
                say [format "%s   targets %.1f and %.1f ns" $line $insertion_limit $skew_limit]
                if {$highest > $insertion_limit} {
                    lappend misses [format "%s insertion %.3f ns against %.1f ns at %s in %s" $clock $highest $insertion_limit $corner $mode]
                }
                if {$skew > $skew_limit} {
                    lappend misses [format "%s skew %.3f ns against %.1f ns at %s in %s" $clock $skew $skew_limit $corner $mode]
                }
                if {![dict exists $worst_insertion $clock] || $highest > [dict get $worst_insertion $clock]} {
                    dict set worst_insertion $clock $highest
                }
                if {![dict exists $worst_skew $clock] || $skew > [dict get $worst_skew $clock]} {
                    dict set worst_skew $clock $skew
                }
            }
            say [format "  %-12s %10s %9s  %s" enable "slack (ns)" "gate (ns)" from]
            foreach row [lsort -index 0 [dict get $enables "$corner $mode"]] {
                lassign $row region slack start gate_arrival
                say [format "  %-12s %10s %9s  %s" $region $slack $gate_arrival $start]
                if {![string is double -strict $slack] || $slack < 0} {
                    lappend misses "enable of $region: slack $slack at $corner in $mode"
                } elseif {$worst_slack eq "" || $slack < $worst_slack} {
                    set worst_slack $slack
                }
            }
        }
    }
    set figures {}
    dict for {clock insertion} $worst_insertion {
        lappend figures [format "%s %.3f and %.3f ns" $clock $insertion [dict get $worst_skew $clock]]
    }
    set summary "worst insertion and skew [join $figures {, }], worst enable slack $worst_slack ns"
}

# CLOCK SLEW

if {$check eq "clock slew"} {
    set worst_slew ""
    foreach corner $corners {
        foreach mode $modes {
            if {![dict exists $slews "$corner $mode"]} {
                lappend misses "no measurement at $corner in $mode"
                continue
            }
            lassign [dict get $slews "$corner $mode"] pins slew pin limit over
            say [format "%s, %s: %d clock-tree pins, worst slew %.3f ns at %s, limit %s, %d over" $corner $mode $pins $slew $pin $limit $over]
            if {[dict exists $clock_slews "$corner $mode"]} {
                foreach row [lsort -index 0 [dict get $clock_slews "$corner $mode"]] {
                    say [format "  %-10s worst %.3f ns at %s, limit %s ns" {*}$row]
                }
            }
            if {$over > 0} {
                lappend misses [format "%d clock-tree pins over %s ns at %s in %s, worst %.3f ns at %s" $over $limit $corner $mode $slew $pin]
            }
            if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $pin $corner $mode $limit] }
        }
    }
    lassign $worst_slew slew pin corner mode limit
    set summary [format "worst clock-tree slew %.3f ns at %s (%s, %s), limits %s ns" $slew $pin $corner $mode $limit]
}

close $report
if {[llength $misses]} {
    foreach miss $misses { puts "$check: $miss" }
    puts "FAIL $check: $summary ([llength $misses] misses above)"
    exit 1
}
puts "PASS $check: $summary"
