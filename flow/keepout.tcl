source [file join [file dirname [info script]] geometry.tcl]

# KEEP-OUT

# Rows, cells and taps stop one routing cell (6.9 um) short of the keep-out,
# because cells placed against it left their pins in routing cells of no capacity.
# Signal wires stop at its edge, and the supply grid may pass over it.
set halo 6.9
set cleared [lmap value $keepout side {-1 -1 1 1} { expr {$value + $side * $halo} }]
create_blockage -region $cleared
foreach layer {met1 met2 met3 met4} {
    create_obstruction -region $keepout -layer $layer -except_pg
}

# Rows that cross the cleared area are cut into the pieces on either side.
lassign [lmap value $cleared { expr {round($value * $dbu)} }] left bottom right top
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
