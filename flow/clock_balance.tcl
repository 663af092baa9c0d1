# ============================================================================
# clock_balance.tcl
# Padding of early tap branches into the skew window
# ============================================================================

proc sta_pin {iterm} {
    get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# Sinks are register clock pins and SRAM clock pins below a branch.
proc branch_sinks {net} {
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
        foreach pin {X Y GCLK} {
            set output [$inst findITerm $pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[branch_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Each branch is named by its output net, behind a gate or a split
# buffer, which keeps its name as pads are added after its driver.
set branches {}
foreach iterm $branch_pins {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} { set output [$inst findITerm X] }
    set net [$output getNet]
    set sinks [lmap sink [branch_sinks $net] { sta_pin $sink }]
    if {[llength $sinks]} { dict set branches $net $sinks }
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# A branch whose mean arrival lies more than the window before the target
# gets one pad behind its gate or split buffer per round, where the edge is
# sharp. The target lies a little before the latest branch of the bare
# tree. A pad adds 0.2 to 0.35 ns, and several pads at once had overshot
# the latest branch by 0.2 ns. The target stays where the first round put
# it, so that a branch that overshoots is not chased.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set pad_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set means {}
    dict for {output sinks} $branches { dict set means $output [mean_arrival $sinks] }
    set ordered [lsort -stride 2 -index 1 -real -decreasing $means]
    lassign [lrange $ordered 0 1] latest_net latest
    set earliest [lindex $ordered end]
    if {$round == 0} {
        set target [expr {$latest - $balance_target_offset}]
        set report [open $::env(REPORTS_DIR)/3_cts_branches.rpt w]
        foreach {output mean} $ordered {
            puts $report [format "%7.3f %5d %s" $mean [llength [dict get $branches $output]] [$output getName]]
        }
        close $report
    }
    puts [format "clock_balance: round %d, branch means %.3f to %.3f ns, latest %s" \
        $round $earliest $latest [$latest_net getName]]

    set padded 0
    dict for {output mean} $means {
        if {$target - $mean <= $balance_window} continue
        set driver [$output getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell $balance_buffer -net [get_nets [$output getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_pad_$pad_count -net_name clock_pad_$pad_count
        incr pad_count
        incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
}
puts "clock_balance: $pad_count pad buffers"
