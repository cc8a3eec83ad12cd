source [file join [file dirname [info script]] sram_capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare islands in the grades that carry them
if {$::env(FLOW_SPARE_PITCH) > 0} {
    source [file join [file dirname [info script]] spares.tcl]
}
