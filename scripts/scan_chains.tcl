# LAYOUT

foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "scan chains: $text"
}

source [file join [file dirname [info script]] netlist_walk.tcl]

# The scan data pins and scan output ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way. Timing repair puts
# inverter pairs into the chains.
proc successors {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[llength [stage_pins $inst]]} {
                set out [[lindex [stage_pins $inst] 1] getNet]
                if {$out ne "NULL"} { lappend nets [list $out [expr {$inversions + [is_inverter $inst]}]] }
            }
        }
    }
    return $found
}

# What feeds a flop's functional data pin through buffers: a port, a flop, or logic.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none ""] }
        set source [$driver getInst]
        if {[llength [stage_pins $source]] && ![is_inverter $source]} {
            set net [[lindex [stage_pins $source] 0] getNet]
        } elseif {[$source findITerm SCD] ne "NULL"} {
            return [list flop $source]
        } else {
            return [list logic $source]
        }
    }
    return [list none ""]
}

# CHAINS

# Chains 0 to 4 shift on clk_core, 5 on clk_cfg, 6 on clk_pix_a and 7 on
# clk_pix_b.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_cfg clk_pix_a clk_pix_b}
set groups {clk_core core clk_cfg core clk_pix_a pix_a clk_pix_b pix_b}
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[is_spare $inst]} {
        lappend spare_flops [$inst getName]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {!$scan_flops} { fault "no scan flops in $::env(OWN_DEF)" }

set on_chain [dict create]
set table [open $::env(SCAN_CHAINS_FILE) w]
set lengths {}
foreach clock $chain_clocks index {0 1 2 3 4 5 6 7} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "chain $index has no scan_in port"
        lappend lengths 0
        continue
    }
    set links [successors [$port getNet]]
    set length 0
    set last ""
    set end ""
    set inversions 0
    while {1} {
        if {[llength $links] != 1} {
            fault "chain $index forks or stops after $length flops ([llength $links] successors)"
            break
        }
        lassign [lindex $links 0] kind item stage_inversions
        incr inversions $stage_inversions
        if {$kind eq "port"} {
            set end $item
            break
        }
        set name [$item getName]
        if {[dict exists $on_chain $name]} {
            fault "$name is on chains [dict get $on_chain $name] and $index"
            break
        }
        dict set on_chain $name $index
        lassign [clock_source [$item findITerm CLK]] source gates clock_inversions
        if {$source ne $clock} {
            fault "chain $index changes clock at $name, which is clocked from '$source'"
        } elseif {$clock_inversions % 2} {
            fault "chain $index holds $name, clocked on the falling edge of $source"
        }
        if {[[$item findITerm SCE] getNet] eq "NULL"} { fault "$name on chain $index has no scan enable" }
        incr length
        set last $item
        set links [successors [[$item findITerm Q] getNet]]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} { fault "chain $index ends at $end" }

    # A synchronizer's first stage takes its data from a reset pin or from a flop of
    # an asynchronous clock. clk_cfg and clk_core are one synchronous group.
    if {$last ne ""} {
        set name [$last getName]
        lassign [data_source $last] kind source
        set first_stage [string match *.stage1* $name]
        if {$kind eq "port" && [string match rst_* $source]} { set first_stage 1 }
        if {$kind eq "flop"} {
            set source_clock [lindex [clock_source [$source findITerm CLK]] 0]
            if {![dict exists $groups $source_clock] || [dict get $groups $source_clock] ne [dict get $groups $clock]} {
                set first_stage 1
            }
        }
        if {$first_stage} { fault "chain $index ends on $name, a synchronizer's first stage" }
    }
    lappend lengths $length
    set inverted [expr {$inversions % 2}]
    puts $table "$index $clock $length $inverted [expr {$last eq "" ? "-" : [$last getName]}]"
    puts "chain $index ($clock): $length flops, [expr {$inverted ? "inverting" : "not inverting"}], last [expr {$last eq "" ? "-" : [$last getName]}]"
}
close $table

# SPARES

# Spare flops may stay off the chains, and are counted apart wherever they are.
set chained 0
set spares_chained 0
dict for {name index} $on_chain {
    if {$name in $spare_flops} {
        incr spares_chained
    } else {
        incr chained
    }
}
puts "spares: [llength $spare_flops] flops, $spares_chained of them on chains, left out of the count"
if {$chained != $scan_flops} { fault "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain" }

if {$faults} {
    puts "FAIL scan chains: $faults faults, [join $lengths /] flops on chains 0 to 7"
    exit 1
}
puts "PASS scan chains: $chained flops on eight chains of [join $lengths /], each on its own clock, none ending on a first stage"
