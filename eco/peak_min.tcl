source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FASTROUTE_TCL)
source $::env(ECO_CELLS)
source $::env(ECO_DIR)/eco_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_peak_min.
set units [$block getDbUnitsPerMicron]
set stage_reports $::env(ECO_REPORTS)
file mkdir $stage_reports

# The router keeps its guides from here on, so that only the nets touched below
# are routed again at the end.
global_route -start_incremental

# RELEASE 1.1'S NETS

index_registers

set inputs [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set inputs "awaddr\[$bit\]" [input_port_net "s_axil_awaddr\[$bit\]"]
    dict set inputs "araddr\[$bit\]" [input_port_net "s_axil_araddr\[$bit\]"]
}
dict set inputs awvalid [input_port_net s_axil_awvalid]
dict set inputs arvalid [input_port_net s_axil_arvalid]
dict set inputs awready [output_port_net s_axil_awready]
dict set inputs arready [output_port_net s_axil_arready]

foreach name {aw_held w_held aw_mapped ar_held ar_mapped} {
    dict set inputs $name [pin_net [register u_regs.$name] Q]
}
foreach bit {0 1 2 3} {
    dict set inputs "aw_index\[$bit\]" [pin_net [register "u_regs.aw_index\[$bit\]"] Q]
    dict set inputs "ar_index\[$bit\]" [pin_net [register "u_regs.ar_index\[$bit\]"] Q]
}
foreach bit {0 1} {
    dict set inputs "w_strobe\[$bit\]" [pin_net [register "u_regs.w_strobe\[$bit\]"] Q]
}
for {set bit 0} {$bit < 15} {incr bit} {
    dict set inputs "w_data\[$bit\]" [pin_net [register "u_regs.w_data\[$bit\]"] Q]
}

# The peak's value is bits 25:10 of the best key.
set best_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_peak.best\[[expr {$bit + 10}]\]"]
    lappend best_flops $flop
    dict set inputs "best_value\[$bit\]" [pin_net $flop Q]
}

# The register bank's centre, where the new flops go.
set bank_flops {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend bank_flops [register "u_regs.w_data\[$bit\]"]
}
lassign [centre $bank_flops] bank_x bank_y
puts [format "eco: register bank centre (%.1f, %.1f) um" [expr {$bank_x / $units}] [expr {$bank_y / $units}]]

# The clk_cfg reset, from its synchronizer's test bypass to the buffer nearest the bank.
set reset_root [mux_output [pin_net [register u_cfg_reset.stage2] Q]]
dict set inputs reset_cfg_n [nearest_branch $reset_root $bank_x $bank_y]
puts "eco: clk_cfg reset taken from [[dict get $inputs reset_cfg_n] getName], driven by [[net_driver [dict get $inputs reset_cfg_n]] getName]"

# The reset reaches the whole bank, so it draws no new cell towards its driver.
set ::spread_nets [list [dict get $inputs reset_cfg_n]]

# Loads that move to the new terms.
set cut_loads [dict create]
foreach {input output flop} {aw_mapped_next_old aw_mapped_next u_regs.aw_mapped ar_mapped_next_old ar_mapped_next u_regs.ar_mapped} {
    set pin [[register $flop] findITerm D]
    dict set inputs $input [$pin getNet]
    dict set cut_loads $output [list $pin]
}
for {set bit 0} {$bit < 15} {incr bit} {
    set pin [[register "u_regs.s_axil_rdata\[$bit\]"] findITerm D]
    dict set inputs "read_next_old\[$bit\]" [$pin getNet]
    dict set cut_loads "read_next\[$bit\]" [list $pin]
}

# The no-estimate net is found by its function: its inputs are exactly the 16
# peak bits, and it reaches the estimate's flag, SHIFT[25] and the blender's hold.
set consumers [list [register "u_estimate_out.shift_word\[25\]"] [register "u_estimate_out.m_axis_est_tdata\[8\]"] \
    [register u_blend.hold_toggle]]
set no_estimate [net_of_function $best_flops $consumers]
puts "eco: no-estimate net [$no_estimate getName], driven by [[net_driver $no_estimate] getName]"
dict set inputs no_estimate_old $no_estimate
dict set cut_loads no_estimate [lmap pin [$no_estimate getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]

# CLOCK LEAF

# The new flops get a leaf buffer of their own on the branch of the free clk_cfg
# leaf nearest to the bank, so that they arrive with the other exchange flops. It
# sits beside that leaf, so that the branch's weak driver sees little more load,
# and it is the strongest of the free leaves' cells, since it drives the wire to
# the flops beside the bank.
set free_leaf [nearest_free_leaf clk_cfg $bank_x $bank_y]
set leaf_master [strongest_free_leaf_master clk_cfg]
set clock_buffer [odb::dbInst_create $block $leaf_master ${prefix}clock_leaf]
[$clock_buffer findITerm A] connect [pin_net $free_leaf A]
set leaf_net [odb::dbNet_create $block ${prefix}clk_cfg_leaf]
$leaf_net setSigType CLOCK
[$clock_buffer findITerm X] connect $leaf_net
dict set inputs clk_cfg $leaf_net
puts "eco: clock leaf [$leaf_master getName] beside [$free_leaf getName] on [[pin_net $free_leaf A] getName]"

# CELLS

set scan_enable [pin_net [register u_regs.aw_held] SCE]
set new_insts [list $clock_buffer]
set new_flops {}
set new_nets [dict create]
foreach cell $eco_cells {
    lassign $cell master_name name connections

    # The flops are made as their scan twins, as release 1.1's were.
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9])$} $master_name -> enable flop]} {
        set master_name sky130_fd_sc_hd__s${enable}${flop}
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $prefix[escaped $name]]
    lappend new_insts $inst

    foreach {pin name} $connections {
        if {[dict exists $inputs $name]} {
            set net [dict get $inputs $name]
        } elseif {[dict exists $new_nets $name]} {
            set net [dict get $new_nets $name]
        } else {
            set net [odb::dbNet_create $block $prefix[escaped $name]]
            dict set new_nets $name $net
        }
        [$inst findITerm $pin] connect $net
    }
    if {[string match *sdf* $master_name]} {
        [$inst findITerm SCE] connect $scan_enable
        lappend new_flops $inst
    }
}
foreach name $eco_inputs {
    if {![dict exists $inputs $name]} { error "eco: input $name has no net" }
}

# OR-IN

# Each cut load moves from release 1.1's net to the new term's net.
dict for {output pins} $cut_loads {
    set net [dict get $new_nets $output]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

add_global_connection -net VDD -inst_pattern {eco_peak_min\..*} -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net VSS -inst_pattern {eco_peak_min\..*} -pin_pattern {^VGND$|^VNB$} -ground
global_connect

puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them flops"
write_db $::env(RESULTS_DIR)/6_1_1_eco_logic.odb

# PLACEMENT

# The new flops go beside the register bank, in the densest free sites near its
# centre, and their leaf buffer beside the free leaf whose branch it joins. The
# comparator goes beside the peak search, so that the long wires are the 15 bits
# of min_peak. Every other cell takes the sites nearest to the centre of the
# pins that it joins, counting the cells placed before it. Only fillers give way.
set removed [open $stage_reports/removed_fillers.txt w]
row_occupancy
lassign [inst_centre $free_leaf] leaf_x leaf_y
place_near $clock_buffer $leaf_x $leaf_y $removed
set flop_width [[[lindex $new_flops 0] getMaster] getWidth]
lassign [cluster_centre $flop_width [llength $new_flops] $bank_x $bank_y [expr {150 * $units}]] flops_x flops_y
puts [format "eco: flops centred at (%.1f, %.1f) um" [expr {$flops_x / $units}] [expr {$flops_y / $units}]]
foreach flop $new_flops {
    place_near $flop $flops_x $flops_y $removed
}

# Each cell that ORs a term into a cut load sits between that load and release
# 1.1's driver of it, so that the old net stays short.
dict for {output pins} $cut_loads {
    set driver [net_driver [dict get $new_nets $output]]
    set anchors [lmap pin $pins { $pin getInst }]
    regsub {^([^\[]+)} $output {\1_old} old_name
    set old_driver [net_driver [dict get $inputs $old_name]]
    if {$old_driver ne ""} { lappend anchors $old_driver }
    lassign [centre $anchors] target_x target_y
    place_near $driver $target_x $target_y $removed
}

lassign [centre $best_flops] peak_x peak_y
set peak_cells [lmap inst [cone_cells [dict get $new_nets no_estimate] $new_insts] { if {[$inst isPlaced]} continue; set inst }]
puts "eco: [llength $peak_cells] cells beside the peak search"
while {[llength $peak_cells] > 0} {
    set next [most_connected $peak_cells]
    place_near $next $peak_x $peak_y $removed
    set peak_cells [lsearch -all -inline -not -exact $peak_cells $next]
}

# A cell that reads release 1.1's nets sits at the centre of their drivers, so
# that those nets, which the repair below leaves as they are, gain only short
# wires and the distance falls on new nets.
set unplaced [lmap inst $new_insts { if {[$inst isPlaced]} continue; set inst }]
while {[llength $unplaced] > 0} {
    set next [most_connected $unplaced]
    set drivers [old_drivers $next $new_insts]
    if {[llength $drivers] > 0} {
        lassign [centre $drivers] target_x target_y
    } else {
        lassign [connection_centre $next] target_x target_y
    }
    place_near $next $target_x $target_y $removed
    set unplaced [lsearch -all -inline -not -exact $unplaced $next]
}

# TAPS

# Release 1.1's nets are held in the repair below, so a net whose new loads lie
# far from its driver gives them a buffer of their own beside the driver, and the
# distance falls on a new net.
set tap_master [$db findMaster sky130_fd_sc_hd__buf_2]
set taps 0
dict for {name net} $inputs {
    if {[string match *_old* $name] || $net eq $leaf_net} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $new_insts} {
            lassign [inst_centre [$iterm getInst]] x y
            set far [expr {max($far, [distance $driver $x $y])}]
        }
    }
    if {$far < 100 * $units} continue
    lappend new_insts [tap_buffer $net $new_insts ${prefix}tap_$taps $tap_master $removed]
    incr taps
}
puts "eco: $taps taps on release 1.1's nets"

# REPAIR OF THE NEW NETS

# Slew, load, wire length, setup and hold are repaired on the nets that new cells drive, with every
# net and cell of release 1.1 held. Every cell is fixed for the repair, since it
# otherwise makes room for its buffers by moving cells, held or not. The margins allow for the placement
# estimates. The repair's buffers join the new cells under their prefix, and they
# and every new cell that the repair resized or moved are placed again as above.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set is_new [dict create]
foreach inst $new_insts { dict set is_new $inst 1 }
dict unset is_new $clock_buffer
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
    if {![dict exists $is_new $inst]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $is_new $driver]} { $net setDoNotTouch 1 }
}
set shapes [dict create]
foreach inst $new_insts {
    dict set shapes [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}
repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 30
repair_timing -setup -hold -setup_margin 0.5 -hold_margin 0.1 -skip_cell_moves -skip_placing_again

set new_insts {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $statuses $name]
        if {![string match ${prefix}* $name]} continue
    }
    if {![dict exists $statuses $name]} {
        $inst rename ${prefix}repair_$added
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] rename ${prefix}repair_net_$added }
        }
        incr added
    }
    lappend new_insts $inst
}
foreach net [$block getNets] { $net setDoNotTouch 0 }

set moved 0
foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} continue
    release_sites $inst
    lassign [inst_centre $inst] target_x target_y
    place_near $inst $target_x $target_y $removed
    incr moved
}
close $removed
set new_flops [lmap inst $new_insts { if {[string match *sdf* [[$inst getMaster] getName]]} { set inst } else continue }]
puts "eco: $added buffers added by the repair, $moved new cells placed again after it, [llength $new_insts] new cells"

filler_placement -prefix ${prefix}filler_ $::env(FILL_CELLS)
write_db $::env(RESULTS_DIR)/6_1_2_eco_place.odb
check_placement -verbose

# SCAN

# The new flops join the clk_cfg chain ahead of the chain flop nearest to them,
# in a walk from that flop's scan input.
lassign [centre $new_flops] flops_x flops_y
set next_flop [nearest_chain_flop clk_cfg $flops_x $flops_y]
set scan_pin [$next_flop findITerm SCD]
set scan_net [$scan_pin getNet]
$scan_pin disconnect
foreach flop [walk_order $new_flops [net_driver $scan_net]] {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [pin_net $flop Q]
}
$scan_pin connect $scan_net
puts "eco: [llength $new_flops] flops join the clk_cfg chain ahead of [$next_flop getName]"
write_db $::env(RESULTS_DIR)/6_1_3_eco_scan.odb

# ROUTING

set touched [touched_nets $new_insts]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets to route"
set channel [open $stage_reports/touched_nets.txt w]
puts $channel [join [lsort [lmap net $touched { $net getName }]] "\n"]
close $channel

global_route -end_incremental -congestion_report_file $stage_reports/congestion.rpt
detailed_route -output_drc $stage_reports/route_drc.rpt -bridge_antennas -verbose 1
write_db $::env(RESULTS_DIR)/6_1_4_eco_route.odb
