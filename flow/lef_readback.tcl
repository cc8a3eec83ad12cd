# LAYOUT

foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
read_def $::env(READBACK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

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

puts [format "def: %.3f x %.3f um, %d pins" \
    [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}] [dict size $def_pins]]
puts [format "lef: %.3f x %.3f um, %d pins of which %d supply, obstructions on %s" \
    [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
    [dict size $lef_pins] $supplies [join [lsort -unique $obstructions] " "]]

# KEEP-OUT AND CORRIDOR

# Both are found in the layout's obstructions and die. The abstract must leave
# them open on their layers, and the GDS is looked at apart.
source [file join [file dirname [info script]] openings.tcl]
set faults {}
if {[catch {find_openings $block} openings]} {
    puts "FAIL lef read-back: $openings"
    exit 1
}
set keepout [dict get $openings keepout]
set corridor [dict get $openings corridor]
set keepout_layers [keepout_layers [ord::get_db_tech]]
set origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]]
proc to_microns {box} {
    global microns
    lmap value $box { format %.3f [expr {$value / double($microns)}] }
}

# Abstract shapes, as {layer box owner} in the layout's coordinates.
set shapes {}
foreach box [$master getObstructions] {
    lappend shapes [list [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset $origin { expr {$value + $offset} }] obstruction]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend shapes [list [[$box getTechLayer] getName] \
                [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset $origin { expr {$value + $offset} }] \
                "pin [$mterm getName]"]
        }
    }
}
set closed [dict create]
set over [dict create]
foreach shape $shapes {
    lassign $shape layer box owner
    if {[box_overlaps $box $keepout]} {
        if {$layer in $keepout_layers} {
            dict lappend closed "[lindex $owner 0] shapes on $layer in the keep-out" "[expr {$owner eq "obstruction" ? "one" : $owner}] at [to_microns [box_clip $box $keepout]]"
        } elseif {[string match "pin *" $owner]} {
            dict incr over "[lindex $owner 1] on $layer"
        }
    }
    if {$layer eq "met3" && [box_overlaps $box $corridor]} {
        dict lappend closed "[lindex $owner 0] shapes on met3 in the corridor" "[expr {$owner eq "obstruction" ? "one" : $owner}] at [to_microns [box_clip $box $corridor]]"
    }
}

lassign [to_microns $keepout] x1 y1 x2 y2
puts [format "openings: keep-out %.1f x %.1f um at %s %s, checked on %s" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 [join $keepout_layers " "]]
puts "openings: supply pins over the keep-out [join [lmap {pin count} $over { format "%s (%d shapes)" $pin $count }] {, }]"
lassign $corridor x1 y1 x2 y2
set edges {}
if {$x1 == [$die xMin]} { lappend edges west }
if {$y1 == [$die yMin]} { lappend edges south }
if {$x2 == [$die xMax]} { lappend edges east }
if {$y2 == [$die yMax]} { lappend edges north }
lassign [to_microns $corridor] x1 y1 x2 y2
puts [format "openings: corridor %.1f x %.1f um at %s %s to the %s edge, checked on met3" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 [join $edges " and "]]
dict for {shapes examples} $closed {
    lappend faults "the abstract has [llength $examples] $shapes, such as [lindex $examples 0]"
}
if {![dict size $over]} {
    lappend faults "no supply pin crosses the keep-out on met5"
}

# VERDICT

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
puts "PASS lef read-back"
