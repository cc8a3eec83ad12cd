# ECO PICTURE

# The routed picture of the flow comes first, in a scratch file. It drops the
# supply straps and marks the sensor corridor.
set picture $::env(PICTURE_PNG)
set ::env(PICTURE_PNG) [file rootname $picture]_routed.png
source [file join [file dirname [info script]] .. flow picture.tcl]

# The picture then shows the placement alone, and each new cell is marked by a
# met5 square on a scratch net, since the cells themselves are too small to see at
# this scale. Nothing is written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# PICTURE_MARKS pairs a name pattern with the layer of its markers; release 1.2's
# new cells are marked on met5 by default.
set marks [expr {[info exists ::env(PICTURE_MARKS)] ? $::env(PICTURE_MARKS) : "eco_peak_min.* met5"}]
set units [$block getDbUnitsPerMicron]
set half [expr {int($::env(PICTURE_MARK_UM) * $units / 2)}]
set marker_wire [odb::dbSWire_create [odb::dbNet_create $block eco_marker] ROUTED]
foreach {pattern layer_name} $marks {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set marked 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [string match *filler* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        odb::dbSBox_create $marker_wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
        incr marked
    }
    puts "eco picture: $marked cells of $pattern marked on $layer_name"
}

save_image -resolution $::env(PICTURE_RESOLUTION) $picture
