source [file join [file dirname [info script]] geometry.tcl]

# PIN GROUPS

# Ports of a group are taken in name order, with bus bits in index order, and
# spread evenly over the group's stretch of edge. North and south pins go on met2,
# east and west pins on met3.
proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b index_b
    set order [string compare $name_a $name_b]
    if {$order != 0 || $index_a eq "" || $index_b eq ""} { return $order }
    expr {$index_a - $index_b}
}

set placed {}
foreach {edge from to patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} { lappend names $name }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    set names [lsort -command bit_order $names]
    set step [expr {($to - $from) / [llength $names]}]
    set offset [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            left   { set layer met3; set location [list 0.0 $offset] }
            right  { set layer met3; set location [list $die_width $offset] }
            bottom { set layer met2; set location [list $offset 0.0] }
            top    { set layer met2; set location [list $offset $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set offset [expr {$offset + $step}]
    }
}

# Every port belongs to exactly one group.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] is in no group" }
}
