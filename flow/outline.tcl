# TARGETS

set utilization 0.45
set aspect 1.6
set margin 10.0

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA

set cell_area 0.0
set macro_area 0.0
# Flops count at the size of the scan twins that replace them after the floorplan.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9])$} [$master getName] -> enable flop]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s${enable}${flop}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# SIZE

# Solve (aspect * height - 2 margin) (height - 2 margin) = core area for the die
# height, then round the die up to whole microns.
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {ceil($height)}]
set width [expr {ceil($aspect * $height)}]

set out [open $::env(OUTLINE_MK) w]
puts $out "# cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
puts $out "export DIE_AREA = 0 0 [format %.0f $width] [format %.0f $height]"
puts $out "export CORE_AREA = $margin $margin [format %.2f [expr {$width - $margin}]] [format %.2f [expr {$height - $margin}]]"
close $out
puts "outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, die [format %.0f $width] x [format %.0f $height] um"
