# Failing setup endpoints of a placed or routed database at the slow corner, by
# unit and path class, with their count and worst slack, and the worst path of
# each class in full.
#
# Inputs (environment): FAILING_ODB, FAILING_SDC, FAILING_WIRES (placement or
# global_routing), FAILING_REPORT, FAILING_PATHS (worst paths in full), and the
# flow's platform set-up (PLATFORM_DIR's setRC.tcl, the slow and fast Liberty) as
# the stage report reads them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FAILING_ODB)] [file tail $::env(FAILING_SDC)]

switch $::env(FAILING_WIRES) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    default {
        error "failing endpoints: no wires of kind $::env(FAILING_WIRES)"
    }
}

# The unit of a pin is its instance's first two hierarchy levels, without bus
# indexes, so that the 32 bits of one register count as one register.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] "./"]
    if {[llength $parts] <= 2} {
        return top
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 3} {
        append unit "." [lindex $parts 1]
    }
    regsub -all {\[[0-9]+\]} $unit {} unit
    return $unit
}

proc register_of {name} {
    set name [string map {\\ ""} $name]
    regsub {/[A-Z_0-9]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {_[0-9]+_} $name {_*_} name
    return $name
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0]

set worst_overall 0.0
set count 0
array set class_count {}
array set class_worst {}
array set class_path {}
array set class_registers {}
foreach path_end $ends {
    # The path end gives its slack in seconds.
    set slack [expr {[$path_end slack] * 1e9}]
    set start_pin [$path_end startpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name [$path_end pin]]
    set start_clock [$path_end startpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [$path_end endpoint_clock]
    set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]
    if {[get_property $start_pin is_port]} {
        set from_unit "port $start"
        regsub -all {\[[0-9]+\]} $from_unit {[*]} from_unit
    } else {
        set from_unit [unit_of $start]
    }
    if {[get_property [$path_end pin] is_port]} {
        set to_unit "port $end"
        regsub -all {\[[0-9]+\]} $to_unit {[*]} to_unit
    } else {
        set to_unit [unit_of $end]
    }
    set class "$from_unit -> $to_unit ($start_clock to $end_clock)"
    incr count
    if {$slack < $worst_overall} {
        set worst_overall $slack
    }
    if {![info exists class_count($class)]} {
        set class_count($class) 0
        set class_worst($class) $slack
        set class_path($class) $path_end
    }
    incr class_count($class)
    if {$slack <= $class_worst($class)} {
        set class_worst($class) $slack
        set class_path($class) $path_end
    }
    dict incr class_registers($class) [register_of $end]
}

set classes [lsort -command {apply {{a b} {
    expr {$::class_worst($a) < $::class_worst($b) ? -1 : ($::class_worst($a) > $::class_worst($b) ? 1 : 0)}
}}} [array names class_count]]

set out [open $::env(FAILING_REPORT) w]
puts $out "failing setup endpoints at the slow corner ($::env(FAILING_WIRES) wires): $count, worst [format %.3f $worst_overall] ns, TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $out "setup at the slow corner: WNS [format %.3f [sta::worst_slack -max -corner slow]] ns; hold at the fast corner: WNS [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $out ""
puts $out [format "%-8s %8s  %s" endpoints worst class]
foreach class $classes {
    puts $out [format "%-8d %8.3f  %s" $class_count($class) $class_worst($class) $class]
    set registers [lsort -stride 2 -index 1 -integer -decreasing $class_registers($class)]
    foreach {register number} [lrange $registers 0 7] {
        puts $out [format "%18s %4d  %s" "" $number $register]
    }
}
close $out

set out [open $::env(FAILING_PATHS) w]
foreach class [lrange $classes 0 19] {
    puts $out "==== $class: $class_count($class) endpoints, worst [format %.3f $class_worst($class)] ns"
    set path_end $class_path($class)
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
            -from [$path_end startpoint] -to [$path_end pin]
    }
    puts $out $text
}
close $out
puts "failing endpoints: $count, worst [format %.3f $worst_overall] ns, [llength $classes] classes"
