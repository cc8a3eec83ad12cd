# CLK_CORE LEAF BALANCE

# The clk_core skew target counts the constraints' derate on both sides of the whole
# insertion, about 0.3 ns of the 0.6 ns at the slow corner, which the tree builder
# leaves out. The driver of each clock leaf whose sinks all arrive too early for the
# target is made one size weaker, in rounds on the global-route estimates, until the
# earliest leaf fits. A delay buffer ahead of an early leaf added 0.3 to 0.5 ns, which
# made it the latest. A weaker driver that takes its leaf past the flow's clock
# transition goes back. Early arrivals are the late ones scaled by the derates'
# ratio, since the session holds both corners and its early arrivals are the fast
# corner's.
source [file join [file dirname [info script]] .. scripts clock_sinks.tcl]

set balance_target $::env(FLOW_LEAF_BALANCE)
set balance_ratio [expr {0.95 / 1.05}]
set balance_sizes {clkbuf {16 8 4 2 1} buf {12 8 6 4 2 1}}

proc leaf_arrivals {sinks} {
    set leaves [dict create]
    set latest 0.0
    foreach sink $sinks {
        lassign $sink inst pin kind clock region
        if {$clock ne "clk_core" && $region ne "exchange"} continue
        set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set leaf [[$inst findITerm $pin] getNet]
        if {![dict exists $leaves $leaf] || $arrival < [dict get $leaves $leaf]} {
            dict set leaves $leaf $arrival
        }
    }
    list $latest $leaves
}

proc leaf_driver {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The next weaker size of a leaf's driver, if any
proc weaker_size {driver} {
    global balance_sizes
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
        return ""
    }
    set sizes [dict get $balance_sizes $family]
    set index [lsearch $sizes $size]
    if {$index < 0 || $index + 1 >= [llength $sizes]} { return "" }
    incr index
    return sky130_fd_sc_hd__${family}_[lindex $sizes $index]
}

set resized 0
set held [dict create]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
for {set round 0} {$round < 6} {incr round} {
    lassign [leaf_arrivals $sinks] latest leaves
    set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
    puts [format "leaf balance: clk_core skew %.3f ns with the derates (latest %.3f ns), target %.3f ns" \
        [expr {$latest - $balance_ratio * $earliest}] $latest $balance_target]
    set floor [expr {($latest - $balance_target) / $balance_ratio}]
    set changed 0
    set round_sizes [dict create]
    set round_leaves [dict create]
    dict for {leaf arrival} $leaves {
        if {$arrival >= $floor} continue
        set driver [leaf_driver $leaf]
        if {$driver eq "NULL" || [dict exists $held [$driver getName]]} continue
        set size [weaker_size $driver]
        if {$size eq ""} continue
        puts [format "leaf balance: %s from %s to %s (%s, %.3f ns)" [$driver getName] \
            [[$driver getMaster] getName] $size [$leaf getName] $arrival]
        dict set round_sizes [$driver getName] [[$driver getMaster] getName]
        dict set round_leaves [$driver getName] $leaf
        replace_cell [get_cells [$driver getName]] $size
        incr changed
        incr resized
    }
    if {!$changed} break
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing

    # A weaker driver must keep its leaf within the flow's clock transition, or it
    # goes back to its size and stays there.
    set undone 0
    dict for {name previous} $round_sizes {
        set leaf [dict get $round_leaves $name]
        set worst 0.0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $::env(FLOW_CLOCK_TRANSITION)} {
            replace_cell [get_cells $name] $previous
            dict set held $name 1
            puts [format "leaf balance: %s back to %s, its leaf's slew %.3f ns" $name $previous $worst]
            incr undone
        }
    }
    if {$undone} {
        detailed_placement
        global_route -end_incremental
        global_route -start_incremental
        estimate_parasitics -global_routing
    }
}
route_clock_change leaf_balance
puts "leaf balance: $resized clock buffers resized"
