# SYNTHESIS GATE PAIRS

# The tree builder gives a synthesis clock gate of a few flops either a gate of the
# largest size driving the flops, or a small gate driving an inverter that drives
# a second inverter at the flops. The pair and the small gate add some 0.25 ns at
# the slow corner, which made these flops the latest of clk_core on the two-lane
# grade. Each such gate of at most eight flops (the most that the builder gives a
# gate of the largest size) takes that size, and it drives its flops itself where
# their slew on the placement estimates stays within FLOW_GATE_PAIRS (ns at the slow
# corner), so that the register clock pins keep their slew limit: gates that drove
# their flops with up to 0.297 ns at the slow corner gave 170 ps at tt_025C_1v80
# against the 150 ps limit. Elsewhere the gate keeps its pair. A clock buffer in the
# pair's place came out as slow as the pair.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set slew_limit $::env(FLOW_GATE_PAIRS)
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc is_inverter {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]
}
set pairs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} $master]} continue
    if {[regexp {u_gate_[a-z_]+[./]u_cell$} [$inst getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set first [only_load $gate_net]
    if {[llength $first] != 1} continue
    set root [[lindex $first 0] getInst]
    if {![is_inverter $root]} continue
    set root_net [[$root findITerm Y] getNet]
    set second [only_load $root_net]
    if {[llength $second] != 1} continue
    set leaf [[lindex $second 0] getInst]
    if {![is_inverter $leaf]} continue
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks [only_load $leaf_net]
    if {[llength $sinks] > 8} continue
    set flops 1
    foreach sink $sinks {
        if {[[$sink getMTerm] getSigType] ne "CLOCK" && [[$sink getMTerm] getName] ne "CLK"} { set flops 0 }
    }
    if {!$flops} continue
    lappend pairs [list $inst $gate_net $first $root $root_net $leaf $leaf_net $sinks]
}
foreach pair $pairs {
    lassign $pair inst gate_net first root root_net leaf leaf_net sinks
    $inst swapMaster $gate_master
    [lindex $first 0] disconnect
    foreach sink $sinks {
        $sink disconnect
        $sink connect $gate_net
    }
}
estimate_parasitics -placement

set bypassed 0
set kept 0
foreach pair $pairs {
    lassign $pair inst gate_net first root root_net leaf leaf_net sinks
    set worst 0.0
    foreach sink $sinks {
        set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $slew_limit} {
        foreach sink $sinks {
            $sink disconnect
            $sink connect $leaf_net
        }
        [lindex $first 0] connect $gate_net
        puts [format "gate pairs: %s keeps its pair, its flops' slew %.3f ns" [$inst getName] $worst]
        incr kept
        continue
    }
    odb::dbInst_destroy $leaf
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    odb::dbNet_destroy $leaf_net
    incr bypassed
}
puts "gate pairs: $bypassed synthesis gates drive their flops, $kept keep their inverter pair at the largest gate size"
estimate_parasitics -placement
