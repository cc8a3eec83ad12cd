# SRAM READ CAPTURE

# Each SRAM drives its read data after the falling edge, and the register that
# takes it on the next rising edge has half a cycle. Global placement pulls these
# registers towards their readers, so each one is moved back beside its dout pin,
# just outside the macro's row halo, and legalized there later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(8.0 * $dbu)}]
set moved 0
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] .]
foreach macro $macros {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # Timing-driven placement may already have put buffers or inverter pairs
        # between pin and register. They are taken out again, since the register
        # will sit at the pin.
        set chain {}
        set chain_nets {}
        set inversions 0
        set flop ""
        set link $net
        while {$flop eq "" && [llength $chain] < 6} {
            set loads {}
            foreach candidate [$link getITerms] {
                if {[$candidate isInputSignal]} { lappend loads $candidate }
            }
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[[$load getMTerm] getName] eq "D" && [string match *df* $master]} {
                set flop $inst
            } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
                lappend chain $inst
                if {$kind eq "inv"} { incr inversions }
                set output [expr {$kind eq "inv" ? "Y" : "X"}]
                set link [[$inst findITerm $output] getNet]
                if {$link eq "NULL"} break
                lappend chain_nets $link
            } else {
                break
            }
        }
        if {$flop eq "" || $inversions % 2} continue
        if {[llength $chain]} {
            set d [$flop findITerm D]
            $d disconnect
            $d connect $net
            foreach inst $chain {
                odb::dbInst_destroy $inst
            }
            foreach stale $chain_nets {
                odb::dbNet_destroy $stale
            }
        }

        # Step out from the macro edge that holds the pin.
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list \
            [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset}] $y] \
            [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y] \
            [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset}]] \
            [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set box [$flop getBBox]
        $flop setLocation [expr {[lindex $nearest 0] - [$box dx] / 2}] [expr {[lindex $nearest 1] - [$box dy] / 2}]
        incr moved
    }
}
puts "capture: $moved SRAM read registers moved beside their pins"
