foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)
write_verilog $::env(OWN_NETLIST)
