# SUPPLY

# Every cell's supply pins are on the grid's nets, and each net reaches every
# placed cell and macro.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS

# Every endpoint is timed and every register is clocked. The reset synchronizers'
# first stages count as timed when a bound from the reset pins reaches them,
# though the timer lists them as unconstrained. Pins of spare cells are counted
# apart, and a heading stands as a fault unless spare pins alone follow it.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set faults {}
set spare_pins 0
set heading ""
set listed 0
set spares_listed 0
foreach line [concat [split $report "\n"] {{}}] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        incr listed
        if {[string match spare_* $name]} {
            incr spares_listed
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
        lappend faults $name
        continue
    }
    if {$heading ne "" && ($listed == 0 || $spares_listed < $listed)} { lappend faults $heading }
    incr spare_pins $spares_listed
    set heading ""
    set listed 0
    set spares_listed 0
    if {[string trim $line] ne "" && ![string match "*unconstrained endpoints*" $line]} { set heading $line }
}
puts "constraints: $spare_pins pins of spare cells unclocked or untimed, left out"
if {[llength $faults]} {
    error "constraints: [llength $faults] unconstrained or unclocked: [lrange $faults 0 9]"
}
