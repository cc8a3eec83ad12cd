# ROUTER CHECKS OF A HELD ROUTE

# Opens, dead ends and rings on the nets that are not special
proc hold_route_wiring_faults {} {
    check_wiring -verbose
}

# The router's own rule check of the whole layout, which leaves its violations as
# markers
proc hold_route_rule_violations {report} {
    detailed_route -check_only -output_drc $report -verbose 1
    set violations 0
    foreach category [[ord::get_db_block] getMarkerCategories] {
        incr violations [$category getMarkerCount]
    }
    return $violations
}
