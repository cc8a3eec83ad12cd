source [file join [file dirname [info script]] geometry.tcl]

if {[info exists ::env(FLOW_TIE_PADDING)]} {
    source [file join [file dirname [info script]] tie_padding.tcl]
}

# TRUNK PATH

# The clk_core trunk runs north from its pin in the channel east of the keep-out,
# turns west along branches above and below it, and closes around its west side
# to reach the cross-power, transpose and peak region. The branches keep 40 um from
# the keep-out, so they clear u_xpose at the west edge.
set clearance 40.0
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set north_y [expr {$keepout_top + $clearance}]
set south_y [expr {$keepout_bottom - $clearance}]
set west_x [expr {$keepout_left - $clearance}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu + $channel}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set trunk [list \
    [list $mid_x $core_bottom $mid_x $core_top] \
    [list $core_left $north_y $mid_x $north_y] \
    [list $core_left $south_y $mid_x $south_y] \
    [list $west_x $south_y $west_x $north_y]]

# Nearest point of the trunk to {x y}.
proc trunk_point {trunk x y} {
    set best {}
    foreach segment $trunk {
        lassign $segment x1 y1 x2 y2
        set px [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
        set py [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    lrange $best 1 2
}

# REGIONAL GATES

# Each gate goes to the point of the trunk nearest the centre of the sinks that it
# clocks, which is where the trunk enters its region. The gates are fixed there,
# so the tree builder treats them as the trunk's taps and builds the local trees
# below them.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(g_[a-z_]+[./])?u_gate_[a-z_]+[./]u_cell$} [$inst getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} { error "clock gates: no regional gate found" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "clock gates: [$gate getName] clocks nothing" }
    lassign [trunk_point $trunk [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] x y
    set x [expr {round($x * $dbu / $site_width) * $site_width}]
    set y [expr {round($y * $dbu / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "clock gates: %s at (%.1f, %.1f) for %d sinks" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}

# The gates are legalized where they stand and then held, so the tree builder and
# the later repairs leave them on the trunk.
detailed_placement
foreach gate $gates {
    $gate setPlacementStatus FIRM
}
