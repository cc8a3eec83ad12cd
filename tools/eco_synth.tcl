# SETTINGS

set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

read_liberty $::env(SYNTH_CELL_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# RULES

# The block's synthesis rules, without clock gating: the ECO's registers load
# through an enable on the free clock.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN

read_rtl -top $top $::env(SYNTH_FILES)
link_design $top
read_sdc $::env(SYNTH_SDC)
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# BUILD

synthesize
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/$top.v
