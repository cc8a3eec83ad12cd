# CLOCK TREE ECO

# A grade whose routed tree misses a clock target after the tree builder lists the
# clock cells to resize in FLOW_CLOCK_ECO, a file of lines "instance from to" (text
# after # is a comment). Each cell must be found with its "from" cell, or the stage
# fails, since a list is made for one layout. The changed cells are placed again and
# their nets routed again, with the fill put back after.
set block [ord::get_db_block]
set eco_file [open $::env(FLOW_CLOCK_ECO)]
set changes {}
foreach line [split [read $eco_file] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 3} { error "clock eco: a line must name an instance and two cells: $line" }
    lappend changes $line
}
close $eco_file
if {![llength $changes]} { error "clock eco: $::env(FLOW_CLOCK_ECO) lists no change" }
remove_fillers
global_route -start_incremental
foreach change $changes {
    lassign $change name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock eco: no instance $name" }
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__$from"} { error "clock eco: $name is $master, not $from" }
    replace_cell [get_cells $name] sky130_fd_sc_hd__$to
    puts "clock eco: $name from $from to $to"
}
route_clock_change clock_eco
puts "clock eco: [llength $changes] clock cells resized"
