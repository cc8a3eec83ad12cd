source [file join [file dirname [info script]] timing_setup.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
puts "clock regions: $spare_flops spare flops, left out of the sinks"

# NAMED EXCHANGE FLOPS

# Flops added to the register bank after the release are named by the caller, and
# each must be found as a clk_cfg flop that exchanges data with clk_core.
set patterns [expr {[info exists ::env(OWN_EXCHANGE_FLOPS)] ? $::env(OWN_EXCHANGE_FLOPS) : ""}]
foreach pattern $patterns {
    set named 0
    set outside {}
    foreach sink $sinks {
        lassign $sink inst pin kind clock region
        if {![string match $pattern [$inst getName]]} continue
        incr named
        if {$clock ne "clk_cfg" || $region ne "exchange"} { lappend outside "[$inst getName] ($clock, $region)" }
    }
    if {!$named} {
        puts "FAIL clock regions ($corner, $mode): no sink matches $pattern"
        exit 1
    }
    if {[llength $outside]} {
        puts "FAIL clock regions ($corner, $mode): [llength $outside] of the $named sinks that match $pattern are no clk_cfg exchange flops, such as [join [lrange $outside 0 2] {, }]"
        exit 1
    }
    puts "clock regions: $named clk_cfg exchange flops match $pattern"
}

# ARRIVALS

# Each sink's clock arrival at its rising edge, early and late, and the groups that
# it is judged in: its region, and its clock with the clk_cfg exchange flops counted
# under clk_core. A sink without an arrival is not clocked in this mode.
set arrivals [dict create]
set missing {}
foreach sink $sinks {
    lassign $sink inst pin kind clock region
    set name "[$inst getName]/$pin"
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        lappend missing $name
        continue
    }
    set min [get_property $object arrival_min_rise]
    set max [get_property $object arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
        lappend missing $name
        continue
    }
    set domain [expr {$region eq "exchange" ? "clk_core" : $clock}]
    set groups [list "region $clock $region" "domain $domain"]
    if {$region eq "exchange"} { lappend groups "domain clk_cfg" }
    dict set arrivals $name [list $max $min $groups]
}
if {$unclocked || [llength $missing]} {
    puts "FAIL clock regions ($corner, $mode): $unclocked clock pins reach no port and [llength $missing] have no arrival, such as [lrange $missing 0 2]"
    exit 1
}

# TREES

# Every net from the clock ports through buffers, inverters and clock gates, in the
# order reached, with its driver, its inversions from the port and its child nets.
set block [ord::get_db_block]
set order {}
set driver_pin [dict create]
set parity [dict create]
set children [dict create]
set roots {}
foreach port {clk_core clk_cfg clk_pix_a clk_pix_b} {
    set root [[$block findBTerm $port] getNet]
    lappend roots $root
    set queue [list $root]
    dict set driver_pin $root ""
    dict set parity $root 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend order $net
        dict set children $net {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[llength [stage_pins $inst]]} {
                set output [lindex [stage_pins $inst] 1]
            }
            if {$output eq "" || [$output getNet] eq "NULL" || [dict exists $driver_pin [$output getNet]]} continue
            set child [$output getNet]
            dict set driver_pin $child "[$inst getName]/[[$output getMTerm] getName]"
            dict set parity $child [expr {[dict get $parity $net] + [is_inverter $inst]}]
            dict lappend children $net $child
            lappend queue $child
        }
    }
}

# SKEW

# Two sinks share the tree down to the driver of the net where their paths part, so
# the early and late derates on that common part cancel. For each group a net keeps
# its subtree's latest late arrival, earliest early arrival and worst pair, and a
# pair across two of its loads counts less the driver's early-to-late spread.
proc combine {loads credit} {
    set by_group [dict create]
    set index 0
    foreach load $loads {
        dict for {group values} $load { dict lappend by_group $group [list {*}$values $index] }
        incr index
    }
    set summary [dict create]
    dict for {group items} $by_group {
        set latest [lsort -real -decreasing -index 0 $items]
        set earliest [lsort -real -increasing -index 1 $items]
        set best [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
        if {[llength $items] > 1} {
            if {[lindex $latest 0 3] != [lindex $earliest 0 3]} {
                set across [expr {[lindex $latest 0 0] - [lindex $earliest 0 1]}]
            } else {
                set across [expr {max([lindex $latest 0 0] - [lindex $earliest 1 1], [lindex $latest 1 0] - [lindex $earliest 0 1])}]
            }
            set best [expr {max($best, $across - $credit)}]
        }
        dict set summary $group [list [lindex $latest 0 0] [lindex $earliest 0 1] $best]
    }
    return $summary
}

set summaries [dict create]
set covered 0
foreach net [lreverse $order] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] max min groups
        set load [dict create]
        foreach group $groups { dict set load $group [list $max $min 0.0] }
        lappend loads $load
        incr covered
    }
    foreach child [dict get $children $net] {
        lappend loads [dict get $summaries $child]
        dict unset summaries $child
    }
    set credit 0.0
    if {[dict get $driver_pin $net] ne ""} {
        set edge [expr {[dict get $parity $net] % 2 ? "fall" : "rise"}]
        set pin [get_pins [dict get $driver_pin $net]]
        set credit [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
    }
    dict set summaries $net [combine $loads $credit]
}
set totals [combine [lmap root $roots {dict get $summaries $root}] 0.0]
if {$covered != [dict size $arrivals]} {
    puts "FAIL clock regions ($corner, $mode): the tree walk reached $covered of [dict size $arrivals] sinks"
    exit 1
}

# Insertion runs from the earliest early arrival to the latest late one.
set counts [dict create]
dict for {name values} $arrivals {
    foreach group [lindex $values 2] { dict incr counts $group }
}
set rows [open $::env(CLOCK_ROWS_FILE) a]
dict for {group values} $totals {
    lassign $group kind clock region
    lassign $values highest lowest skew
    puts $rows [format "%s %s %s %s %s %d %.4f %.4f %.4f" $kind $corner $mode $clock \
        [expr {$kind eq "region" ? $region : "all"}] [dict get $counts $group] $lowest $highest $skew]
}

# REGIONAL ENABLES

# Each enable is set in the cycle before its region's edge, and is captured at its
# gate, whose clock leads the region's flops by the subtree delay.
foreach gate [get_cells -quiet {u_gate_*.u_cell g_*.u_gate_*.u_cell}] {
    set name [get_full_name $gate]
    regexp {u_gate_([a-z_]+)\.u_cell$} $name -> region
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $rows "enable $corner $mode $region unconstrained - -"
        continue
    }
    set path [lindex $paths 0]
    puts $rows [format "enable %s %s %s %.4f %s %.4f" $corner $mode $region [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_property [get_pins $name/CLK] arrival_max_rise]]
}
close $rows
puts "clock regions ($corner, $mode): [dict size $arrivals] sinks in [dict size $totals] groups"
