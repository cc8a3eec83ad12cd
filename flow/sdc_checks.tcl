# CONSTRAINTS

# The project's constraints are read again here so that a name which matches
# nothing, or an exception left with an empty list, stops the flow.
with_output_to_variable report {
    source $::env(PROJECT_SDC)
}
set faults [lsearch -all -inline -regexp [split $report "\n"] {not found|does nothing|matches nothing}]
if {[llength $faults]} {
    error "constraints: [llength $faults] names match nothing: [lrange $faults 0 4]"
}
