# SCAN FLOPS

# Every flop of the kit has a muxed-scan twin with the same pins and two more
# (SCD, SCE), so the twin is made as a new instance under the old name. The scan
# enable joins scan_en at once, and the scan data pins stay open until the chains
# are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9])$} [$master getName] -> enable flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s${enable}${flop}]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for [$master getName]" }

    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
