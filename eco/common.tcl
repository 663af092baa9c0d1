# ============================================================================
# common.tcl
# Procedures shared by the ECO steps
# ============================================================================

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

set eco_step_times {}

proc eco_step {name} {
    set start [clock milliseconds]
    puts "eco: step $name"
    uplevel #0 [list source eco/$name.tcl]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend ::eco_step_times $name $seconds
    puts [format "eco: step %s took %.1f s" $name $seconds]
}

proc kit_update_file {name} {
    set path [file join $::env(KIT_UPDATE_DIR) $name]
    if {![file exists $path]} { error "eco: kit update file $path is missing" }
    return $path
}

# The SDC is read again whenever the clock tree changes, since port budgets
# follow the mean clock arrival. Reading it restores the platform's wire
# values, so the kit update's layer RC is applied after it.
proc eco_timing {} {
    set ::clock_tree_built 1
    read_timing
    source [kit_update_file layer_rc.tcl]
    set_dont_use $::kit_update_dont_use
    set_dont_use $::hold_dont_use
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

# Filler, decap and tap cells carry no logic and are left out of every count.
proc counted_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach pattern {*__fill_* *__decap_* *__tapvpwrvgnd_*} {
        if {[string match $pattern [$master getName]]} { return 0 }
    }
    return 1
}

proc cell_state {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[counted_cell $inst]} { dict set cells [$inst getName] [cell_state $inst] }
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[signal_net $net]} { dict set nets [$net getName] [net_pins $net] }
    }
    return [list $cells $nets]
}

# ----------------------------------------------------------------------------
# Changes against the frozen state
# ----------------------------------------------------------------------------

proc eco_changes {} {
    set removed {}
    set added {}
    set resized {}
    set moved {}
    set present [dict create]
    foreach inst [$::block getInsts] {
        if {![counted_cell $inst]} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::frozen_cells $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $::frozen_cells $name] master x y orient
        lassign [cell_state $inst] new_master new_x new_y new_orient
        if {$new_master ne $master} { lappend resized $name }
        if {$new_x != $x || $new_y != $y || $new_orient ne $orient} { lappend moved $name }
    }
    dict for {name state} $::frozen_cells {
        if {![dict exists $present $name]} { lappend removed $name }
    }
    set changed [expr {[llength $removed] + [llength $added]
                       + [llength [lsort -unique [concat $resized $moved]]]}]
    dict create removed $removed added $added resized $resized moved $moved changed $changed
}

# Nets whose pins changed, or that reach a cell that was added, resized or
# moved, lose their wires and are routed again.
proc touched_nets {} {
    set changes [eco_changes]
    set cells [lsort -unique [concat [dict get $changes added] [dict get $changes resized] \
        [dict get $changes moved]]]
    set nets [dict create]
    foreach name $cells {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} { dict set nets [$net getName] $net }
        }
    }
    foreach net [$::block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $::frozen_nets $name] || [dict get $::frozen_nets $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    dict values $nets
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check side} {setup -max hold -min} {
            lappend figures ${check}_wns_$corner [format %.3f [worst_slack $side -corner $corner]]
            lappend figures ${check}_tns_$corner [format %.3f [total_negative_slack $side -corner $corner]]
        }
    }
    return $figures
}
