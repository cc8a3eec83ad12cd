# LAYOUT

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "FAIL $text"
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

source [file join [file dirname [info script]] netlist_walk.tcl]

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# OUTLINE

set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.6) > 0.005} { fault "outline: aspect ratio [format %.4f $aspect], not 1.6" }

# UTILIZATION

# At the floorplan the synthesized cells and the macros fill 45% of the core. Taps
# and fill are not counted. Spare cells fill the core too, but their area stands
# apart from the cells of the function.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
puts "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
set islands [dict create]
set spare_flops 0
foreach inst $spares {
    if {![regexp {^(spare_\d\d_\d\d)_[a-z]+[0-9]?$} [$inst getName] -> island]} {
        fault "spares: [$inst getName] is not named spare_<col>_<row>_<kind>"
        continue
    }
    dict set islands $island 1
    if {[$inst findITerm CLK] ne "NULL"} { incr spare_flops }
}
puts [format "spares: %d cells in %d islands, %d of them flops, %.0f um2, %.2f%% of the core" \
    [llength $spares] [dict size $islands] $spare_flops $spare_area [expr {100.0 * $spare_area / $core_area}]]
if {$stage eq "floorplan" && abs($utilization - 45.0) > 0.5} {
    fault "utilization: [format %.1f $utilization]% at the floorplan, not 45%"
}
if {$utilization > 60.0} { fault "utilization: [format %.1f $utilization]% after placement is over 60%" }

# KEEP-OUT

# A square of a fifth of the die height, centred 40% in from the west edge at
# mid-height, clear of cells, macros, pins and signal layers.
set side [expr {$die_height / 5.0}]
set keepout [list [expr {0.4 * $die_width - $side / 2}] [expr {0.5 * $die_height - $side / 2}] \
                  [expr {0.4 * $die_width + $side / 2}] [expr {0.5 * $die_height + $side / 2}]]
lassign $keepout keep_left keep_bottom keep_right keep_top

proc inside_keepout {left bottom right top} {
    global keep_left keep_bottom keep_right keep_top
    expr {$left < $keep_right - 0.01 && $right > $keep_left + 0.01 && $bottom < $keep_top - 0.01 && $top > $keep_bottom + 0.01}
}

proc covers_keepout {box} {
    global keep_left keep_bottom keep_right keep_top
    expr {[um [$box xMin]] <= $keep_left + 0.01 && [um [$box yMin]] <= $keep_bottom + 0.01 &&
          [um [$box xMax]] >= $keep_right - 0.01 && [um [$box yMax]] >= $keep_top - 0.01}
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} { set blocked 1 }
}
if {!$blocked} { fault "keep-out: no placement blockage covers [lmap value $keepout {format %.1f $value}]" }

set obstructed {}
foreach obstruction [$block getObstructions] {
    if {[covers_keepout [$obstruction getBBox]]} {
        lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
    }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} { fault "keep-out: no obstruction on $layer" }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[inside_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        fault "keep-out: [$inst getName] lies inside it"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[inside_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        fault "keep-out: row [$row getName] runs through it"
    }
}

# SENSOR CORRIDOR

# A met3 obstruction runs from the keep-out's east edge to the die's east edge
# within the keep-out's height, clear of rows and cells.
proc overlaps {box left bottom right top} {
    expr {[um [$box xMin]] < $right - 0.01 && [um [$box xMax]] > $left + 0.01 &&
          [um [$box yMin]] < $top - 0.01 && [um [$box yMax]] > $bottom + 0.01}
}

set corridor {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met3"} continue
    if {abs([um [$box xMin]] - $keep_right) > 0.01 || abs([um [$box xMax]] - $die_width) > 0.01} continue
    if {[um [$box yMin]] < $keep_bottom - 0.01 || [um [$box yMax]] > $keep_top + 0.01} continue
    set corridor [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![llength $corridor]} {
    fault "corridor: no met3 obstruction from the keep-out to the east edge"
} else {
    set pitch [um [[[ord::get_db_tech] findLayer met3] getPitchY]]
    lassign $corridor corridor_left corridor_bottom corridor_right corridor_top
    set tracks [expr {int(($corridor_top - $corridor_bottom) / $pitch + 0.01)}]
    puts [format "corridor: met3 from (%.2f, %.2f) to (%.2f, %.2f), %d tracks" {*}$corridor $tracks]
    if {$tracks < 24} { fault "corridor: $tracks met3 tracks, under 24" }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$corridor]} { fault "corridor: [$inst getName] lies in it" }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$corridor]} { fault "corridor: row [$row getName] runs through it" }
    }
}

# WIRES

# No wire of the block, supply straps included, on met1 to met4 in the keep-out,
# and none on met3 in the corridor. The met5 straps may cross both.
set closed [list [list {met1 met2 met3 met4} $keepout]]
if {[llength $corridor]} { lappend closed [list met3 $corridor] }
proc closed_by {layers box} {
    global closed
    foreach area $closed {
        lassign $area names region
        if {[llength [lmap layer $layers { if {$layer in $names} { set layer } else continue }]] && [overlaps $box {*}$region]} {
            return 1
        }
    }
    return 0
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                incr wire_count
                if {[closed_by $layers [$shape getBox]]} {
                    fault "wires: [$net getName] has a shape on [join $layers /] at [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {um $value}] in the keep-out or corridor"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            incr wire_count
            if {[closed_by $layers $sbox]} {
                fault "wires: [$net getName] has a strap or via on [join $layers /] at [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {um $value}] in the keep-out or corridor"
            }
        }
    }
}
puts "wires: $wire_count shapes checked against the keep-out and the corridor"

# PINS

# {ports edge low high}: every port of the group lies on its edge, between the
# two fractions of that edge's length.
set pin_sides {
    {clk_pix_a rst_pix_a_n cam_a_*} left 0.5 1.0
    {clk_pix_b rst_pix_b_n cam_b_*} left 0.0 0.5
    {clk_core clk_cfg} bottom 0.48 0.52
    {m_axis_*} right 0.35 0.65
    {s_axil_*} top 0.0 1.0
    {rst_core_n rst_cfg_n scan_en test_mode scan_in* scan_out*} bottom 0.0 1.0
}
set pin_place {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "pins: $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {met2 met3}} { fault "pins: $name is on $layer" }
    if {$x < 1.0} { set edge left; set along [expr {$y / $die_height}] } \
    elseif {$x > $die_width - 1.0} { set edge right; set along [expr {$y / $die_height}] } \
    elseif {$y < 1.0} { set edge bottom; set along [expr {$x / $die_width}] } \
    elseif {$y > $die_height - 1.0} { set edge top; set along [expr {$x / $die_width}] } \
    else { fault "pins: $name is not on the die edge"; continue }
    dict set pin_place $name [list $edge $along $x]
    if {[inside_keepout $x $y $x $y]} { fault "pins: $name lies in the keep-out" }
    if {[llength $corridor] && $edge eq "right" && $y > $corridor_bottom - 1.0 && $y < $corridor_top + 1.0} {
        fault "pins: $name lies in the corridor"
    }
    set grouped 0
    foreach {patterns side low high} $pin_sides {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            set grouped 1
            if {$edge ne $side || $along < $low || $along > $high} {
                fault "pins: $name is on the $edge edge at [format %.2f $along], not $side [format %.2f-%.2f $low $high]"
            }
        }
    }
    if {!$grouped} { fault "pins: $name belongs to no interface" }
}

# MACROS

# {wrapper orientation edges}: the orientation puts each read port towards the
# logic it feeds, and the macro lies against the die edges named.
set macro_plan {
    u_ring_a0 MX {top left}
    u_ring_a1 MX {top}
    u_ring_b0 R0 {bottom left}
    u_ring_b1 R0 {bottom}
    u_xpose R0 {left}
    u_delay_a MX {top right}
    u_delay_b R0 {bottom right}
    u_hist R0 {bottom}
}
set channel 25.0
set reach 100.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fault "macros: [llength $macros] in the design, not 8" }

foreach {wrapper orientation edges} $macro_plan {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "${wrapper}\[./\]*"]
    if {[llength $found] != 1} { fault "macros: $wrapper holds [llength $found] macros"; continue }
    set inst [$block findInst [lindex $found 0]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macros: $wrapper is not fixed" }
    if {[$inst getOrient] ne $orientation} { fault "macros: $wrapper is [$inst getOrient], not $orientation" }
    set box [$inst getBBox]
    set gaps [dict create \
        left [um [$box xMin]] \
        bottom [um [$box yMin]] \
        right [expr {$die_width - [um [$box xMax]]}] \
        top [expr {$die_height - [um [$box yMax]]}]]
    dict for {edge gap} $gaps {
        if {$gap < $channel - 0.01} { fault "macros: $wrapper is [format %.2f $gap] um from the $edge edge, under $channel" }
        if {$edge in $edges && $gap > $channel + $reach} { fault "macros: $wrapper is [format %.2f $gap] um from the $edge edge" }
    }
}

# No two macros closer than a channel, none off the manufacturing grid.
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5} { fault "macros: [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set near [$other getBBox]
        set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($dx, $dy) < $channel * $dbu - 10} {
            fault "macros: [$inst getName] and [$other getName] are [format %.2f [um [expr {max($dx, $dy)}]]] um apart"
        }
    }
}

# The ring rows and their east channel end west of the clock pins.
if {[dict exists $pin_place clk_core]} {
    set clock_x [lindex [dict get $pin_place clk_core] 2]
    foreach inst $macros {
        if {![string match u_ring_* [$inst getName]]} continue
        set east [expr {[um [[$inst getBBox] xMax]] + $channel}]
        if {$east > $clock_x} { fault "macros: [$inst getName] with its channel ends at [format %.1f $east] um, east of clk_core at [format %.1f $clock_x]" }
    }
}

# SPARE CELLS

# Spares keep clear of every placement blockage, soft ones included, and of the
# macros by the flow's spare halo. Cells of the function may stand there. The
# placed layout also carries the macros' placement halos as blockages, which the
# routed one has lost, so the spare halo alone stands for them on both.
if {[llength $spares]} {
    if {[info exists ::env(FLOW_SPARE_HALO)]} {
        set spare_halo $::env(FLOW_SPARE_HALO)
    } elseif {![regexp -line {^export FLOW_SPARE_HALO \?= (\S+)$} [read [open $::env(CHECK_FLOW_CONFIG)]] -> spare_halo]} {
        set spare_halo ""
        fault "spares: no spare halo in $::env(CHECK_FLOW_CONFIG)"
    }
    foreach inst $spares {
        if {![$inst isPlaced]} {
            fault "spares: [$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        foreach blockage [$block getBlockages] {
            if {[$blockage getInstance] ne "NULL"} continue
            set closed [$blockage getBBox]
            if {[overlaps $box [um [$closed xMin]] [um [$closed yMin]] [um [$closed xMax]] [um [$closed yMax]]]} {
                fault "spares: [$inst getName] lies in the placement blockage at [lmap value [list [$closed xMin] [$closed yMin] [$closed xMax] [$closed yMax]] {um $value}]"
            }
        }
        if {$spare_halo eq ""} continue
        foreach macro $macros {
            set closed [$macro getBBox]
            if {[overlaps $box [expr {[um [$closed xMin]] - $spare_halo}] [expr {[um [$closed yMin]] - $spare_halo}] \
                    [expr {[um [$closed xMax]] + $spare_halo}] [expr {[um [$closed yMax]] + $spare_halo}]]} {
                fault "spares: [$inst getName] lies within $spare_halo um of [$macro getName]"
            }
        }
    }
}

# ROUTING LAYERS

# Signals use met1 to met4, and the flow is set to route no higher. Pins were
# checked above.
set config [read [open $::env(CHECK_FLOW_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER = met4$} $config]} { fault "layers: the flow does not stop signal routing at met4" }

# SCAN CHAINS

# Every flop is a scan flop from the floorplan on. After placement every scan flop
# sits on one of eight chains from scan_in to scan_out, through buffers alone. Chains 0 to 4 hold the clk_core flops in runs within 1% of each
# other's length, 5 the clk_cfg flops and 6 and 7 the pixel flops. No chain ends
# on a synchronizer's first stage.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)|__clkdlybuf} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan data pin or scan output port that a net reaches through buffers.
# On the routed layout hold repair puts buffers and delay cells on the scan paths,
# and timing repair inverter pairs.
proc next_link {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {__(clk)?(buf|bufbuf|bufinv|inv|invlp)_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} continue
    if {[string match sky130_fd_sc_hd__s*df* $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        fault "scan: [$inst getName] is a plain $master"
    }
}
puts "scan flops: [llength $scan_flops]"
if {![llength $scan_flops]} { fault "scan: no scan flops" }
if {$stage eq "placed"} {
    set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_cfg clk_pix_a clk_pix_b}
    set on_chain [dict create]
    set lengths {}
    for {set index 0} {$index < 8} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set links [next_link [$port getNet]]
        set length 0
        set last ""
        while {1} {
            if {[llength $links] != 1} { fault "scan: chain $index forks or stops, with [llength $links] links after $length flops"; break }
            lassign [lindex $links 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} { fault "scan: chain $index ends at $item" }
                break
            }
            set name [$item getName]
            if {[dict exists $on_chain $name]} { fault "scan: $name is on chains [dict get $on_chain $name] and $index"; break }
            dict set on_chain $name $index
            set clock [clock_port [$item findITerm CLK]]
            if {$clock ne [lindex $chain_clocks $index]} { fault "scan: $name on chain $index is clocked from '$clock'" }
            if {[[$item findITerm SCE] getNet] eq "NULL"} { fault "scan: $name has no scan enable" }
            incr length
            set last $name
            set links [next_link [[$item findITerm Q] getNet]]
        }
        if {[string match *.stage1* $last]} { fault "scan: chain $index ends on $last" }
        lappend lengths $length
        puts "scan chain $index: $length flops"
    }
    set core [lrange $lengths 0 4]
    if {[tcl::mathfunc::max {*}$core] > 1.01 * [tcl::mathfunc::min {*}$core] + 1} { fault "scan: core chains of $core flops" }
    foreach name $scan_flops {
        if {![dict exists $on_chain $name]} { fault "scan: $name is on no chain" }
    }
}

if {$faults} {
    puts "floorplan check ($stage): $faults faults"
    exit 1
}
puts "floorplan check ($stage): passed"
