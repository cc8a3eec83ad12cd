# The port budgets count from the clocks' mean arrival at the port registers,
# which the constraints measure only on a built tree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing_setup.tcl]

set name $::env(GUARD_NAME)
set check $::env(GUARD_CHECK)
set report [open $::env(GUARD_REPORT) w]
set paths [open $::env(GUARD_PATHS) w]

proc fail {message} {
    puts "FAIL sram guard band: $message"
    exit 1
}

# SRAM INSTANCES

set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend srams {*}[get_cells [$inst getName]] }
}
if {[llength $srams] != 8} { fail "$name holds [llength $srams] SRAM instances, not 8" }
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

# FACTORS

# The released row is timed first, with the constraints' own derate, which names
# the SRAM's cell delays alone. Every later row sets one factor on both the SRAM's
# cell delays and its setup and hold checks, which a cell delay derate does not
# reach.
switch $check {
    setup {
        set delay max
        set side late
    }
    hold {
        set delay min
        set side early
    }
    default { fail "no check $check" }
}
set rows [list [list released keep] [list none 1.00]]
foreach {label factor} $::env(GUARD_FACTORS) { lappend rows [list $label $factor] }

# WORST SRAM PATHS

proc worst_path {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc path_fields {path} {
    if {![llength $path]} { return {none - - - -} }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {[llength $launch] ? [get_name $launch] : "none"}] [expr {[llength $capture] ? [get_name $capture] : "none"}]
}

foreach row $rows {
    lassign $row label factor
    if {$factor ne "keep"} {
        set_timing_derate -$side $factor -cell_delay $sram_cells
        set_timing_derate -$side $factor -cell_check $sram_cells
    }
    set from [path_fields [worst_path $delay -from $srams]]
    set into [path_fields [worst_path $delay -to $sram_inputs]]
    foreach {direction ends} [list from [list -from $srams] into [list -to $sram_inputs]] {
        puts $paths "# $name $check $::env(OWN_CORNER) $label $factor, worst path $direction SRAM"
        with_output_to_variable text { report_checks -path_delay $delay {*}$ends -group_path_count 1 -format full_clock_expanded -digits 3 }
        puts $paths $text
    }
    set worst {}
    foreach direction {from into} {
        set fields [set $direction]
        puts $report [join [list $name $check $::env(OWN_CORNER) $label $factor $direction {*}$fields] "\t"]
        if {[string is double -strict [lindex $fields 0]]
            && (![llength $worst] || [lindex $fields 0] < [lindex $worst 1])} {
            set worst [list $direction {*}$fields]
        }
    }
    if {![llength $worst]} { fail "$name $check $label: no path from or into an SRAM" }
    lassign $worst direction slack start end launch capture
    puts [format "sram guard band: %s %s %s %s %s: worst %+.3f ns %s SRAM, %s (%s) to %s (%s)" \
        $name $check $::env(OWN_CORNER) $label $factor $slack $direction $start $launch $end $capture]
}
close $report
close $paths
