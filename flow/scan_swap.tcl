# ============================================================================
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# ============================================================================

# Each flop keeps its name, group and connections, so that equivalence
# pairs it with the RTL register. Scan data stays open until the chains
# are stitched after global placement.

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    if {[scan_plain [$inst getName]]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin [dict get $scan_twins $master_name]" }

    set name  [$inst getName]
    set group [$inst getGroup]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable_net
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
}

global_connect
puts "scan_swap: $swapped flops replaced by scan flops"
