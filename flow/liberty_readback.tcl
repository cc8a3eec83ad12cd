read_liberty $::env(READBACK_LIBERTY)
set cell [lindex [get_lib_cells */$::env(READBACK_CELL)] 0]
if {$cell eq ""} {
    puts "FAIL liberty read-back: $::env(READBACK_LIBERTY) has no cell $::env(READBACK_CELL)"
    exit 1
}

# PINS

# Buses are counted by their bits, as the layout's pins are.
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} { lappend pins [get_full_name $pin] }
}
set ports [split [string trim [read [open $::env(READBACK_PORTS)]]] "\n"]
set missing {}
foreach port $ports {
    if {$port ni $pins} { lappend missing $port }
}
puts "liberty: [llength $pins] signal pins, the layout has [llength $ports]"

# ARCS

set roles [dict create]
set found ""
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    if {[$arcs role] eq "Reg Clk to Q" && [get_name [$arcs from]] eq "clk_core" && [get_name [$arcs to]] eq "m_axis_pix_tvalid"} {
        set found $arcs
    }
}
puts "liberty: arcs [join [lmap {role count} $roles { format "%s %d" $role $count }] {, }]"
if {$found ne ""} {
    set edges [lmap arc [$found timing_arcs] { format "%s to %s" [$arc from_edge_name] [$arc to_edge_name] }]
    puts "liberty: arc [$found full_name] ([$found role], [join $edges {, }])"
}

# VERDICT

if {[llength $missing] || [llength $pins] != [llength $ports]} {
    puts "FAIL liberty read-back: [llength $pins] pins where the layout has [llength $ports], [llength $missing] missing such as [lrange $missing 0 2]"
    exit 1
}
if {$found eq ""} {
    puts "FAIL liberty read-back: no clock-to-output arc from clk_core to m_axis_pix_tvalid"
    exit 1
}
puts "PASS liberty read-back"

# TIMING AGAINST THE BLOCK

# The model is instantiated in a wrapper of its own pins and timed under the
# probes that the block's own session used on the routed netlist, with the same
# clocks, uncertainties, loads and design-wide derates. The model's checks already
# hold the block's derates, but its clock-to-output arcs do not, so the chip must
# derate the model's delays as it derates any cell's, and so does this session.
if {![info exists ::env(READBACK_ARCS)]} {
    exit
}
set directions [dict create]
set indices [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    set name [get_full_name $pin]
    set base [regsub {\[\d+\]$} $name {}]
    dict set directions $base [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    if {[regexp {\[(\d+)\]$} $name -> index]} { dict lappend indices $base $index }
}
set declarations {}
dict for {base direction} $directions {
    set range ""
    if {[dict exists $indices $base]} {
        set bits [lsort -integer [dict get $indices $base]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$base;"
}
set wrapper [open $::env(READBACK_WRAPPER) w]
puts $wrapper "module model_wrapper ([join [dict keys $directions] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $::env(READBACK_CELL) u_block ([join [lmap base [dict keys $directions] { format ".%s(%s)" $base $base }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(READBACK_WRAPPER)
link_design model_wrapper

set clocking [open $::env(READBACK_WRAPPER).sdc w]
foreach line [split [read [open $::env(READBACK_ARCS_SDC)]] "\n"] {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]
        || [regexp {^set_timing_derate [^\[]*$} $line]} {
        puts $clocking $line
    }
}
close $clocking
with_output_to_variable messages { read_sdc $::env(READBACK_WRAPPER).sdc }
if {[regexp -line {^(Warning|Error).*} $messages warning]} {
    puts "FAIL liberty read-back: $warning"
    exit 1
}

set tolerance $::env(READBACK_TOLERANCE)
set misses {}
set compared 0
foreach line [split [string trim [read [open $::env(READBACK_ARCS)]]] "\n"] {
    lassign $line port clock direction setup hold
    set object [get_ports -quiet $port]
    if {![llength $object]} {
        lappend misses "no pin $port"
        continue
    }
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $object
        set side -from
    } else {
        set_output_delay 0 -clock $clock $object
        set side -to
    }
    foreach delay {max min} held [list $setup $hold] check {setup hold} {
        set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend misses "no $check check $side $port"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        incr compared
        puts [format "liberty: %s against %s, %s slack %.3f ns in the model, %.3f ns in the block" $port $clock $check $slack $held]
        if {abs($slack - $held) > $tolerance} {
            lappend misses [format "%s %s %.3f ns against the block's %.3f ns" $port $check $slack $held]
        }
    }
}
if {[llength $misses] || !$compared} {
    puts "FAIL liberty read-back: arcs outside $tolerance ns of the block's own timing: [join [concat $misses [expr {$compared ? {} : {none compared}}]] {; }]"
    exit 1
}
puts "PASS liberty arcs: $compared checks within $tolerance ns of the block's own timing"
