# UNIT PICTURE

# The placement picture of the flow comes first, in a scratch file. Then every
# named register of a unit is marked by a square on a layer of its own, since the
# gates lose their unit's name in flat synthesis and the cells are too small to
# see at this scale. Nothing is written back.
set picture $::env(PICTURE_PNG)
set ::env(PICTURE_PNG) [file rootname $picture]_plain.png
source [file join [file dirname [info script]] .. flow picture.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set half [expr {int($::env(PICTURE_MARK_UM) * $units / 2)}]
set groups {
    met5 {u_lane_a.* u_input_a.*}
    met4 {g_lane_b.* u_input_b.*}
    met3 {u_cross_power.*}
    met2 {u_peak.* u_sequencer.* u_transpose.*}
    met1 {u_blend.* u_estimate_out.*}
    li1 {u_histogram.*}
}
foreach {layer_name patterns} $groups {
    set layer [$tech findLayer $layer_name]
    set wire [odb::dbSWire_create [odb::dbNet_create $block unit_marker_$layer_name] ROUTED]
    set marked 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found 1 }
        }
        if {!$found} continue
        lassign [$inst getLocation] x y
        odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
        incr marked
    }
    puts "unit picture: $marked registers of $patterns on $layer_name"
}

save_image -resolution $::env(PICTURE_RESOLUTION) $picture
