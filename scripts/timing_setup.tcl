# LAYOUT

foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
read_def $::env(OWN_DEF)

# CONSTRAINTS

# A clock-path slew limit is taken down as the constraints set it, because the
# timer keeps no query for it.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set value ""
        set clocks {}
        foreach arg $args {
            if {[string is double -strict $arg]} {
                set value $arg
            } elseif {![string match -* $arg]} {
                foreach clock $arg { lappend clocks [get_name $clock] }
            }
        }
        lappend clock_slew_limits [list $value $clocks]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS

# Placement estimates serve only to try the checks before routing.
if {$::env(OWN_PARASITICS) eq "placement"} {
    source $::env(OWN_RC_SETUP)
    estimate_parasitics -placement
} else {
    read_spef $::env(OWN_PARASITICS)

    # Unused SRAM outputs and dangling antenna loads have no wires, but a timer that
    # matched few nets would time on bare pins. Spare outputs are left open, so the
    # drivers of spare cells are counted apart.
    source [file join [file dirname [info script]] parasitic_annotation.tcl]
    set counts [parasitic_annotation]
    set nets [llength [[ord::get_db_block] getNets]]
    if {![llength $counts]} {
        puts "FAIL parasitics: no annotation counts for $::env(OWN_PARASITICS)"
        exit 1
    }
    lassign $counts unannotated partial spare_drivers
    puts "parasitics: $spare_drivers unannotated drivers of spare cells, left out"
    if {$partial > 0 || $unannotated > 0.01 * $nets} {
        puts "FAIL parasitics: $::env(OWN_PARASITICS) leaves $unannotated drivers unannotated and $partial partially, on $nets nets"
        exit 1
    }
}
set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
