# NETLIST

foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARCS_NETLIST)
link_design $::env(ARCS_TOP)

# CONSTRAINTS

# The constraints are those that the timing model was written from, so the
# inputs have no driving cell. Each probed port then takes a delay of 0 against
# its clock, and the model is later timed under the same probes.
read_sdc $::env(ARCS_SDC)
read_spef $::env(ARCS_SPEF)
source [file join [file dirname [info script]] .. scripts parasitic_annotation.tcl]
set counts [parasitic_annotation]
if {![llength $counts] || [lindex $counts 0] > 0.01 * [llength [get_nets *]]} {
    puts "FAIL block arcs: $::env(ARCS_SPEF) does not annotate the netlist"
    exit 1
}

# PROBES

set arcs [open $::env(ARCS_FILE) w]
foreach {port clock} $::env(ARCS_PROBES) {
    set object [get_ports -quiet $port]
    if {![llength $object] || ![llength [get_clocks -quiet $clock]]} {
        puts "FAIL block arcs: no port $port or clock $clock"
        exit 1
    }
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $object
        set side -from
    } else {
        set_output_delay 0 -clock $clock $object
        set side -to
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL block arcs: no $delay path $side $port"
            exit 1
        }
        lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
    }
    puts $arcs [list $port $clock $direction {*}$slacks]
    puts "block arcs: $port against $clock, setup slack [lindex $slacks 0] ns, hold slack [lindex $slacks 1] ns"
}
close $arcs
