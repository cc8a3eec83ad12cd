source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] cells" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc pin_point {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# READ DATA OF ID BITS 0 AND 1

# ID is word 0 of the map, so its read loads the read data while the registered
# index is zero and a read is held. The old value has bit 0 set and bit 1 clear.
# In that read bit 0's old next state is the read's qualifier (mapped and out of
# reset) and bit 1's is zero, so bit 0 takes its old next state and not the read,
# and bit 1 its old next state or bit 0's in the read. Outside that read both bits
# keep their old next state, their hold included, so each register's next state is
# the new RTL's.
set rdata0 [find_one {^u_regs\.s_axil_rdata\\?\[0\\?\]}]
set rdata1 [find_one {^u_regs\.s_axil_rdata\\?\[1\\?\]}]
set bit0_next [pin_net $rdata0 D]
set bit1_next [pin_net $rdata1 D]
set index_nets {}
foreach bit {0 1 2 3} {
    lappend index_nets [pin_net [find_one [format {^u_regs\.ar_index\\?\[%d\\?\]} $bit]] Q]
}
set held_net [pin_net [find_one {^u_regs\.ar_held\$}] Q]
puts "eco: bit 0 next state [$bit0_next getName], bit 1 next state [$bit1_next getName]"
puts "eco: index [lmap net $index_nets { $net getName }]"

# ISLANDS

# Bit 0's register, the index and the hold lie together, and bit 1's register with
# its old next state lies about 590 um south. One island takes the decode and bit
# 0's gates, nearest to the pins that they read and drive, and sends bit 1 the
# read's term from a spare gate. A second island takes bit 1's gates where its
# longest wire is shortest. Wires of 460 to 650 um on the old next states broke
# their drivers' capacitance limits when one island or a multiplexer took them.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_point [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    error "eco: [$net getName] has no driver"
}

proc island_centres {} {
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_[0-9]+_[0-9]+)_tie$} [$inst getName] -> prefix]} continue
        set box [$inst getBBox]
        dict set centres $prefix [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set centres [island_centres]
set decode_points [list [pin_point $rdata0 D] [driver_point $held_net] [driver_point $bit0_next]]
foreach net $index_nets { lappend decode_points [driver_point $net] }
set best inf
dict for {prefix centre} $centres {
    set cost 0
    foreach point $decode_points { incr cost [distance $point $centre] }
    if {$cost < $best} {
        set best $cost
        set island $prefix
    }
}
puts [format "eco: decode island %s, %.0f um to its pins" $island [expr {$best / $dbu}]]

set bit1_points [list [pin_point $rdata1 D] [driver_point $bit1_next] [dict get $centres $island]]
set best inf
dict for {prefix centre} $centres {
    if {$prefix eq $island} continue
    set longest [tcl::mathfunc::max {*}[lmap point $bit1_points { distance $point $centre }]]
    if {$longest < $best} {
        set best $longest
        set bit1_island $prefix
    }
}
puts [format "eco: bit 1 island %s, at most %.0f um to its pins" $bit1_island [expr {$best / $dbu}]]

# NEW TERMS

set tie_net [$block findNet ${island}_lo]
set bit1_tie_net [$block findNet ${bit1_island}_lo]
set used {}
foreach {prefix kind} [list $island nor0 $island nor1 $island nand0 $island inv0 $island or $island and \
        $island inv1 $island nand1 $bit1_island inv0 $bit1_island nand0] {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst eq "NULL"} { error "eco: no spare ${prefix}_$kind" }
    $inst setDoNotTouch 0
    lappend used $inst
}
lassign $used index_low index_high not_index not_held not_id bit0_gate id_gate read_term_gate not_bit1_gate bit1_gate

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set index_low_net [odb::dbNet_create $block eco_id_index_low]
set index_high_net [odb::dbNet_create $block eco_id_index_high]
set not_index_net [odb::dbNet_create $block eco_id_not_index]
set not_held_net [odb::dbNet_create $block eco_id_not_held]
set not_id_net [odb::dbNet_create $block eco_id_not_id]
set id_net [odb::dbNet_create $block eco_id_read]
set read_term_net [odb::dbNet_create $block eco_id_not_read_bit0]
set not_bit1_net [odb::dbNet_create $block eco_id_not_bit1]
set bit0_net [odb::dbNet_create $block eco_id_rdata0]
set bit1_net [odb::dbNet_create $block eco_id_rdata1]

rewire $index_low A [lindex $index_nets 0]
rewire $index_low B [lindex $index_nets 1]
rewire $index_low Y $index_low_net
rewire $index_high A [lindex $index_nets 2]
rewire $index_high B [lindex $index_nets 3]
rewire $index_high Y $index_high_net
rewire $not_index A $index_low_net
rewire $not_index B $index_high_net
rewire $not_index Y $not_index_net
rewire $not_held A $held_net
rewire $not_held Y $not_held_net
rewire $not_id A $not_index_net
rewire $not_id B $not_held_net
rewire $not_id X $not_id_net
rewire $bit0_gate A $bit0_next
rewire $bit0_gate B $not_id_net
rewire $bit0_gate X $bit0_net
rewire $id_gate A $not_id_net
rewire $id_gate Y $id_net
rewire $read_term_gate A $bit0_next
rewire $read_term_gate B $id_net
rewire $read_term_gate Y $read_term_net
rewire $not_bit1_gate A $bit1_next
rewire $not_bit1_gate Y $not_bit1_net
rewire $bit1_gate A $not_bit1_net
rewire $bit1_gate B $read_term_net
rewire $bit1_gate Y $bit1_net
rewire $rdata0 D $bit0_net
rewire $rdata1 D $bit1_net

# ANTENNA DIODES

# Nets whose new wires break the antenna rule get the bit 1 island's diodes, named
# by their part in the change. The long wires end at that island.
set roles [dict create bit0_next $bit0_next bit1_next $bit1_next held $held_net read_term $read_term_net]
foreach bit {0 1 2 3} { dict set roles index$bit [lindex $index_nets $bit] }
set diode_kinds {diode0 diode1}
foreach role [expr {[info exists ::env(ECO_DIODES)] ? $::env(ECO_DIODES) : ""}] {
    if {![dict exists $roles $role]} { error "eco: no net has the part $role" }
    if {![llength $diode_kinds]} { error "eco: the island has no diode left for $role" }
    set diode [$block findInst ${bit1_island}_[lindex $diode_kinds 0]]
    set diode_kinds [lrange $diode_kinds 1 end]
    $diode setDoNotTouch 0
    lappend used $diode
    rewire $diode DIODE [dict get $roles $role]
}

# CHANGED NETS

# Every net whose pins changed loses its wires, and is routed again on its own.
set changed [concat $index_nets [list $held_net $bit0_next $bit1_next $tie_net $bit1_tie_net $index_low_net \
    $index_high_net $not_index_net $not_held_net $not_id_net $id_net $read_term_net $not_bit1_net $bit0_net $bit1_net]]
set list_file [open $::env(ECO_NET_LIST) w]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $list_file [$net getName]
}
close $list_file
set used_file [open $::env(ECO_USED_LIST) w]
puts $used_file [join [lmap inst $used { $inst getName }] \n]
close $used_file
puts "eco: [llength $used] spares used ([lmap inst $used { $inst getName }]), [llength $changed] nets to route"

write_def $::env(ECO_PATCHED_DEF)
