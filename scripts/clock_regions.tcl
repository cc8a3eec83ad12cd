source [file join [file dirname [info script]] timing_setup.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

# ARRIVALS

# Each sink's clock arrival at its rising edge, early and late. A sink without an
# arrival is not clocked in this mode, which is a fault.
set early [dict create]
set late [dict create]
set missing {}
foreach sink $sinks {
    lassign $sink inst pin kind clock region
    set name "[$inst getName]/$pin"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend missing $name
        continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
        lappend missing $name
        continue
    }
    dict lappend early "$clock $region" $min
    dict lappend late "$clock $region" $max
}
if {$unclocked} {
    puts "FAIL clock regions ($corner, $mode): $unclocked clock pins reach no clock port"
    exit 1
}

# REGIONS

# Insertion runs from the earliest early arrival to the latest late one, and skew
# is that range. It holds the 5% derates with no credit for the common path.
set rows [open $::env(CLOCK_ROWS_FILE) a]
dict for {key values} $late {
    lassign $key clock region
    set lowest [tcl::mathfunc::min {*}[dict get $early $key]]
    set highest [tcl::mathfunc::max {*}$values]
    puts $rows [format "region %s %s %s %s %d %.4f %.4f" $corner $mode $clock $region \
        [llength $values] $lowest $highest]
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

if {[llength $missing]} {
    puts "FAIL clock regions ($corner, $mode): [llength $missing] sinks without a clock arrival, such as [lrange $missing 0 2]"
    exit 1
}
puts "clock regions ($corner, $mode): measured [dict size $late] regions"
