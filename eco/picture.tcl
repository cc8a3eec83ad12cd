# ECO PICTURE

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture shows the placement alone, and each new cell is marked by a met5
# square on a scratch net, since met5 is empty without the straps and the cells
# themselves are too small to see at this scale. Nothing is written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set units [$block getDbUnitsPerMicron]
set half [expr {int($::env(PICTURE_MARK_UM) * $units / 2)}]
set marker [odb::dbNet_create $block eco_marker]
$marker setSpecial
set marker_wire [odb::dbSWire_create $marker ROUTED]
set met5 [[ord::get_db_tech] findLayer met5]
set marked 0
foreach inst [$block getInsts] {
    if {![string match eco_peak_min.* [$inst getName]] || [string match *filler* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $marker_wire $met5 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
    incr marked
}
puts "eco picture: $marked cells marked"

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
