# SCAN CHAINS

# Chains 0 to 4 take the clk_core flops, 5 the clk_cfg flops and 6 and 7 the
# pixel flops, so no chain changes clock. Flops are ordered by a serpentine walk
# over the placement and the core flops are cut into five runs of equal length.
set block [ord::get_db_block]
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_cfg clk_pix_a clk_pix_b}

# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A net's only driving instance, or an empty string.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# DOMAINS

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} { error "scan: [$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
}

# ORDER

# A synchronizer's first stage is followed at once by its second, so no chain
# ends on a first stage and no first stage feeds any other flop. Falling-edge
# flops lead their chain.
proc serpentine {insts} {
    set band [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The flop whose data pin a first stage drives.
proc second_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc units {insts} {
    set seconds {}
    foreach inst $insts {
        if {![string match *.stage1* [$inst getName]]} continue
        set second [second_stage $inst]
        if {$second ne ""} { dict set seconds [$second getName] $inst }
    }
    set leading {}
    set trailing {}
    foreach inst [serpentine $insts] {
        set name [$inst getName]
        if {[dict exists $seconds $name]} continue
        set unit [list $inst]
        if {[string match *.stage1* $name]} {
            set second [second_stage $inst]
            if {$second ne ""} { lappend unit $second }
        }
        if {[regexp {df[a-z]*n_} [[$inst getMaster] getName]]} {
            lappend leading $unit
        } else {
            lappend trailing $unit
        }
    }
    concat $leading $trailing
}

set chains {}
set core_count [llength [dict get $flops clk_core]]
set run {}
set taken 0
foreach unit [units [dict get $flops clk_core]] {
    lappend run {*}$unit
    incr taken [llength $unit]
    if {[llength $chains] < 4 && $taken >= ([llength $chains] + 1) * $core_count / 5.0} {
        lappend chains $run
        set run {}
    }
}
lappend chains $run
foreach clock {clk_cfg clk_pix_a clk_pix_b} {
    lappend chains [concat {*}[units [dict get $flops $clock]]]
}

# STITCH

# Each chain enters and leaves through a buffer beside its port. Whatever held a
# scan output low before the chain existed is removed.
proc port_buffer {name location} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc strip_driver {net} {
    set driver [net_driver $net]
    if {$driver eq ""} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL $net]} {
            foreach other [$net getITerms] { if {[$other getInst] eq $driver} { $other disconnect } }
            return
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
            strip_driver $input
            odb::dbNet_destroy $input
        }
    }
}

set index 0
foreach chain $chains clock $chain_clocks {
    if {![llength $chain]} { error "scan: chain $index on $clock is empty" }

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set buffer [port_buffer scan_in_buffer_$index [pin_location $in_port]]
    [$buffer findITerm A] connect [$in_port getNet]
    set link [odb::dbNet_create $block scan_in_$index\_link]
    [$buffer findITerm X] connect $link

    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $link
        set q [$inst findITerm Q]
        set link [$q getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_link_$index\_$position]
            $q connect $link
        }
        incr position
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    strip_driver $out_net
    set buffer [port_buffer scan_out_buffer_$index [pin_location $out_port]]
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $out_net
    puts "scan: chain $index on $clock holds [llength $chain] flops"
    incr index
}

# The port buffers join the supply nets like every other cell.
global_connect
