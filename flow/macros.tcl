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
