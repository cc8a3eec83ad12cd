# SETTINGS

set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

# The standard cells come first, since the first library sets the units. The SRAM
# views are the run-time copies without their 0.04 ns input slew limit.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# RULES

# Registers keep their names and the value of the source, so that equivalence
# and sign-off can pair them with the RTL. The instantiated clock gates stay as
# written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING

# Registers loaded under a shared enable get the kit's gate with a test enable.
# Banks under four bits keep their multiplexers, since the gate's latch loads the
# clock about as much as two flops.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 4 -max_bits 32

# DESIGN

set files [split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]
# LANES is given only where the top's default is not the lane count built.
set parameters {}
if {$::env(SYNTH_LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(SYNTH_LANES)]
}
read_rtl -top $top {*}$parameters {*}$files

# The reset synchronizers are built on their own, with their ports as written, so
# that each test bypass stays one plain mux that case analysis on test_mode
# switches off. Merged into the logic behind it, or kept without its ports, the
# mux took a consensus term (stage2 and the raw reset) through which the raw reset
# pin still reached the clock gate enables and the ready outputs in functional
# mode.
set_keep_hierarchy -ports pcs_reset_sync
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis plans with a late derate 5% above the layout's, since its wire and
# clock estimates come before placement and the tree.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# BUILD

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
write_netlist -flat $out_dir/$top.v

# TEST ENABLES

# Synthesis ties the test enable of every gate that it infers low. Each one is
# joined to scan_en here, as the regional gates are, so that every gate is open in
# scan shift.
set channel [open $out_dir/$top.v]
set netlist [read $channel]
close $channel
set gates [regexp -all {sky130_fd_sc_hd__sdlclkp_[0-9]+ } $netlist]
set joined [regsub -all {(sky130_fd_sc_hd__sdlclkp_[0-9]+ [^;]*?\.SCE\()[^)]*\)} $netlist {\1scan_en)} netlist]
if {$joined != $gates} {
    error "test enables: $joined of $gates clock gates joined to scan_en"
}
set channel [open $out_dir/$top.v w]
puts -nonewline $channel $netlist
close $channel
puts "test enables: $gates clock gates on scan_en"
