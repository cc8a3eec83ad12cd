# SPARE REACH OF A FINISHED LAYOUT

# The measure of the spare script, taken on a finished layout: every 10 um along
# every fourth row, the distance to the nearest island's centre, over all rows and
# over the points clear of blockages and macro halos. An island's centre is the
# middle of its cells as placed, so islands that legalization moved or the flow
# removed count as they stand.
foreach lef $::env(REACH_LEFS) {
    read_lef $lef
}
read_def $::env(REACH_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![regexp -line {^export FLOW_SPARE_HALO \?= (\S+)$} [read [open $::env(REACH_FLOW_CONFIG)]] -> spare_halo]} {
    puts "FAIL spare reach: no spare halo in $::env(REACH_FLOW_CONFIG)"
    exit 1
}
set halo [expr {round($spare_halo * $dbu)}]

source [file join [file dirname [info script]] spare_areas.tcl]
set closed [spare_closed_areas $block $halo]

# The soft halos that macro placement may leave around the macros are removed
# after placement, so they are read from the placed layout, where the spare script
# saw them.
set placed [open $::env(REACH_PLACED_DEF)]
set halos 0
while {[gets $placed line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
        puts "FAIL spare reach: $::env(REACH_PLACED_DEF) has $units units a micron, the layout $dbu"
        exit 1
    }
    if {[regexp {^\s*- PLACEMENT .*\+ COMPONENT \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        lappend closed [list $x1 $y1 $x2 $y2]
        incr halos
    }
}
close $placed

# ISLANDS

set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $island]} {
        lassign [dict get $boxes $island] x1 y1 x2 y2
        dict set boxes $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![dict size $boxes]} {
    puts "FAIL spare reach: no spare island in $::env(REACH_DEF)"
    exit 1
}
set centres {}
set widest 0
dict for {island box} $boxes {
    lassign $box x1 y1 x2 y2
    lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set widest [expr {max($widest, $x2 - $x1)}]
}

# REACH

set step [expr {10 * $dbu}]
set reach 0
set open_reach 0
set points 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [$box dy]) % 4 != 0} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest inf
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        incr points
        set reach [expr {max($reach, $nearest)}]
        set open 1
        foreach area $closed {
            lassign $area x1 y1 x2 y2
            if {$x < $x2 && $x + 1 > $x1 && $y < $y2 && $y + 1 > $y1} { set open 0 }
        }
        if {$open} { set open_reach [expr {max($open_reach, $nearest)}] }
    }
}

puts [format "spare reach: %d islands, widest %.1f um, %d row points sampled, %d macro halos" \
    [dict size $boxes] [expr {double($widest) / $dbu}] $points $halos]
puts [format "spare reach: every row point lies within %.1f um of an island, and every point clear of blockages and halos within %.1f um" \
    [expr {$reach / $dbu}] [expr {$open_reach / $dbu}]]
