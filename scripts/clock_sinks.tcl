set block [ord::get_db_block]

source [file join [file dirname [info script]] netlist_walk.tcl]

# EXCHANGE FLOPS

# A cell with a clock or latch enable pin, or a macro, ends a combinational walk.
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pin {CLK GATE GATE_N} {
        if {[$inst findITerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

# The sequential cells that a set of nets reaches forward, through logic, at a
# functional data pin (D or DE), or backward from those pins.
proc data_reach {nets direction} {
    set seen [dict create]
    set found [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "forward"} {
                if {![$iterm isInputSignal]} continue
                if {[sequential $inst]} {
                    if {[[$iterm getMTerm] getName] in {D DE}} { dict set found [$inst getName] 1 }
                    continue
                }
                set pins [$inst getITerms]
                set wanted output
            } else {
                if {![$iterm isOutputSignal]} continue
                if {[sequential $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                set pins [$inst getITerms]
                set wanted input
            }
            foreach pin $pins {
                if {[$pin getNet] eq "NULL"} continue
                if {($wanted eq "output" && [$pin isOutputSignal]) || ($wanted eq "input" && [$pin isInputSignal])} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $found
}

# SINKS

# Flop clock pins and SRAM clock pins, each with its clock port and region. A
# region is named after its regional gate's wrapper, "local" behind other gates
# alone, or "free" on the bare trunk. Spare flops are counted apart and left out.
set sinks {}
set unclocked 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[is_spare $inst]} {
        if {[regexp {__s?e?df} [$master getName]]} { incr spare_flops }
        continue
    }
    if {[$master isBlock]} {
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [list $iterm macro] }
        }
    } elseif {[regexp {__s?e?df} [$master getName]]} {
        lappend pins [list [$inst findITerm CLK] flop]
    }
    foreach item $pins {
        lassign $item iterm kind
        lassign [clock_source $iterm] clock gates inversions
        if {$clock eq ""} {
            incr unclocked
            puts "clock sinks: [$inst getName]/[[$iterm getMTerm] getName] reaches no clock port"
            continue
        }
        set region free
        if {[llength $gates]} { set region local }
        foreach gate $gates {
            if {[regexp {^(g_[a-z_]+\.)?u_gate_([a-z_]+)\.u_cell$} $gate -> prefix name]} { set region $name }
        }
        lappend sinks [list $inst [[$iterm getMTerm] getName] $kind $clock $region]
    }
}

# The clk_cfg flops that take data from clk_core or give it, which the clk_core
# skew target covers, form a region of their own.
set core_outputs {}
set core_inputs {}
foreach sink $sinks {
    lassign $sink inst pin kind clock region
    if {$clock ne "clk_core"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend core_outputs [$iterm getNet]
        } elseif {[$iterm isInputSignal] && ($kind eq "macro" ? ![string match clk* $name] : $name in {D DE})} {
            lappend core_inputs [$iterm getNet]
        }
    }
}
set from_core [data_reach $core_outputs forward]
set to_core [data_reach $core_inputs backward]

set sinks [lmap sink $sinks {
    lassign $sink inst pin kind clock region
    if {$clock eq "clk_cfg" && ([dict exists $from_core [$inst getName]] || [dict exists $to_core [$inst getName]])} {
        set region exchange
    }
    list $inst $pin $kind $clock $region
}]
