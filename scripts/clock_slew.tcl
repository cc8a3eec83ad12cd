source [file join [file dirname [info script]] timing_setup.tcl]

source [file join [file dirname [info script]] netlist_walk.tcl]

# CLOCK TREE

# Every pin on the nets from a clock port through buffers, inverters, clock gates
# and any other combinational cell: the tree's drivers and inputs, the gates and the
# sinks' clock pins. A flop, latch or macro ends the walk.
proc ends_walk {inst} {
    if {[[$inst getMaster] isBlock]} { return 1 }
    foreach pin {CLK GATE GATE_N} {
        if {[$inst findITerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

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
            set outputs {}
            if {[is_clock_gate $inst]} {
                if {$pin eq "CLK"} { set outputs [list [$inst findITerm GCLK]] }
            } elseif {![ends_walk $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { lappend outputs $other }
                }
            }
            foreach output $outputs {
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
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
set clock_worst [dict create]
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
    if {![dict exists $clock_worst $clock] || $slew > [lindex [dict get $clock_worst $clock] 0]} {
        dict set clock_worst $clock [list $slew $name]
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

# A clock without a clock-path limit cannot be judged.
set limits {}
foreach clock {clk_core clk_cfg clk_pix_a clk_pix_b} {
    if {[limit_of $clock] eq ""} {
        puts "FAIL clock slew ($corner, $mode): the constraints set no clock-path transition limit on $clock"
        exit 1
    }
    lappend limits "$clock=[limit_of $clock]"
}
set rows [open $::env(CLOCK_ROWS_FILE) a]
puts $rows [format "slew %s %s %d %.4f %s %s %d" $corner $mode [dict size $tree] $worst $worst_pin [join $limits ,] $over]
dict for {clock figures} $clock_worst {
    lassign $figures slew name
    puts $rows [format "clockslew %s %s %s %.4f %s %s" $corner $mode $clock $slew $name [limit_of $clock]]
}
close $rows
puts [format "clock slew (%s, %s): %d pins, worst %.3f ns at %s" $corner $mode [dict size $tree] $worst $worst_pin]
