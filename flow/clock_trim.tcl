# ============================================================================
# clock_trim.tcl
# Late clock pads and slew misses mended after routing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/4_route.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/4_route_$corner.spef
}
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks and pads
# ----------------------------------------------------------------------------

# The pads were placed from placement estimates, which put single branches
# up to 0.4 ns early against the extracted layout, and the padded ones then
# set the insertion delay. A branch later than the target gives back the pad
# nearest its gate, measured on the routed layout's extraction.
proc core_clock_sinks {} {
    set pclk {}
    foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] { dict set pclk [get_full_name $pin] 1 }
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![dict exists $pclk [get_full_name $pin]]} { lappend sinks $pin }
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] \
                     -filter "name =~ clk*"] {
        lappend sinks $pin
    }
    return $sinks
}

proc first_pad {net} {
    set found ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clock_pad_* [$inst getName]]} { set found $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $found
}

# The pad's loads move to its input net, which keeps its name and is
# routed again.
proc remove_pad {inst} {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach iterm $loads { $iterm connect $input_net }
    return $input_net
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

puts [format "clock_trim: before, setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
global_route -start_incremental

set touched {}
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    set latest 0.0
    set late {}
    foreach pin [core_clock_sinks] {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival > $clock_trim_target} {
            dict set late [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    puts [format "clock_trim: round %d, latest %.3f ns, %d late leaf nets" $round $latest [dict size $late]]
    if {$latest <= $clock_trim_target} break

    set pads {}
    foreach name [dict keys $late] {
        set pad [first_pad [$block findNet $name]]
        if {$pad ne ""} { dict set pads [$pad getName] $pad }
    }
    if {![dict size $pads]} {
        puts "clock_trim: no pad left on the late branches"
        break
    }
    dict for {name pad} $pads { lappend touched [remove_pad $pad] }
}

# The merged nets keep their old parasitics until the final extraction,
# which the hold figure below shares. Hold has not needed repair here.
# Removed pads take their nets with them, so the changes below are counted
# against the places and pins from after the trim.
puts [format "clock_trim: %d pads removed, setup %.3f ns, hold %.3f ns" [llength $touched] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# Sign-off found one pin at 0.758 ns of slew against 0.75 on run 29, which
# the flow's final extraction showed too. The driver of each net whose slew
# on the extracted wires comes near the limit is swapped for the next size
# of its cell, or, where it is at its largest, the late pin's cell for the
# next smaller one. Buffering the net instead (run 30) added 1.2 ns on a
# path that then missed setup. Only the resized cells are legalized; every
# other cell is locked, so that no routed pin moves.
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# The next drive strength of the same cell up or down, or none
proc next_size {master direction} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> other]} continue
        if {($direction eq "up" && $other > $size) || ($direction eq "down" && $other < $size)} { lappend sizes $other }
    }
    if {![llength $sizes]} { return "" }
    set sizes [lsort -integer -unique $sizes]
    if {$direction eq "up"} { return ${family}_[lindex $sizes 0] }
    return ${family}_[lindex $sizes end]
}

set places_before [cell_places]
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------

# Sinks of a branch are the register and SRAM clock pins behind it.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::sram_master
            || ([[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL")} {
            lappend sinks $iterm
            continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend sinks {*}[tree_sinks [$output getNet]] }
    }
    return $sinks
}

# The pads of the tree build were placed from placement estimates, and on
# the routed layout some branches came 0.7 ns before the latest sink, which
# set the skew. With a skew in the settings, each branch of the core clock
# whose earliest sink comes more than that before the latest sink gets pads
# behind its gate or split buffer, one for each 0.21 ns of the gap (a
# clkbuf_8 pad beside its driver on the routed layouts), as many as its own
# latest sink can take without passing the latest, three at most.
set routed_pads 0
if {$clock_trim_skew ne ""} {
    set core_sinks {}
    foreach pin [core_clock_sinks] { dict set core_sinks [get_full_name $pin] 1 }
    set spans {}
    set latest 0.0
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" && [string match clock_direct_* [$inst getName]]} { set output [$inst findITerm X] }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrivals {}
        foreach sink [tree_sinks [$output getNet]] {
            set pin [get_pins -quiet [string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]]]
            if {$pin eq "" || ![dict exists $core_sinks [get_full_name $pin]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} continue
        set last [tcl::mathfunc::max {*}$arrivals]
        dict set spans [[$output getNet] getName] [list [tcl::mathfunc::min {*}$arrivals] $last]
        set latest [expr {max($latest, $last)}]
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {name span} $spans {
        lassign $span first last
        set count [expr {min(3, int(ceil(($latest - $clock_trim_skew - $first) / 0.21)),
                             int(floor(($latest - $last) / 0.21)))}]
        if {$count <= 0} continue
        lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -net [get_nets $name] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pad_routed_$routed_pads -net_name clock_pad_routed_$routed_pads
            incr routed_pads
        }
    }
    puts [format "clock_trim: latest sink %.3f ns, %d pads added to early branches" $latest $routed_pads]
}

# ----------------------------------------------------------------------------
# Slew misses
# ----------------------------------------------------------------------------

# The router moves neighbouring wires when it routes the merged nets, so
# misses are looked for against a tighter limit than the design's.
set_max_transition $route_fix_slew [current_design]
with_output_to_variable text { with_test_inputs_free { report_check_types -max_slew -violators } }
set resized {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    # A driver at its largest size leaves the late pin's own cell to be
    # made smaller, which takes load off the net.
    # A clock buffer or gate is never made smaller, since the whole tree
    # behind it then comes later (heze_sqm12's trunk lost 1.6 ns so).
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [next_size [[$inst getMaster] getName] up]
    if {$master eq ""} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
        set master ""
        if {![string match $tree_cell_pattern [[$inst getMaster] getName]]} {
            set master [next_size [[$inst getMaster] getName] down]
        }
    }
    if {$master eq "" || [dict exists $resized [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict set resized [$inst getName] $master
    puts "clock_trim: [$inst getName] to $master for the slew at $name"
}

# ----------------------------------------------------------------------------
# Setup by sizing
# ----------------------------------------------------------------------------

# Cells on late paths may change size, within the tightened slew limit. No
# buffer is added or removed and the tree stays, so hold only loses what
# faster cells take, which the final timing shows.
if {$trim_setup_margin ne ""} {
    repair_timing -setup -setup_margin $trim_setup_margin -sequence size -skip_last_gasp
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed, and the nets of every cell that moved
set changed_cells {}
dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { lappend changed_cells $name }
}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched [$block findNet $name] }
}
puts [format "clock_trim: %d cells added, resized or moved for slew and load" [llength $changed_cells]]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/4_trim_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set router_drc [router_violations $drc_report]
check_antennas -report_file $::env(REPORTS_DIR)/4_trim_antenna.rpt
puts "clock_trim: $router_drc router violations"

save_stage 4_trim
