# LAYOUT

foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
read_def $::env(READBACK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# ABSTRACT

read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
    puts "FAIL lef read-back: $::env(READBACK_LEF) has no macro [$block getName]"
    exit 1
}

# PINS

# Each pin is taken down with its supply use and its layers, from the layout and
# from the abstract alike.
set def_pins [dict create]
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set def_pins [$bterm getName] [list [$bterm getSigType] [lsort -unique $layers]]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
}
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
}
set supplies [llength [lsearch -all -regexp [dict values $lef_pins] {^(POWER|GROUND) }]]

set microns [$block getDbUnitsPerMicron]
puts [format "def: %.3f x %.3f um, %d pins" \
    [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}] [dict size $def_pins]]
puts [format "lef: %.3f x %.3f um, %d pins of which %d supply, obstructions on %s" \
    [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
    [dict size $lef_pins] $supplies [join [lsort -unique $obstructions] " "]]

# VERDICT

set faults {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "size differs from the die"
}
if {[dict size $lef_pins] != [dict size $def_pins]} {
    lappend faults "[dict size $lef_pins] pins where the layout has [dict size $def_pins]"
}
dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
        lappend faults "no pin $name"
    } elseif {[dict get $lef_pins $name] ne $pin} {
        lappend faults "$name is [dict get $lef_pins $name], not $pin"
    }
}
if {$supplies < 2} {
    lappend faults "no supply pins"
}
if {![llength $obstructions]} {
    lappend faults "no obstructions"
}
if {[llength $faults]} {
    puts "FAIL lef read-back: [join [lrange $faults 0 9] {; }]"
    exit 1
}

# The signal pins, for the timing models' read-back.
set ports [open $::env(READBACK_PORTS) w]
dict for {name pin} $def_pins {
    if {[lindex $pin 0] ni {POWER GROUND}} { puts $ports $name }
}
close $ports
puts "PASS lef read-back"
