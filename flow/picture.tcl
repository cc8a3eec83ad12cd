# PLACEMENT PICTURE

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps are left out of the picture, which would else show little but
# the grid. Their pin shapes go too, since each supply pin is drawn with a marker
# at its origin in the middle of the die, and the markers of all straps stack
# into a vertical band there.
foreach net [[ord::get_db_block] getNets] {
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
# SENSOR CORRIDOR

# The corridor is a met3 obstruction, which the picture does not show. It is drawn
# as a met5 shape on a scratch net, since met5 is otherwise empty once the straps
# are gone. Nothing is written back.
set block [ord::get_db_block]
set marker [odb::dbNet_create $block sensor_corridor]
$marker setSpecial
set marker_wire [odb::dbSWire_create $marker ROUTED]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met3" && [$box xMax] == [[$block getDieArea] xMax]} {
        odb::dbSBox_create $marker_wire [[ord::get_db_tech] findLayer met5] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
