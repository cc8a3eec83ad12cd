# PLACEMENT PICTURE

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps are left out of the picture, which would else show little but
# the grid.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
