foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# Fill, decap and tap cells carry no signal and would multiply the simulated
# instances tenfold, so the netlist leaves them out.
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
write_verilog -remove_cells $physical $::env(OWN_NETLIST)
