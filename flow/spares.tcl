# SPARE ISLANDS

# An island on each point of a square grid over the rows, or where a grid point
# falls on a macro, a blockage or a gap, in the nearest row strip within half a
# pitch that is clear of them. Inputs go to the island's own
# tie cell, outputs stay open, and every cell is dont_touch so that repair leaves
# it. Detailed placement legalizes the islands with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(FLOW_SPARE_PITCH) * $dbu)}]
set halo [expr {round($::env(FLOW_SPARE_HALO) * $dbu)}]
set db [ord::get_db]
set island {
    tie conb_1 inv0 inv_1 inv1 inv_1 nand0 nand2_1 nand1 nand2_1 nor0 nor2_1 nor1 nor2_1
    and and2_1 or or2_1 aoi a21oi_1 oai o21ai_1 mux mux2_1 diode0 diode_2 diode1 diode_2
}

# The tie cell keeps a free site on each side, as its padding asks.
set strip 0
foreach {kind cell} $island {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    incr strip [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
incr strip [expr {4 * $site_width}]

# Blockages of every kind, and macros with their halo
source [file join [file dirname [info script]] spare_areas.tcl]
set closed [spare_closed_areas $block $halo]

proc spare_strip_is_free {closed left bottom right top} {
    foreach box $closed {
        lassign $box x1 y1 x2 y2
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} { return 0 }
    }
    return 1
}

# GRID

# An even count of points each way keeps the grid off the die's centre lines. The
# clk_core trunk runs up the vertical one, with the regional gates fixed on it, and
# islands there pushed the gates and trunk buffers aside.
set core [$block getCoreArea]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
if {$columns % 2} { incr columns }
if {$grid_rows % 2} { incr grid_rows }
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set islands 0
set centres {}
set skipped 0
set moved 0
set cells 0
set area 0

for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x [expr {$origin_x + $column * $pitch}]
        set y [expr {$origin_y + $grid_row * $pitch}]
        set row_found ""
        set best inf
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($row_y - $y) > $pitch / 2} continue
            set offset [expr {$x - $strip / 2 - [$box xMin]}]
            set offset [expr {max(0, min($offset, [$box dx] - $strip))}]
            set candidate_left [expr {[$box xMin] + ($offset / $site_width) * $site_width}]
            set candidate_right [expr {$candidate_left + $strip}]
            if {$candidate_right > [$box xMax]} continue
            set distance [expr {hypot(($candidate_left + $candidate_right) / 2 - $x, $row_y - $y)}]
            if {$distance >= $best || $distance > $pitch / 2} continue
            if {![spare_strip_is_free $closed $candidate_left [$box yMin] $candidate_right [$box yMax]]} continue
            set best $distance
            set row_found $row
            set left $candidate_left
        }
        if {$row_found eq ""} {
            incr skipped
            continue
        }
        if {$best > $site_width + [[$row_found getSite] getHeight]} { incr moved }
        set box [$row_found getBBox]
        set prefix [format "spare_%02d_%02d" $column $grid_row]
        set tie_net [odb::dbNet_create $block ${prefix}_lo]
        set place_x [expr {$left + $site_width}]
        foreach {kind cell} $island {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$row_found getOrient]
            $inst setLocation $place_x [$box yMin]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie"} {
                    if {[$mterm getName] eq "LO"} { $iterm connect $tie_net }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            incr place_x [$master getWidth]
            if {$kind eq "tie"} { incr place_x $site_width }
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
        lappend closed [list $left [$box yMin] [expr {$left + $strip}] [$box yMax]]
        lappend centres [list [expr {($left + $place_x) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr islands
    }
}
global_connect

# REACH

# The farthest that a point of the rows lies from an island's centre, sampled
# every 10 um along every fourth row, over all rows and over those clear of the
# blockages and halos where the placer puts cells
set step [expr {10 * $dbu}]
set reach 0
set open_reach 0
set blocked [lrange $closed 0 end-$islands]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [$box dy]) % 4 != 0} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest inf
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} { set reach $nearest }
        if {$nearest > $open_reach && [spare_strip_is_free $blocked $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
            set open_reach $nearest
        }
    }
}

puts [format "spares: %d islands on a %.0f um grid of %d x %d points, %d moved off their point, %d points without room" \
    $islands [expr {double($pitch) / $dbu}] $columns $grid_rows $moved $skipped]
puts [format "spares: %d cells, %.1f um2" $cells [expr {double($area) / $dbu / $dbu}]]
puts [format "spares: every row point lies within %.1f um of an island, and every point clear of blockages and halos within %.1f um" \
    [expr {$reach / $dbu}] [expr {$open_reach / $dbu}]]
if {$islands == 0} { error "spares: no island fits" }
