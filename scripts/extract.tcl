# LAYOUT

foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# EXTRACTION

define_process_corner -ext_model_index 0 $::env(OWN_CORNER)
extract_parasitics -ext_model_file $::env(OWN_RC_RULES)
write_spef $::env(OWN_SPEF)
