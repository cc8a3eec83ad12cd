# NETLIST

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
source [file join [file dirname [info script]] port_slacks.tcl]
set name [file tail $::env(READBACK_SDC)]

# CONSTRAINTS

# Every warning counts, since a name that matches nothing is only a warning.
if {[catch { with_output_to_variable messages { read_sdc $::env(READBACK_SDC) } } error]} {
    puts "FAIL sdc read-back ($name): $error"
    exit 1
}
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
foreach warning [lrange $warnings 0 4] {
    puts "sdc: $warning"
}
read_spef $::env(READBACK_SPEF)
set faults {}
if {[llength $warnings]} {
    lappend faults "[llength $warnings] warnings in reading"
}

# PORT SLACKS

# The resolved delays lose the credit for the clock path that a port's register
# shares with the reference register. A port's slack may therefore fall by up to
# the early-to-late spread of a reference register's clock arrival, but never rise
# by more than the rounding of the written delays.
set expected [dict create]
set tolerance 0.001
foreach line [split [string trim [read [open $::env(READBACK_CLOCKS)]]] "\n"] {
    switch -- [lindex $line 0] {
        clock { dict set expected [lindex $line 1] [lrange $line 2 end] }
        reference { set tolerance [expr {max($tolerance, [lindex $line 3] - [lindex $line 2] + 0.001)}] }
        default {
            puts "FAIL sdc read-back ($name): unread line '$line' in $::env(READBACK_CLOCKS)"
            exit 1
        }
    }
}
set compared 0
set port_faults {}
set worst 0.0
set worst_port ""
foreach line [split [string trim [read [open $::env(READBACK_SLACKS)]]] "\n"] {
    lassign $line port delay held
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        if {$held ne "none"} { lappend port_faults "no port $port" }
        continue
    }
    set slack [port_slack $object $delay]
    if {$held eq "none" || $slack eq "none"} {
        if {$held ne $slack} { lappend port_faults "$port $delay slack $slack, on the layout $held" }
        continue
    }
    incr compared
    set loss [expr {$held - $slack}]
    if {$loss < -0.001 || $loss > $tolerance} {
        lappend port_faults [format "%s %s slack %.4f ns, on the layout %.4f ns" $port $delay $slack $held]
    }
    if {$loss > $worst} {
        set worst $loss
        set worst_port "$port $delay"
    }
}
puts [format "sdc: %d port slacks compared, worst loss %.4f ns at %s" $compared $worst $worst_port]

# CLOCKS

# Each clock must come back with its period and source port as the timer held
# them on the layout. A generated clock has its period once the arrivals are
# found.
set found [dict create]
foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    dict set found [get_name $clock] [list [format %.4f [get_property $clock period]] {*}$sources]
}
dict for {clock held} $expected {
    if {![dict exists $found $clock]} {
        lappend faults "no clock $clock"
    } elseif {[dict get $found $clock] ne $held} {
        lappend faults "clock $clock is [dict get $found $clock], not $held"
    }
}
dict for {clock read} $found {
    if {![dict exists $expected $clock]} { lappend faults "clock $clock is not the layout's" }
}
puts "sdc: clocks [join [dict keys $found] { }]"

# VERDICT

set faults [concat $faults $port_faults]
if {[llength $faults] || !$compared} {
    puts "FAIL sdc read-back ($name): [join [lrange [concat $faults [expr {$compared ? {} : {no slack compared}}]] 0 9] {; }]"
    exit 1
}
puts [format "PASS sdc read-back (%s): %d clocks, %d port slacks within %.4f ns below the layout's" $name [dict size $found] $compared $tolerance]
