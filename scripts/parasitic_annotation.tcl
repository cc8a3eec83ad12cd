# PARASITIC ANNOTATION

# Unannotated and partly annotated drivers of the parasitics read, as a list of
# three counts: unannotated drivers of the function, partly annotated drivers, and
# unannotated drivers of spare cells, whose outputs are open and which are known by
# name alone. An empty list means the report could not be read.
proc parasitic_annotation {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        return {}
    }
    set spare_drivers 0
    set listed ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> listed]} continue
        if {$listed eq "unannotated" && [string match spare_* [string trim $line]]} { incr spare_drivers }
    }
    list [expr {$unannotated - $spare_drivers}] $partial $spare_drivers
}
