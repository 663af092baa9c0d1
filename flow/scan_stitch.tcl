# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

proc clock_source {net} {
    global clock_sources
    if {[dict exists $clock_sources $net]} { return [dict get $clock_sources $net] }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    dict set clock_sources $net $source
    return $source
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set clock_sources {}
set flops {core_clk {} pclk {}}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$scan_band_rows * $row_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm Q] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
    if {[scan_plain [$inst getName]]} continue
    if {[$master findMTerm SCD] eq "NULL"} {
        error "scan_stitch: [$inst getName] ([$master getName]) has no scan twin"
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }

    # Serpentine order: bands of rows from the south, alternately run
    # east to west and west to east, so neighbours in a chain sit close.
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? $x : -$x}]
    dict lappend flops $clock [list $row $key $inst]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage is followed in its chain by its own second stage, whose D
# is the same net, so that no chain ends on it and its output gains no load.
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match $scan_sync_first_stage [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { set next [$iterm getInst] }
    }
    if {$next eq ""} { error "scan_stitch: no second stage after [$inst getName]" }
    dict set second_stages $inst $next
}
set held_back [dict values $second_stages]

proc shift_order {entries} {
    global second_stages held_back
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        set inst [lindex $entry 2]
        if {$inst in $held_back} continue
        lappend order $inst
        if {[dict exists $second_stages $inst]} { lappend order [dict get $second_stages $inst] }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set core_order [shift_order [dict get $flops core_clk]]
set pclk_order [shift_order [dict get $flops pclk]]

set chains {}
set total [llength $core_order]
set start 0
for {set index 0} {$index < $scan_core_chains} {incr index} {
    set end [expr {($index + 1) * $total / $scan_core_chains}]
    if {$end < $total && [dict exists $second_stages [lindex $core_order $end-1]]} { incr end }
    lappend chains [list core_clk [lrange $core_order $start $end-1]]
    set start $end
}
lappend chains [list pclk $pclk_order]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set tie_nets {}
set index 0
foreach chain $chains {
    lassign $chain clock members
    if {[llength $members] == 0} { error "scan_stitch: chain $index is empty" }

    set port_in [$block findBTerm "scan_in\[$index\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low through a buffer. The buffer now takes the
    # last flop's output, and a tie left with no load is removed.
    set port_out [$block findBTerm "scan_out\[$index\]"]
    set out_net  [$port_out getNet]
    set driver   [output_driver $out_net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        lappend tie_nets [$input getNet]
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            lappend tie_nets $out_net
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
    }

    puts [format "scan_stitch: chain %2d  %-8s  %5d flops" $index $clock [llength $members]]
    incr index
}

foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL"} continue
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1 }
    }
    if {$loaded} continue
    set driver [output_driver $net]
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Names are written as in the netlist, without the database's escapes.
set lengths [lmap chain [lrange $chains 0 end-1] { llength [lindex $chain 1] }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_stitch: core_clk chains %d to %d flops, spread %.2f%% of the longest" \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "{\"chains\": \["
set index 0
foreach chain $chains {
    lassign $chain clock members
    set names [lmap inst $members { string cat \" [string map {\\ ""} [$inst getName]] \" }]
    puts -nonewline $file [format "  {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n   \"flops\": \[%s\]}" \
        $index $clock $index $index [llength $members] [join $names ", "]]
    puts $file [expr {$index < [llength $chains] - 1 ? "," : ""}]
    incr index
}
puts $file "\]}"
close $file
