# LAYOUT

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
if {[info exists ::env(VIEWS_LIBERTY)]} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]

# ABSTRACT

if {[info exists ::env(VIEWS_LEF)]} {
    write_abstract_lef {*}$::env(VIEWS_ABSTRACT_OPTIONS) $::env(VIEWS_LEF)
}

# NETLISTS

# The netlist for timing leaves out fill, decap and tap cells, which have no signal
# pin. The one with supply pins keeps every cell.
if {[info exists ::env(VIEWS_NETLIST)]} {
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
    write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
    write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
}

# TIMING MODEL

if {![info exists ::env(VIEWS_LIBERTY)]} {
    exit
}

# The port budgets count from the mean clock arrival of the built tree, as at
# sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# Unused SRAM outputs and dangling antenna loads have no wires, but a model built on
# bare pins elsewhere would be too fast.
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    || $partial > 0 || $unannotated > 0.01 * [llength [$block getNets]]} {
    puts "FAIL timing model: $::env(VIEWS_SPEF) does not annotate the layout"
    exit 1
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [$block getName] $::env(VIEWS_LIBERTY)
