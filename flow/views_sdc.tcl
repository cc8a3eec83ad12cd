# LAYOUT

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# CONSTRAINTS

# The port budgets count from the mean clock arrival of the built tree, as at
# sign-off, so each port delay is taken against a register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)
source [file join [file dirname [info script]] .. scripts parasitic_annotation.tcl]
set counts [parasitic_annotation]
lassign $counts unannotated partial
if {![llength $counts] || $partial > 0 || $unannotated > 0.01 * [llength [[ord::get_db_block] getNets]]} {
    puts "FAIL sdc ($mode, $corner): $::env(VIEWS_SPEF) does not annotate the layout"
    exit 1
}

# CLOCKS AND PORT SLACKS

# The worst setup and hold slack through each port, and each clock's period and
# source port, for the read-back to compare with the resolved constraints.
source [file join [file dirname [info script]] port_slacks.tcl]
set slacks [open $::env(VIEWS_SLACKS) w]
foreach port [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name object
    foreach delay {max min} {
        puts $slacks "$name $delay [port_slack $object $delay]"
    }
}
close $slacks

# A generated clock has its period once the arrivals are found.
set clocks [open $::env(VIEWS_CLOCKS) w]
foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    puts $clocks "clock [get_name $clock] [format %.4f [get_property $clock period]] $sources"
}

# RESOLVED CONSTRAINTS

# The timer writes the constraints as it holds them. Each port delay that it
# keeps against a register's clock pin is then moved to the block's clock pin by
# that register's clock arrival: the late one for input delays and the early one
# for output delays in setup, and the other way round in hold.
write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)

set references [dict create]
set lines {}
set input [open $::env(VIEWS_WRITTEN_SDC)]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} continue
    if {![string match "*-reference_pin*" $line]} {
        lappend lines $line
        continue
    }
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command direction value options pin ports]
        || [regexp { -min } " $options "] == [regexp { -max } " $options "]} {
        puts "FAIL sdc ($mode, $corner): unread port delay '$line'"
        exit 1
    }
    set side [expr {[regexp { -max } " $options "] ? "max" : "min"}]
    set arrival [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
    set latency [get_property [get_pins $pin] arrival_${arrival}_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        puts "FAIL sdc ($mode, $corner): no clock arrival at $pin"
        exit 1
    }
    regexp {get_clocks \{([^\}]+)\}} $options -> clock
    dict set references $clock $pin
    set moved [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
    lappend lines [format "%s %.4f %s%s" $command $moved $options $ports]
}
close $input
dict for {clock pin} $references {
    set object [get_pins $pin]
    puts $clocks [format "reference %s %.4f %.4f %s" $clock \
        [get_property $object arrival_min_rise] [get_property $object arrival_max_rise] $pin]
}
close $clocks

set output [open $::env(VIEWS_SDC) w]
puts $output "# Siarnaq-PCS constraints, $mode mode, for $corner only."
puts $output "#"
puts $output "# Written by the timer from constraints/$mode.sdc on the routed layout with its"
puts $output "# extracted parasitics at $corner and propagated clocks. The block's port budgets"
puts $output "# count from the mean clock arrival at its registers. Here each is moved to the"
puts $output "# block's clock pin by the arrival at the register nearest that mean, so the"
puts $output "# delays below hold at this corner and on this layout only:"
dict for {clock pin} $references {
    puts $output [format "#   %-10s %s, early %.3f ns, late %.3f ns" $clock $pin \
        [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
}
puts $output "# The timer's credit for the clock path that a port's register shares with the"
puts $output "# reference register is lost, so the delays are that much tighter. The reset"
puts $output "# bounds ignore clock arrivals, so where a reset pin reaches an output directly"
puts $output "# (the AXI4-Lite ready outputs in scan shift) that path gains the reference arrival."
puts $output ""
puts $output [join $lines "\n"]
close $output
puts "sdc ($mode, $corner): [dict size $references] clocks resolved, [llength $lines] lines"
