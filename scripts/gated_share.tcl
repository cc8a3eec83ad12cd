# LAYOUT

foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)
source [file join [file dirname [info script]] clock_sinks.tcl]

# COUNTS

set counts [dict create]
foreach sink $sinks {
    lassign $sink inst pin kind clock region
    dict incr counts "$clock|$region|$kind"
}

# SHARE

# The share counts clk_core flops and SRAM clock pins behind the regional gates.
set gated 0
set total 0
set gated_flops 0
set total_flops 0
puts [format "%-10s %-22s %8s %8s" clock region flops "SRAM pins"]
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] clock region kind
    if {$kind ne "flop"} continue
    set macros [expr {[dict exists $counts "$clock|$region|macro"] ? [dict get $counts "$clock|$region|macro"] : 0}]
    puts [format "%-10s %-22s %8d %8d" $clock $region [dict get $counts $key] $macros]
}
dict for {key count} $counts {
    lassign [split $key |] clock region kind
    if {$clock ne "clk_core"} continue
    incr total $count
    if {$kind eq "flop"} { incr total_flops $count }
    if {$region ni {free local}} {
        incr gated $count
        if {$kind eq "flop"} { incr gated_flops $count }
    }
}

puts "spares: $spare_flops flops, left out of the counts"

if {!$total || $unclocked} {
    puts "FAIL gated share: $total clk_core sinks found, $unclocked clock pins reach no clock port"
    exit 1
}
set share [expr {100.0 * $gated / $total}]
set flop_share [expr {100.0 * $gated_flops / $total_flops}]
set summary "[format %.1f $share]% of clk_core flops and SRAM clock pins behind regional gates ($gated of $total; flops alone [format %.1f $flop_share]%), target at least 85%"
if {$share < 85.0} {
    puts "FAIL gated share: $summary"
    exit 1
}
puts "PASS gated share: $summary"
