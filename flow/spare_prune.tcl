# SPARE ISLANDS AFTER LEGALIZATION

# Detailed placement legalizes the islands with the rest, and can move one by a row
# or a few sites into a placement blockage or a macro's spare halo, where the
# floorplan rules keep no spare. Such an island is removed whole, with its tie net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOW_SPARE_HALO) * $dbu)}]

source [file join [file dirname [info script]] spare_areas.tcl]
set closed [spare_closed_areas $block $halo 0]

set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> island]} continue
    dict lappend islands $island $inst
}

set removed {}
dict for {island cells} $islands {
    set blocked 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach area $closed {
            lassign $area x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { set blocked 1 }
        }
    }
    if {$blocked} {
        lappend removed $island
        foreach inst $cells {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy [$block findNet ${island}_lo]
    }
}
puts "spares: [expr {[dict size $islands] - [llength $removed]}] islands kept after legalization,\
    [llength $removed] removed from blockages and halos ([join $removed {, }])"

source [file join [file dirname [info script]] place_checks.tcl]
