source [file join [file dirname [info script]] timing_setup.tcl]

source [file join [file dirname [info script]] netlist_walk.tcl]

# CLOCK TREE

# Every pin on the nets from a clock port through buffers, inverters and clock
# gates: the tree's drivers and inputs, the gates and the sinks' clock pins.
set block [ord::get_db_block]
set tree [dict create]
foreach port [get_ports -quiet {clk_core clk_cfg clk_pix_a clk_pix_b}] {
    set clock [get_name $port]
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            dict set tree "[$inst getName]/$pin" $clock
            if {![$iterm isInputSignal]} continue
            set output ""
            if {[is_clock_gate $inst] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[llength [stage_pins $inst]]} {
                set output [lindex [stage_pins $inst] 1]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
if {[dict size $tree] < 100} {
    puts "FAIL clock slew ($corner, $mode): only [dict size $tree] clock-tree pins found"
    exit 1
}

# LIMITS

# The smallest clock-path limit that names a pin's clock, or none.
proc limit_of {clock} {
    global clock_slew_limits
    set limit ""
    foreach entry $clock_slew_limits {
        lassign $entry value clocks
        if {$clock in $clocks && ($limit eq "" || $value < $limit)} { set limit $value }
    }
    return $limit
}

# SLEWS

set worst 0.0
set worst_pin ""
set over 0
set missing 0
dict for {name clock} $tree {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        incr missing
        continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        incr missing
        continue
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    set limit [limit_of $clock]
    if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 10} { puts [format "clock slew (%s, %s): %s on %s at %.3f ns, over %s ns" $corner $mode $name $clock $slew $limit] }
    }
}
if {$missing} {
    puts "FAIL clock slew ($corner, $mode): $missing clock-tree pins without a slew"
    exit 1
}

set limits {}
foreach clock {clk_core clk_cfg clk_pix_a clk_pix_b} {
    if {[limit_of $clock] ne ""} { lappend limits "$clock=[limit_of $clock]" }
}
if {![llength $limits]} { set limits none }
set rows [open $::env(CLOCK_ROWS_FILE) a]
puts $rows [format "slew %s %s %d %.4f %s %s %d" $corner $mode [dict size $tree] $worst $worst_pin [join $limits ,] $over]
close $rows
puts [format "clock slew (%s, %s): %d pins, worst %.3f ns at %s" $corner $mode [dict size $tree] $worst $worst_pin]
