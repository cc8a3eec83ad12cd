proc lef_rect {box microns} {
    format "     RECT  %s ;" [join [lmap value $box { format %.3f [expr {$value / double($microns)}] }]]
}

# LAYOUT

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
if {[info exists ::env(VIEWS_LIBERTY)]} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ABSTRACT

# The writer closes every layer in use over the block. The keep-out is cut out of
# those obstructions again on every layer below met5, and its corridor on met3, so
# that the chip can place the sensor and route its signals out. Whatever the layout
# draws there goes back in as drawn, for the read-back to find.
if {[info exists ::env(VIEWS_LEF)]} {
    source [file join [file dirname [info script]] openings.tcl]
    if {[catch {find_openings $block} openings]} {
        puts "FAIL abstract: $openings"
        exit 1
    }
    set keepout [dict get $openings keepout]
    set corridor [dict get $openings corridor]
    set keepout_layers [keepout_layers [ord::get_db_tech]]
    set cuts [dict create met3 [list $corridor]]
    foreach layer $keepout_layers {
        dict lappend cuts $layer $keepout
    }

    set file [open $::env(VIEWS_OPENINGS) w]
    foreach {name box} $openings {
        puts $file "$name [lmap value $box { format %.3f [expr {$value / double($microns)}] }]"
    }
    close $file

    set written $::env(VIEWS_WRITTEN_LEF)
    write_abstract_lef {*}$::env(VIEWS_ABSTRACT_OPTIONS) $written

    set drawn {}
    foreach item [drawn_shapes $block $keepout $keepout_layers] {
        lassign $item layer box
        lappend drawn [list $layer [box_clip $box $keepout]]
    }
    foreach item [drawn_shapes $block $corridor met3] {
        lassign $item layer box
        lappend drawn [list $layer [box_clip $box $corridor]]
    }

    set input [open $written]
    set output [open $::env(VIEWS_LEF) w]
    set section ""
    set layer ""
    set removed 0
    while {[gets $input line] >= 0} {
        set words [regexp -inline -all {[^ ;]+} $line]
        if {$line eq "  OBS"} {
            set section obstructions
        } elseif {$section eq "obstructions" && $line eq "  END"} {
            foreach item $drawn {
                lassign $item layer box
                puts $output "    LAYER $layer ;"
                puts $output [lef_rect $box $microns]
            }
            set section ""
        } elseif {$section eq "obstructions" && [llength $words]} {
            switch -- [lindex $words 0] {
                LAYER {
                    set layer [lindex $words 1]
                }
                RECT {
                    set box [lmap value [lrange $words 1 end] { expr {round($value * $microns)} }]
                    set pieces [list $box]
                    if {[dict exists $cuts $layer]} {
                        foreach area [dict get $cuts $layer] {
                            set pieces [concat {*}[lmap piece $pieces { box_subtract $piece $area }]]
                        }
                    }
                    if {$pieces ne [list $box]} {
                        incr removed
                        foreach piece $pieces { puts $output [lef_rect $piece $microns] }
                        continue
                    }
                }
                default {
                    puts "FAIL abstract: unread obstruction line '$line' in $written"
                    exit 1
                }
            }
        }
        puts $output $line
    }
    close $input
    close $output
    puts "abstract: keep-out and corridor opened, $removed obstructions cut, [llength $drawn] drawn shapes kept"
}

# NETLISTS

# The netlist for timing leaves out fill, decap and tap cells, which have no signal
# pin. The one with supply pins keeps every cell.
if {[info exists ::env(VIEWS_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
    write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
}

# SIGNAL PINS

# The layout's signal pins, which every timing model must have.
if {[info exists ::env(VIEWS_PORTS)]} {
    set ports [open $::env(VIEWS_PORTS) w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { puts $ports [$bterm getName] }
    }
    close $ports
}

# REGIONAL CLOCK GATES

# The gates on the clk_core trunk, by the wrapper name that gives their region,
# for the clock report.
if {[info exists ::env(VIEWS_CLOCK_GATES)]} {
    set gates [open $::env(VIEWS_CLOCK_GATES) w]
    foreach inst [$block getInsts] {
        if {![regexp {^(g_[a-z_]+\.)?u_gate_([a-z_]+)\.u_cell$} [$inst getName] -> prefix region]} continue
        lassign [$inst getLocation] x y
        puts $gates [format "%s %s %s %.1f %.1f" $region [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
    }
    close $gates
}

# TIMING MODEL

if {![info exists ::env(VIEWS_LIBERTY)]} {
    exit
}

# The port budgets count from the mean clock arrival of the built tree, as at
# sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)

# Unused SRAM outputs and dangling antenna loads have no wires, but a model built on
# bare pins elsewhere would be too fast. Spare outputs are open, and the drivers of
# spare cells are counted apart by name.
source [file join [file dirname [info script]] .. scripts parasitic_annotation.tcl]
set counts [parasitic_annotation]
if {[llength $counts]} {
    lassign $counts unannotated partial spare_drivers
    puts "timing model: $unannotated unannotated and $partial partly annotated drivers, $spare_drivers of spare cells left out"
}
if {![llength $counts] || $partial > 0 || $unannotated > 0.01 * [llength [$block getNets]]} {
    puts "FAIL timing model: $::env(VIEWS_SPEF) does not annotate the layout"
    exit 1
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [$block getName] $::env(VIEWS_LIBERTY)
