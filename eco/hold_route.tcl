set patched_def $::env(HOLD_ROUTE_DEF)
set net_file $::env(HOLD_ROUTE_NETS)
set output_def $::env(HOLD_ROUTE_OUTPUT)
set reports $::env(HOLD_ROUTE_REPORTS)
lassign [split $::env(HOLD_ROUTE_LAYERS) -] bottom_layer top_layer
file mkdir $reports
set start [clock milliseconds]

proc step_time {label} {
    set now [clock milliseconds]
    puts [format "hold route: %s %.1f s" $label [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}
set ::step_start $start

# LAYOUT

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer [list $bottom_layer $top_layer] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        error "hold route: $layer is not a routing layer"
    }
}
step_time "read"

# ROUTED NETS

set routed_nets {}
set channel [open $net_file]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hold route: net $name of $net_file is not in $patched_def"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "hold route: net $name is a supply or special net"
    }
    if {$net in $routed_nets} continue
    lappend routed_nets $net
}
close $channel
if {$routed_nets eq ""} {
    error "hold route: $net_file names no net"
}

# The netlist edit should have removed the old wires. Any that are left go, so
# that the router does not build on them.
foreach net $routed_nets {
    if {[$net getWire] ne "NULL"} {
        puts "hold route: [$net getName] still had wires, removed"
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold route: [llength $routed_nets] nets to route on $bottom_layer to $top_layer"

# HELD NETS

# Every other net becomes special and gets its wire shapes back as special wires,
# which the routers keep as they are. The net's own wire is only detached, and
# goes back on the net once the routed nets are done, so that the written DEF
# gives the held nets exactly as they were read.
proc shape_list {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes [list via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_wires [dict create]
set held_shapes [dict create]
set special_shapes [dict create]
set shape_count 0
foreach net [$block getNets] {
    if {$net in $routed_nets} continue
    if {[$net isSpecial]} {
        dict set special_shapes $net [shape_list $net]
        continue
    }
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict set held_shapes $net {}
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shape_count
    }
    $wire detach
    dict set held_wires $net $wire
    dict set held_shapes $net [shape_list $net]
}
set instance_count [llength [$block getInsts]]
puts "hold route: [dict size $held_shapes] nets held with $shape_count shapes as special wires"
step_time "held nets made special"

# GLOBAL ROUTE

# Special nets get no guides, so the global route and the guides that it writes
# cover the listed nets alone. The detailed router then sees the held wires as
# fixed shapes.
set_routing_layers -signal $bottom_layer-$top_layer
if {$bottom_layer ne $top_layer} {
    set_routing_layers -clock $bottom_layer-$top_layer
}
global_route -guide_file $reports/hold_route.guide -verbose
step_time "global route"

# DETAILED ROUTE

# Antennas may be cured by bridges alone, since the layout must keep its cells. The
# router's own options that say so come from the tools' make include.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/hold_route_drc.rpt {*}$::env(HOLD_ROUTE_OPTIONS) -verbose 1
step_time "detailed route"

# CHECKS

set faults {}
if {[llength [$block getInsts]] != $instance_count} {
    lappend faults "the cell count changed from $instance_count to [llength [$block getInsts]]"
}

foreach net $routed_nets {
    set name [$net getName]
    if {[$net getWire] eq "NULL" && [llength [concat [$net getITerms] [$net getBTerms]]] > 1} {
        lappend faults "$name is not routed"
    }
}
# Held nets are still special here, so the wiring check sees the listed nets alone.
# The router's own wiring and rule checks are in the tools' hook.
source $::env(HOLD_ROUTE_CHECKS)
set wiring_faults [hold_route_wiring_faults]
if {$wiring_faults != 0} {
    lappend faults "$wiring_faults wiring faults (opens, dead ends, rings) on the routed nets"
}

set violations [hold_route_rule_violations $reports/hold_route_check.rpt]
if {$violations != 0} {
    lappend faults "$violations router violations, see $reports/hold_route_check.rpt"
}

set antenna_nets {}
foreach net $routed_nets {
    set name [$net getName]
    if {[check_antennas -net $name -report_file $reports/antenna_[string map {/ _ \\ {}} $name].log] != 0} {
        lappend antenna_nets $name
    }
}
if {$antenna_nets ne ""} {
    lappend faults "antenna violations on [join $antenna_nets {, }]"
}

set moved {}
dict for {net shapes} $held_shapes {
    if {![$net isSpecial] || [$net getWire] ne "NULL" || [shape_list $net] ne $shapes} {
        lappend moved [$net getName]
    }
}
dict for {net shapes} $special_shapes {
    if {[shape_list $net] ne $shapes} {
        lappend moved [$net getName]
    }
}
if {$moved ne ""} {
    lappend faults "[llength $moved] held nets changed: [join [lrange $moved 0 19] {, }]"
}
step_time "checks"

# OUTPUT

# The held nets get their own wires back, as regular nets.
dict for {net wire} $held_wires {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $wire attach $net
}
dict for {net shapes} $held_shapes {
    $net clearSpecial
}

foreach net $routed_nets {
    set layers {}
    if {[$net getWire] ne "NULL"} {
        $shape_iterator begin [$net getWire]
        while {[$shape_iterator next $shape]} {
            if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
        }
    }
    puts "hold route: [$net getName] on [lsort -unique $layers]"
}

if {$faults ne ""} {
    write_def $output_def.failed
    foreach fault $faults {
        puts "hold route: $fault"
    }
    error "hold route: [llength $faults] checks failed, layout written to $output_def.failed"
}
write_def $output_def
step_time "written"
puts [format "hold route: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
