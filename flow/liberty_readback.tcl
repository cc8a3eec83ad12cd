read_liberty $::env(READBACK_LIBERTY)
set cell [lindex [get_lib_cells */$::env(READBACK_CELL)] 0]
if {$cell eq ""} {
    puts "FAIL liberty read-back: $::env(READBACK_LIBERTY) has no cell $::env(READBACK_CELL)"
    exit 1
}

# PINS

# Buses are counted by their bits, as the layout's pins are.
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} { lappend pins [get_full_name $pin] }
}
set ports [split [string trim [read [open $::env(READBACK_PORTS)]]] "\n"]
set missing {}
foreach port $ports {
    if {$port ni $pins} { lappend missing $port }
}
puts "liberty: [llength $pins] signal pins, the layout has [llength $ports]"

# ARCS

set roles [dict create]
set found ""
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    if {[$arcs role] eq "Reg Clk to Q" && [get_name [$arcs from]] eq "clk_core" && [get_name [$arcs to]] eq "m_axis_pix_tvalid"} {
        set found $arcs
    }
}
puts "liberty: arcs [join [lmap {role count} $roles { format "%s %d" $role $count }] {, }]"
if {$found ne ""} {
    set edges [lmap arc [$found timing_arcs] { format "%s to %s" [$arc from_edge_name] [$arc to_edge_name] }]
    puts "liberty: arc [$found full_name] ([$found role], [join $edges {, }])"
}

# VERDICT

if {[llength $missing] || [llength $pins] != [llength $ports]} {
    puts "FAIL liberty read-back: [llength $pins] pins where the layout has [llength $ports], [llength $missing] missing such as [lrange $missing 0 2]"
    exit 1
}
if {$found eq ""} {
    puts "FAIL liberty read-back: no clock-to-output arc from clk_core to m_axis_pix_tvalid"
    exit 1
}
puts "PASS liberty read-back"
