# QUERIES

# Registers by their RTL name, the instance name up to the mapped cell's suffix.
proc index_registers {} {
    set ::registers [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^(.+?)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> name]} {
            dict set ::registers $name $inst
        }
    }
}

# Names as the netlist reader stores them, with escaped bus brackets.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Buffers, hold delay cells among them.
proc is_buffer {inst} {
    regexp {__((clk)?buf_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {__s?e?df|__dl} [$master getName]]}
}

# An input port's net past its input buffer. Antenna diodes on the port's net are
# not loads.
proc input_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [pin_net [[lindex $loads 0] getInst] X]
    }
    error "eco: port $name has no single input buffer"
}

# An output port's net ahead of its output buffer.
proc output_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer $driver]} {
        return [pin_net $driver A]
    }
    return $net
}

# The output of the multiplexer that a net drives.
proc mux_output {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *mux2* [[$inst getMaster] getName]]} { return [pin_net $inst X] }
    }
    error "eco: [$net getName] drives no multiplexer"
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {inst x y} {
    lassign [inst_centre $inst] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# The net of a tree of buffers and inverters, of the root's polarity, whose
# driver is nearest to a point.
proc nearest_branch {root x y} {
    set best $root
    set best_distance [distance [net_driver $root] $x $y]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[is_buffer $inst]} {
                set branch [list [pin_net $inst X] $inverted]
            } elseif {[regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]} {
                set branch [list [pin_net $inst Y] [expr {!$inverted}]]
            } else {
                continue
            }
            lappend queue $branch
            if {![lindex $branch 1] && [distance $inst $x $y] < $best_distance} {
                set best [lindex $branch 0]
                set best_distance [distance $inst $x $y]
            }
        }
    }
    return $best
}

# FUNCTION SEARCH

# The registers and ports that a net's value depends on.
proc support {net} {
    if {[info exists ::support_of($net)]} { return $::support_of($net) }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend sources [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        if {[is_sequential $driver]} {
            lappend sources [$driver getName]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend sources {*}[support [$iterm getNet]]
                }
            }
        }
    }
    set ::support_of($net) [lsort -unique $sources]
}

# The sequential cells that a net reaches through logic.
proc reached {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                lappend found $inst
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    lsort -unique $found
}

# The first net of the logic after the given flops whose inputs are exactly those
# flops and which reaches every given consumer, so that every use of the function
# lies after it.
proc net_of_function {flops consumers} {
    set wanted [lsort -unique [lmap flop $flops { $flop getName }]]
    set depth [dict create]
    set queue {}
    foreach flop $flops {
        set net [pin_net $flop Q]
        dict set depth $net 0
        lappend queue $net
    }
    set candidates {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set level [dict get $depth $net]
        if {$level > 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [$out getNet]
                if {[dict exists $depth $next]} continue
                dict set depth $next [expr {$level + 1}]
                lappend queue $next
                if {[support $next] eq $wanted} { lappend candidates $next }
            }
        }
    }
    set best ""
    set best_level 1000
    foreach net $candidates {
        set hits [reached $net]
        if {[llength [lmap consumer $consumers { if {$consumer in $hits} { set consumer } else continue }]] != [llength $consumers]} continue
        set level [dict get $depth $net]
        if {$level == $best_level} { error "eco: two nets of the function at depth $level" }
        if {$level < $best_level} {
            set best $net
            set best_level $level
        }
    }
    if {$best eq ""} { error "eco: no net of the function found" }
    return $best
}

# CLOCK

# The clock port behind a pin, through the tree's buffers and inverters and, where
# asked, through clock gates; an empty string where other logic stands between.
proc clock_source {iterm through_gates} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$through_gates && [string match *dlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    if {$net eq "NULL"} { return "" }
    [lindex [$net getBTerms] 0] getName
}

# The leaf buffer of a clock's tree, driving flops on the free clock, nearest to a point.
proc nearest_free_leaf {clock x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {![string match *sdf* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[clock_source $clock_pin 0] ne $clock} continue
        set leaf [net_driver [$clock_pin getNet]]
        if {$leaf eq ""} continue
        if {[distance $leaf $x $y] < $best_distance} {
            set best $leaf
            set best_distance [distance $leaf $x $y]
        }
    }
    if {$best eq ""} { error "eco: no free leaf of $clock" }
    return $best
}

# The strongest cell that drives free flops of a clock straight from its tree.
proc strongest_free_leaf_master {clock} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match *sdf* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[clock_source $clock_pin 0] ne $clock} continue
        set master [[net_driver [$clock_pin getNet]] getMaster]
        if {$best eq "" || [drive_strength $master] > [drive_strength $best]} { set best $master }
    }
    if {$best eq ""} { error "eco: no free leaf of $clock" }
    return $best
}

proc drive_strength {master} {
    regexp {_([0-9]+)$} [$master getName] -> strength
    return $strength
}

# PLACEMENT

# Rows by their height, each with its cells as {x_min x_max instance filler}.
proc row_occupancy {} {
    set ::rows [dict create]
    foreach row [$::block getRows] {
        lassign [$row getOrigin] x y
        dict lappend ::rows $y [list $x [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}] [$row getOrient]]
    }
    set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set first_row [lindex [lsort -integer [dict keys $::rows]] 0]
    set ::cells_in_row [dict create]
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set filler [string match *__fill_* [[$inst getMaster] getName]]
        set low [expr {([$box yMin] - $first_row) / $::row_height}]
        set high [expr {([$box yMax] - $first_row + $::row_height - 1) / $::row_height}]
        for {set row $low} {$row < $high} {incr row} {
            dict lappend ::cells_in_row [expr {$first_row + $row * $::row_height}] \
                [list [$box xMin] [$box xMax] $inst $filler]
        }
    }
}

# Sites for cells of a width, as the centres of runs of free or filler-covered
# sites within a distance of a point.
proc free_slots {width x y reach} {
    set slots {}
    dict for {row_y row_list} $::rows {
        if {abs($row_y + $::row_height / 2.0 - $y) > $reach} continue
        set blocked {}
        foreach cell [dict_get_default $::cells_in_row $row_y] {
            lassign $cell x_min x_max other filler
            if {!$filler} { lappend blocked [list $x_min $x_max] }
        }
        foreach row $row_list {
            lassign $row row_min row_max
            set start $row_min
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_max $row_max]]] {
                lassign $span x_min x_max
                set stop [expr {min($x_min, $row_max)}]
                for {set left $start} {$left + $width <= $stop} {incr left $width} {
                    set slot_x [expr {$left + $width / 2.0}]
                    if {abs($slot_x - $x) <= $reach} { lappend slots [list $slot_x [expr {$row_y + $::row_height / 2.0}]] }
                }
                set start [expr {max($start, $x_max)}]
            }
        }
    }
    return $slots
}

# The point near a target around which a number of cells of a width fit most
# closely: each slot is scored by the distance to the target and the spread of
# the nearest slots around it.
proc cluster_centre {width count x y reach} {
    set slots [free_slots $width $x $y $reach]
    if {[llength $slots] < $count} { error "eco: $count sites of [expr {$width / double($::units)}] um not found within reach" }
    set best ""
    set best_score 1e30
    foreach slot $slots {
        lassign $slot slot_x slot_y
        set distances [lsort -real [lmap other $slots {
            lassign $other other_x other_y
            expr {abs($other_x - $slot_x) + abs($other_y - $slot_y)}
        }]]
        set spread [lindex $distances [expr {$count - 1}]]
        set score [expr {$spread + 0.5 * (abs($slot_x - $x) + abs($slot_y - $y))}]
        if {$score < $best_score} {
            set best $slot
            set best_score $score
        }
    }
    return $best
}

# Places a cell on the free or filler-covered sites nearest to a point, and
# removes the fillers under it.
proc place_near {inst target_x target_y report} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e30
    dict for {y row_list} $::rows {
        set row_cost [expr {abs($y + $::row_height / 2.0 - $target_y)}]
        if {$row_cost > 60000 || $row_cost >= $best_cost} continue
        set blocked {}
        foreach cell [dict_get_default $::cells_in_row $y] {
            lassign $cell x_min x_max other filler
            if {!$filler} { lappend blocked [list $x_min $x_max] }
        }
        set blocked [lsort -integer -index 0 $blocked]
        foreach row $row_list {
            lassign $row row_min row_max orient
            # Free stretches of the row between blocking cells
            set start $row_min
            foreach span [concat $blocked [list [list $row_max $row_max]]] {
                lassign $span x_min x_max
                set stop [expr {min($x_min, $row_max)}]
                if {$stop - $start >= $width} {
                    set x [expr {$target_x - $width / 2.0}]
                    set x [expr {max($start, min($x, $stop - $width))}]
                    set x [expr {$row_min + int(round(($x - $row_min) / double($::site_width))) * $::site_width}]
                    if {$x < $start} { incr x $::site_width }
                    if {$x + $width > $stop} { incr x -$::site_width }
                    if {$x >= $start && $x + $width <= $stop} {
                        set cost [expr {$row_cost + abs($x + $width / 2.0 - $target_x)}]
                        if {$cost < $best_cost} {
                            set best [list $x $y $orient]
                            set best_cost $cost
                        }
                    }
                }
                set start [expr {max($start, $x_max)}]
            }
        }
    }
    if {$best eq ""} { error "eco: no sites for [$inst getName]" }
    lassign $best x y orient

    # Fillers under the new cell
    set kept {}
    foreach cell [dict get $::cells_in_row $y] {
        lassign $cell x_min x_max other filler
        if {$filler && $x_min < $x + $width && $x_max > $x} {
            lassign [$other getLocation] other_x other_y
            puts $report [format "%s %s %.3f %.3f" [$other getName] [[$other getMaster] getName] \
                [expr {$other_x / double($::units)}] [expr {$other_y / double($::units)}]]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept [list $x [expr {$x + $width}] $inst 0]
    dict set ::cells_in_row $y $kept
}

proc dict_get_default {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return {}
}

# The cells of the fan-in of a net among the given cells, up to their flops.
proc cone_cells {net insts} {
    set cone {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set driver [net_driver $current]
        if {$driver eq "" || $driver ni $insts || $driver in $cone || [is_sequential $driver]} continue
        lappend cone $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return $cone
}

# Frees the sites of a placed cell in the row record.
proc release_sites {inst} {
    dict for {y cells} $::cells_in_row {
        set kept [lmap cell $cells { if {[lindex $cell 2] eq $inst} continue; set cell }]
        if {[llength $kept] != [llength $cells]} { dict set ::cells_in_row $y $kept }
    }
}

# Moves the loads of a net among the given cells onto a new buffer placed beside
# the net's driver, and returns the buffer.
proc tap_buffer {net insts name master report} {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] ni $insts} continue
        set iterm
    }]
    set buffer [odb::dbInst_create $::block $master $name]
    set tap_net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lassign [inst_centre [net_driver $net]] x y
    place_near $buffer $x $y $report
    return $buffer
}

# The unplaced cell with the most placed neighbours.
proc most_connected {insts} {
    set best [lindex $insts 0]
    set best_count -1
    foreach inst $insts {
        set count [llength [placed_neighbours $inst]]
        if {$count > $best_count} {
            set best $inst
            set best_count $count
        }
    }
    return $best
}

proc placed_neighbours {inst} {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $::spread_nets} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} { lappend others $other_inst }
        }
    }
    return $others
}

# The cells outside a set that drive the inputs of a cell, spread nets aside.
proc old_drivers {inst insts} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] in $::spread_nets} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && $driver ni $insts} { lappend drivers $driver }
    }
    return $drivers
}

# The centre of the placed cells that share a signal net with a cell.
proc connection_centre {inst} {
    set others [placed_neighbours $inst]
    if {[llength $others] == 0} { error "eco: [$inst getName] has no placed neighbour" }
    centre $others
}

# SCAN

# The chain flop of a clock nearest to a point whose scan input comes from
# another flop's output, so that the port ends stay as they are.
proc nearest_chain_flop {clock x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {![string match *sdf* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} continue
        if {[clock_source [$inst findITerm CLK] 1] ne $clock} continue
        set scan_net [[$inst findITerm SCD] getNet]
        if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0} continue
        if {[distance $inst $x $y] < $best_distance} {
            set best $inst
            set best_distance [distance $inst $x $y]
        }
    }
    if {$best eq ""} { error "eco: no chain flop on $clock" }
    return $best
}

# Flops in nearest-neighbour order from a start cell.
proc walk_order {flops start} {
    set order {}
    lassign [inst_centre $start] x y
    while {[llength $flops] > 0} {
        set best [lindex $flops 0]
        foreach flop $flops {
            if {[distance $flop $x $y] < [distance $best $x $y]} { set best $flop }
        }
        lappend order $best
        set flops [lsearch -all -inline -not -exact $flops $best]
        lassign [inst_centre $best] x y
    }
    return $order
}

# ROUTING

proc touched_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets $net
        }
    }
    lsort -unique $nets
}
