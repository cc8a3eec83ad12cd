source [file join [file dirname [info script]] geometry.tcl]

# UNIT REGIONS

# Each entry of FLOW_UNIT_REGIONS is AREA:UNIT,UNIT... and fences those units
# (instances of the top) into that area of the floorplan. Only registers keep
# their unit's name in flat synthesis, so every other cell joins the unit that
# most of its neighbours on small nets belong to, in a few passes outward from the
# registers of every unit.
set keepout_west [lindex $keepout 0]
set keepout_east [lindex $keepout 2]
set areas [dict create \
    north_band [list $channel [expr {$lane_a_low + $channel}] $keepout_east [expr {$ring_top - $channel}]] \
    south_band [list $channel [expr {$channel + $ring_height + $channel}] $keepout_east [expr {$lane_b_high - $channel}]] \
    xpose_east [list [expr {$channel + $ring_width + $channel}] $lane_b_high [expr {$keepout_west - 10.0}] $lane_a_low]]

set area_of [dict create]
foreach entry $::env(FLOW_UNIT_REGIONS) {
    lassign [split $entry :] area units
    if {![dict exists $areas $area]} { error "unit regions: no area $area" }
    foreach unit [split $units ,] {
        dict set area_of $unit $area
    }
}

set unit_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
        dict set unit_of $inst $unit
    }
}
dict for {unit area} $area_of {
    if {$unit ni [dict values $unit_of]} { error "unit regions: no register of $unit" }
}

# NEIGHBOURS

set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [dict exists $unit_of $inst]} continue
    lappend free $inst
}
for {set pass 0} {$pass < 8} {incr pass} {
    set found [dict create]
    foreach inst $free {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $unit_of $neighbour]} { dict incr votes [dict get $unit_of $neighbour] }
            }
        }
        if {![dict size $votes]} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set found $inst $best
    }
    set free [lmap inst $free { expr {[dict exists $found $inst] ? [continue] : $inst} }]
    set unit_of [dict merge $unit_of $found]
    puts "unit regions: pass $pass joined [dict size $found] cells"
}

# FENCES

set dbu_area [expr {double($dbu) * $dbu}]
foreach area [lsort -unique [dict values $area_of]] {
    lassign [lmap value [dict get $areas $area] { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $area]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $area]
    set count 0
    set cell_area 0.0
    dict for {inst unit} $unit_of {
        if {![dict exists $area_of $unit] || [dict get $area_of $unit] ne $area} continue
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu_area}]
    }
    set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu_area}]
    puts [format "unit regions: %d cells of %.0f um2 in %s (%.0f, %.0f) to (%.0f, %.0f), %.0f%% of it" $count $cell_area $area \
        {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }] [expr {100.0 * $cell_area / $region_area}]]
}
