# SPARE KEEP-OUT AREAS

# The boxes where no spare may stand: placement blockages, and the macros with the
# spare halo. A macro's own halo blockage is left out where asked, since the macro's
# box with the spare halo stands for it.
proc spare_closed_areas {block halo {own_halos 1}} {
    set closed {}
    foreach blockage [$block getBlockages] {
        if {!$own_halos && [$blockage getInstance] ne "NULL"} continue
        set box [$blockage getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $closed
}
