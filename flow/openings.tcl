# KEEP-OUT AND CORRIDOR

# The keep-out is the square that routing obstructions cover on met1 to met4 and a
# hard placement blockage encloses. Its corridor is the met3 obstruction that
# touches it and runs to a die edge. Each is returned as {xmin ymin xmax ymax} in
# database units, and anything else found is an error.
proc find_openings {block} {
    set die [$block getDieArea]
    set routing {met1 met2 met3 met4}
    set boxes [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set keepouts {}
    foreach candidate [dict get [dict merge {met1 {}} $boxes] met1] {
        set covered 1
        foreach layer $routing {
            if {![dict exists $boxes $layer] || $candidate ni [dict get $boxes $layer]} { set covered 0 }
        }
        set enclosed 0
        foreach blockage $hard {
            if {[box_encloses $blockage $candidate]} { set enclosed 1 }
        }
        if {$covered && $enclosed} { lappend keepouts $candidate }
    }
    if {[llength $keepouts] != 1} {
        error "[llength $keepouts] squares are covered on met1 to met4 and by a hard placement blockage, not one"
    }
    set keepout [lindex $keepouts 0]

    set corridors {}
    set edges [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach candidate [dict get [dict merge {met3 {}} $boxes] met3] {
        if {$candidate eq $keepout || ![box_touches $candidate $keepout]} continue
        lassign $candidate x1 y1 x2 y2
        lassign $edges left bottom right top
        if {$x1 == $left || $y1 == $bottom || $x2 == $right || $y2 == $top} { lappend corridors $candidate }
    }
    if {[llength $corridors] != 1} {
        error "[llength $corridors] met3 obstructions touch the keep-out and reach a die edge, not one"
    }
    return [list keepout $keepout corridor [lindex $corridors 0]]
}

# The layers that the keep-out leaves open: every layer of the technology below met5.
proc keepout_layers {tech} {
    set top [[$tech findLayer met5] getNumber]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getNumber] < $top} { lappend layers [$layer getName] }
    }
    return $layers
}

# BOXES

proc box_encloses {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

# Two boxes that overlap or share an edge.
proc box_touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Two boxes that share some area, not only an edge.
proc box_overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_clip {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

# The pieces of box a outside box b.
proc box_subtract {a b} {
    if {![box_overlaps $a $b]} { return [list $a] }
    lassign $a ax1 ay1 ax2 ay2
    lassign [box_clip $a $b] cx1 cy1 cx2 cy2
    set pieces {}
    if {$ax1 < $cx1} { lappend pieces [list $ax1 $ay1 $cx1 $ay2] }
    if {$cx2 < $ax2} { lappend pieces [list $cx2 $ay1 $ax2 $ay2] }
    if {$ay1 < $cy1} { lappend pieces [list $cx1 $ay1 $cx2 $cy1] }
    if {$cy2 < $ay2} { lappend pieces [list $cx1 $cy2 $cx2 $ay2] }
    return $pieces
}

# LAYOUT SHAPES

# The wire shape iterator is missing from OpenROAD's Tcl, so this part serves the
# abstract alone, and the read-back looks at the GDS instead.

# Every shape that the layout draws over an area on the given layers, as
# {layer box owner}: wires and special wires (each layer of a via apart), pins, and
# the outline of any instance whose cell uses one of the layers.
proc drawn_shapes {block area layers} {
    set found {}

    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {![box_overlaps $outline $area]} continue
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} { set via [$box getBlockVia] }
                        foreach item [via_shapes $via [$box getViaXY]] {
                            lassign $item layer shape
                            if {$layer in $layers && [box_overlaps $shape $area]} {
                                lappend found [list $layer $shape [$net getName]]
                            }
                        }
                    } elseif {[[$box getTechLayer] getName] in $layers} {
                        lappend found [list [[$box getTechLayer] getName] $outline [$net getName]]
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$wire getBBox]
        if {![box_overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $area]} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![box_overlaps $outline $area]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach item [via_shapes $via [$shape getViaXY]] {
                    lassign $item layer piece
                    if {$layer in $layers && [box_overlaps $piece $area]} {
                        lappend found [list $layer $piece [$net getName]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] in $layers} {
                lappend found [list [[$shape getTechLayer] getName] $outline [$net getName]]
            }
        }
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers && [box_overlaps $outline $area]} {
                    lappend found [list $layer $outline "pin [$bterm getName]"]
                }
            }
        }
    }

    foreach inst [$block getInsts] {
        set bounds [$inst getBBox]
        set outline [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        if {![box_overlaps $outline $area]} continue
        foreach layer [master_layers [$inst getMaster]] {
            if {$layer in $layers} { lappend found [list $layer $outline [$inst getName]] }
        }
    }
    return $found
}

# A via's shapes on each of its layers, placed at its origin.
proc via_shapes {via origin} {
    lassign $origin x y
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
    }
    return $shapes
}

# A cell's layers, from its obstructions and pins. Cells of the kit draw their wells
# without saying so, so the well layers count for every cell.
proc master_layers {master} {
    set layers {nwell pwell}
    foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    return [lsort -unique $layers]
}
