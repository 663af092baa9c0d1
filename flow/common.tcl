# ============================================================================
# common.tcl
# Kit loading and checkpoints shared by the stages
# ============================================================================

# Stages after the clock tree time the slow and fast corners together.
proc read_kit {{corners slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    if {$corners eq "slow"} {
        foreach lib $::env(LIB_FILES) { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

# Layer values, with the level's own values for estimated signal wires
proc read_layer_rc {} {
    source $::layer_rc_file
    if {[llength $::signal_wire_rc]} {
        lassign $::signal_wire_rc resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    }
}

# The messages of the SDC are kept, since a query that matches nothing
# is only a warning.
proc read_timing {} {
    read_layer_rc
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set ::sdc_messages [utl::teeStringEnd]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# The test inputs are held at 0 by case analysis, under which repair
# leaves their nets alone and reports skip their slew. Repair and reports
# run with them freed, so that scan_en and test_mode keep sound trees.
proc with_test_inputs_free {body} {
    set inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $inputs
    uplevel 1 $body
    set_case_analysis 0 $inputs
}

# Electrical repair, kept from the smallest buffers where the level lists
# them, so that long nets get no chains of minimum repeaters
proc repair_electrical {args} {
    if {[llength $::repair_small_buffers]} { set_dont_use $::repair_small_buffers }
    with_test_inputs_free { repair_design {*}$args }
    if {[llength $::repair_small_buffers]} { unset_dont_use $::repair_small_buffers }
}

# A unit is named by the first part of its path below the channel array's
# instance, such as g_channel[4] or u_metric.
proc unit_prefix {name} {
    set path $::core_path
    if {$path ne "" && [string first $path $name] == 0} {
        set name [string range $name [string length $path] end]
    }
    return $path[lindex [split $name .] 0]
}

proc scan_plain {name} {
    foreach pattern $::scan_plain_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc save_stage {name} {
    write_db  $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

proc save_netlist {name} {
    write_verilog -remove_cells $::physical_cells $::env(RESULTS_DIR)/$name.v
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

# The router leaves its report empty when no violation is left.
proc router_violations {report} {
    if {![file exists $report]} { error "$report is missing" }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line -nocase {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$report lists no violation type, but is not empty"
    }
    return $count
}

proc json_value {value} {
    if {$value eq ""} { return null }
    if {[string is integer -strict $value]} { return $value }
    if {[string is double -strict $value]} { return [format %.3f $value] }
    return $value
}

proc stage_figures {routed} {
    set block [ord::get_db_block]
    set corners [lmap scene [sta::scenes] { $scene name }]

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    if {"slow" in $corners} { set setup [worst_slack -max -corner slow] }
    if {"fast" in $corners} { set hold  [worst_slack -min -corner fast] }

    # A port that the netlist leaves unconnected is listed too, though no
    # path can end on it, so it is not counted.
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set unconstrained 0
    foreach line [split $text \n] {
        if {![string match "  *" $line]} continue
        set port [$block findBTerm [string trim $line]]
        if {$port ne "NULL" && ([$port getNet] eq "NULL" || [[$port getNet] getITermCount] == 0)} continue
        incr unconstrained
    }
    set unmatched [regexp -all {not found} $::sdc_messages]

    set illegal_macros 0
    set unconnected 0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                incr illegal_macros
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
        }
    }

    set unrouted ""
    if {$routed} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getITermCount] + [$net getBTermCount] < 2} continue
            if {[$net getWire] eq "NULL"} { incr unrouted }
        }
    }
    return [dict create setup_wns_ns $setup hold_wns_ns $hold \
        unconstrained_endpoints $unconstrained unmatched_constraints $unmatched \
        illegal_macros $illegal_macros unconnected_supplies $unconnected \
        unrouted_nets $unrouted]
}

proc write_summary {stage {routed 0} {router_drc ""}} {
    set figures [stage_figures $routed]
    dict set figures router_drc $router_drc
    set lines [list "  \"stage\": \"$stage\""]
    foreach key {setup_wns_ns hold_wns_ns unconstrained_endpoints unmatched_constraints
                 illegal_macros unconnected_supplies unrouted_nets router_drc} {
        lappend lines "  \"$key\": [json_value [dict get $figures $key]]"
    }
    set file [open $::env(REPORTS_DIR)/${stage}_summary.json w]
    puts $file "\{\n[join $lines ",\n"]\n\}"
    close $file
    puts "summary $stage: $figures"
}
