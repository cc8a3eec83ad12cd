# ROWS

set regions [dict create]
set domains [dict create]
set gate_arrivals [dict create]
set rows [open $env(CLOCK_ROWS_FILE)]
while {[gets $rows line] >= 0} {
    set fields [split $line]
    lassign $fields kind corner mode
    switch $kind {
        region { dict set regions "$corner $mode" [lindex $fields 3] [lindex $fields 4] [lrange $fields 5 end] }
        domain { dict set domains "$corner $mode" [lindex $fields 3] [lrange $fields 5 end] }
        enable { dict set gate_arrivals "$corner $mode" [lindex $fields 3] [lindex $fields 6] }
        default {
            puts "FAIL clock report: unread row '$line'"
            exit 1
        }
    }
}
close $rows

set gates [dict create]
set file [open $env(CLOCK_GATES_FILE)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
        puts "FAIL clock report: unread gate '$line'"
        exit 1
    }
    dict set gates [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $gates]} {
    puts "FAIL clock report: no regional gate in $env(CLOCK_GATES_FILE)"
    exit 1
}

# REPORT

set report [open $env(CLOCK_REPORT) w]
puts $report "Siarnaq-PCS clock insertion delay and skew per region"
puts $report ""
puts $report "Layout: $env(CLOCK_LAYOUT)"
puts $report ""
puts $report "Each corner and mode was timed in a session of its own on the routed layout, with"
puts $report "the parasitics extracted for the corner, 5% early and late derates (10% on the"
puts $report "SRAMs) and propagated clocks. Times are in ns from the clock edge at the block's"
puts $report "own clock pin to the rising edge at each sink (flop or SRAM clock pin). min is the"
puts $report "earliest early arrival and max the latest late arrival. skew is the worst late"
puts $report "arrival at one sink less the early arrival at another, less the early-to-late"
puts $report "spread of the clock path that the two share."
puts $report ""
puts $report "Regions: a regional gate's region holds the sinks behind it, free the sinks on the"
puts $report "bare trunk, local those behind smaller gates only. exchange holds the clk_cfg flops"
puts $report "that exchange data with clk_core, which are balanced to clk_core and judged with it."
puts $report "gate CLK is the late arrival at the regional gate's own clock pin, and a gate's"
puts $report "place is the lower-left corner of its cell."
puts $report ""
puts $report "Regional clock gates on the clk_core trunk"
puts $report ""
set width 28
dict for {region gate} $gates {
    set width [expr {max($width, [string length [lindex $gate 0]])}]
}
set label_width [expr {$width + 24}]
puts $report [format "  %-12s %-${width}s %-26s %9s %9s" region instance cell "x (um)" "y (um)"]
dict for {region gate} [lsort -stride 2 $gates] {
    puts $report [format "  %-12s %-${width}s %-26s %9s %9s" $region {*}$gate]
}

set missing {}
foreach corner $env(CLOCK_CORNERS) {
    foreach mode $env(CLOCK_MODES) {
        if {![dict exists $regions "$corner $mode"] || ![dict exists $domains "$corner $mode"]} {
            lappend missing "$corner $mode"
            continue
        }
        puts $report ""
        puts $report "$corner, $mode"
        puts $report ""
        puts $report [format "  %-10s %-12s %-${width}s %9s %6s %7s %7s %7s" clock region gate "gate CLK" sinks min max skew]
        set arrivals [expr {[dict exists $gate_arrivals "$corner $mode"] ? [dict get $gate_arrivals "$corner $mode"] : {}}]
        foreach clock {clk_core clk_cfg clk_pix_a clk_pix_b} {
            if {![dict exists $regions "$corner $mode" $clock]} {
                lappend missing "$corner $mode $clock"
                continue
            }
            dict for {region figures} [lsort -stride 2 [dict get $regions "$corner $mode" $clock]] {
                set gate ""
                set arrival ""
                if {$clock eq "clk_core" && [dict exists $gates $region]} {
                    set gate [lindex [dict get $gates $region] 0]
                    if {![dict exists $arrivals $region] || ![string is double -strict [dict get $arrivals $region]]} {
                        lappend missing "$corner $mode arrival at $gate"
                        continue
                    }
                    set arrival [format %.3f [dict get $arrivals $region]]
                }
                lassign $figures count lowest highest skew
                puts $report [format "  %-10s %-12s %-${width}s %9s %6d %7.3f %7.3f %7.3f" $clock $region $gate $arrival $count $lowest $highest $skew]
            }
        }
        puts $report ""
        foreach clock {clk_core clk_cfg clk_pix_a clk_pix_b} {
            if {![dict exists $domains "$corner $mode" $clock]} {
                lappend missing "$corner $mode $clock total"
                continue
            }
            lassign [dict get $domains "$corner $mode" $clock] count lowest highest skew
            set label [dict get {clk_core "every region and the clk_cfg exchange flops"
                clk_cfg "every clk_cfg sink" clk_pix_a "every sink" clk_pix_b "every sink"} $clock]
            puts $report [format "  %-10s %-${label_width}s %6d %7.3f %7.3f %7.3f" $clock $label $count $lowest $highest $skew]
        }
        set exchange [dict get $regions "$corner $mode" clk_cfg exchange]
        set core [dict get $domains "$corner $mode" clk_core]
        puts $report [format "  The clk_cfg exchange flops arrive %.3f to %.3f ns, against %.3f to %.3f ns for all of clk_core." \
            [lindex $exchange 1] [lindex $exchange 2] [lindex $core 1] [lindex $core 2]]
    }
}
close $report
if {[llength $missing]} {
    puts "FAIL clock report: no figures for [join [lrange $missing 0 4] {, }]"
    exit 1
}
puts "clock report: [dict size $gates] regional gates, [llength $env(CLOCK_CORNERS)] corners, [llength $env(CLOCK_MODES)] modes in $env(CLOCK_REPORT)"
