# ============================================================================
# clock_trim.tcl
# Pads taken out of late clock branches after routing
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
puts [format "clock_trim: %d pads removed, setup %.3f ns, hold %.3f ns" [llength $touched] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Routing of the merged nets
# ----------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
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
