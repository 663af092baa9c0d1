# ============================================================================
# replace.tcl
# Banned cells replaced by allowed cells of the same function
# ============================================================================

remove_fillers

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The session opens ahead of the first edit, so that every net that the
# edits touch is routed again when it closes.
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# ----------------------------------------------------------------------------
# Stand-in cells
# ----------------------------------------------------------------------------

set db [ord::get_db]

proc family_of {master} {
    dict for {family entry} $::eco_families {
        if {[string match [lindex $entry 0] $master]} { return $family }
    }
    error "eco: no replacement for the banned cell $master"
}

# The output cell takes the banned cell's drive, rounded up to a size that
# the stand-in has.
proc sized {base strength} {
    foreach drive $::eco_drives {
        if {$drive >= $strength && [$::db findMaster ${base}_$drive] ne "NULL"} { return ${base}_$drive }
    }
    return ${base}_[lindex $::eco_drives end]
}

# Stand-ins are created at the banned cell's site and legalized later.
proc stand_in {original index master} {
    if {$master in $::kit_update_dont_use} { error "eco: stand-in $master is banned too" }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [$original getName]_eco_$index]
    $inst setOrient [$original getOrient]
    $inst setLocation {*}[$original getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc inner_net {original index} {
    odb::dbNet_create $::block [$original getName]_eco_net_$index
}

proc join_pins {inst pins nets} {
    foreach pin $pins net $nets { [$inst findITerm $pin] connect $net }
}

# ----------------------------------------------------------------------------
# Replacement by family
# ----------------------------------------------------------------------------

# X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0)
proc replace_mux4 {original pins cells drive} {
    lassign $cells mux2 - -
    set low  [stand_in $original 0 ${mux2}_1]
    set high [stand_in $original 1 ${mux2}_1]
    set out  [stand_in $original 2 [sized $mux2 $drive]]
    set low_net  [inner_net $original 0]
    set high_net [inner_net $original 1]
    join_pins $low  {A0 A1 S X} [list [dict get $pins A0] [dict get $pins A1] [dict get $pins S0] $low_net]
    join_pins $high {A0 A1 S X} [list [dict get $pins A2] [dict get $pins A3] [dict get $pins S0] $high_net]
    join_pins $out  {A0 A1 S X} [list $low_net $high_net [dict get $pins S1] [dict get $pins X]]
}

# Y = !((A1 & A2) | B1 | C1 | D1) = !(a211o(A1, A2, B1, C1) | D1)
proc replace_a2111oi {original pins cells drive} {
    lassign $cells or_cell nor_cell
    set first [stand_in $original 0 ${or_cell}_1]
    set out   [stand_in $original 1 [sized $nor_cell $drive]]
    set net   [inner_net $original 0]
    join_pins $first {A1 A2 B1 C1 X} [list [dict get $pins A1] [dict get $pins A2] \
        [dict get $pins B1] [dict get $pins C1] $net]
    join_pins $out {A B Y} [list $net [dict get $pins D1] [dict get $pins Y]]
}

# Y = !((A1 | A2) & B1 & C1 & D1) = !(o211a(A1, A2, B1, C1) & D1)
proc replace_o2111ai {original pins cells drive} {
    lassign $cells and_cell nand_cell
    set first [stand_in $original 0 ${and_cell}_1]
    set out   [stand_in $original 1 [sized $nand_cell $drive]]
    set net   [inner_net $original 0]
    join_pins $first {A1 A2 B1 C1 X} [list [dict get $pins A1] [dict get $pins A2] \
        [dict get $pins B1] [dict get $pins C1] $net]
    join_pins $out {A B Y} [list $net [dict get $pins D1] [dict get $pins Y]]
}

# Delay cells become one buffer. Hold repair adds buffers where the delay
# is still needed.
proc replace_delay {original pins cells drive} {
    set out [stand_in $original 0 [sized [lindex $cells 0] $drive]]
    join_pins $out {A X} [list [dict get $pins A] [dict get $pins X]]
}

# ----------------------------------------------------------------------------
# Banned instances
# ----------------------------------------------------------------------------

set banned_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_update_dont_use} { lappend banned_instances $inst }
}

set replaced [dict create]
foreach family [dict keys $eco_families] { dict set replaced $family 0 }
set dead_cells 0
foreach inst $banned_instances {
    set master [[$inst getMaster] getName]
    set family [family_of $master]
    set cells  [lindex [dict get $eco_families $family] 1]
    regexp {_(\d+)$} $master - drive

    # Every input must be driven, or the stand-ins would not keep the
    # function. A cell whose output drives nothing is only removed.
    set pins [dict create]
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set output_net $net
        } elseif {$net eq "NULL"} {
            error "eco: input $pin of [$inst getName] ($master) is not connected"
        }
        dict set pins $pin $net
    }
    if {$output_net ne "NULL"} {
        foreach iterm [$inst getITerms] { $iterm disconnect }
        switch $family {
            mux4     { replace_mux4 $inst $pins $cells $drive }
            a2111oi  { replace_a2111oi $inst $pins $cells $drive }
            o2111ai  { replace_o2111ai $inst $pins $cells $drive }
            default  { replace_delay $inst $pins $cells $drive }
        }
    } else {
        incr dead_cells
    }
    odb::dbInst_destroy $inst
    dict incr replaced $family
}
global_connect

dict for {family count} $replaced { puts [format "eco: replaced %-8s %5d" $family $count] }
puts "eco: $dead_cells banned cells drove nothing and were removed"
