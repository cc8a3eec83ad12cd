source [file join [file dirname [info script]] geometry.tcl]

# MACRO PLACEMENT

# Each wrapper holds one macro, found by its wrapper's instance name. Positions
# snap to the placement grid, away from the nearer die edge, so the macros line up
# with the rows and no edge channel narrows.
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

foreach {wrapper x y orientation} $macro_sites {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macros: $wrapper holds [llength $found] macros" }
    set x_snap [expr {$x < $mid_x ? "::tcl::mathfunc::ceil" : "::tcl::mathfunc::floor"}]
    set y_snap [expr {$y < $mid_y ? "::tcl::mathfunc::ceil" : "::tcl::mathfunc::floor"}]
    set x [expr {$core_x + [$x_snap [expr {($x - $core_x) / $site_width}]] * $site_width}]
    set y [expr {$core_y + [$y_snap [expr {($y - $core_y) / $row_height}]] * $row_height}]
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation -exact
    [lindex $found 0] setPlacementStatus FIRM
}

# Every macro has a place.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macros: [$inst getName] was not placed"
    }
}

# CORNER BLOCKAGES

# Wires bend round every corner of a macro and of the keep-out. Where
# FLOW_CORNER_SIDE is set, a soft blockage of that side, centred on each corner,
# keeps the global placer's cells out and leaves the taps and later repairs in.
if {$::env(FLOW_CORNER_SIDE) > 0} {
    set side $::env(FLOW_CORNER_SIDE)
    set boxes [list $keepout]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
    set core_box [list $core_x $core_y [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    set count 0
    foreach box $boxes {
        lassign $box left bottom right top
        foreach {x y} [list $left $bottom $right $bottom $left $top $right $top] {
            set x1 [expr {max($x - $side / 2.0, [lindex $core_box 0])}]
            set y1 [expr {max($y - $side / 2.0, [lindex $core_box 1])}]
            set x2 [expr {min($x + $side / 2.0, [lindex $core_box 2])}]
            set y2 [expr {min($y + $side / 2.0, [lindex $core_box 3])}]
            if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} continue
            create_blockage -region [list $x1 $y1 $x2 $y2] -soft
            incr count
        }
    }
    puts "corner blockages: $count soft, $side um squares"
}
