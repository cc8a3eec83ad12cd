# NETLIST WALKS

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A cell with one signal input and one signal output is a buffer, or an inverter
# when its name says so. The tree builder uses plain, clock and delay buffers alike.
proc stage_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} { return {} }
    list [lindex $inputs 0] [lindex $outputs 0]
}

proc is_inverter {inst} { regexp {inv} [[$inst getMaster] getName] }

proc is_clock_gate {inst} { regexp {dlclkp} [[$inst getMaster] getName] }

# Spare cells are known by their name alone, never by how they are wired, because
# a cell in a spare's state can as well be a fault.
proc is_spare {inst} { string match spare_* [$inst getName] }

# The clock port behind a clock pin, the clock gates on the way, nearest first,
# and the number of inversions. Any other driver leaves the port empty.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates {}
    set inversions 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates $inversions] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [stage_pins $inst]]} {
            if {[is_inverter $inst]} { incr inversions }
            set net [[lindex [stage_pins $inst] 0] getNet]
        } else {
            break
        }
    }
    return [list "" $gates $inversions]
}
