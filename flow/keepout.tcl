source [file join [file dirname [info script]] geometry.tcl]

# KEEP-OUT

# Rows, cells and taps stop one routing cell (6.9 um) short of the keep-out,
# because cells placed against it left their pins in routing cells of no capacity.
# met1 to met4 are closed to the block's wires, supply straps included, and left to
# the sensor. The met5 straps pass over it and are the sensor's supply.
set halo 6.9
set cleared [lmap value $keepout side {-1 -1 1 1} { expr {$value + $side * $halo} }]
create_blockage -region $cleared
foreach layer {met1 met2 met3 met4} {
    create_obstruction -region $keepout -layer $layer
}

# SENSOR CORRIDOR

# The sensor's signals leave on met3 eastwards, flush with the keep-out's north
# edge and above the stream pins. Block wires cross the corridor on met1, met2
# and met4.
set corridor_tracks 24
set met3 [[ord::get_db_tech] findLayer met3]
set keepout_box ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met3"} { set keepout_box $box }
}
if {$keepout_box eq ""} { error "keep-out: no met3 obstruction found" }
set pitch [$met3 getPitchY]
set tracks [[$block findTrackGrid $met3] getGridY]
set top_track [lindex $tracks 0]
foreach track $tracks {
    if {$track + $pitch / 2 <= [$keepout_box yMax]} { set top_track $track }
}
set corridor_top [expr {$top_track + $pitch / 2}]
set corridor_bottom [expr {$corridor_top - $corridor_tracks * $pitch}]
set corridor [lmap value [list [$keepout_box xMax] $corridor_bottom [$die xMax] $corridor_top] { expr {double($value) / $dbu} }]
create_obstruction -region $corridor -layer met3
puts [format "keep-out: corridor on met3 from (%.2f, %.2f) to (%.2f, %.2f), %d tracks" {*}$corridor $corridor_tracks]

# ROWS

# Rows that cross the cleared keep-out or come within a met3 pitch of the corridor
# are cut into the pieces on either side. No met1 rail then lies under the corridor
# or at its edge, where its via stack would need met3.
create_blockage -region $corridor
set rail_margin [expr {double($pitch) / $dbu}]
set corridor_rows [lmap value $corridor side {0 -1 0 1} { expr {$value + $side * $rail_margin} }]
foreach area [list $cleared $corridor_rows] {
    lassign [lmap value $area { expr {round($value * $dbu)} }] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set west_sites [expr {($left - $origin_x) / $site_width}]
        set east_x [expr {$origin_x + (($right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}
