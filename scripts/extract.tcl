# LAYOUT

foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# EXTRACTION

# The technology LEF gives the cuts no resistance, so each takes the kit's value in
# ohms per cut before extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(OWN_CORNER)
extract_parasitics -ext_model_file $::env(OWN_RC_RULES)
write_spef $::env(OWN_SPEF)
