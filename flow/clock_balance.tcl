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

# A branch whose mean arrival lies more than the window before the latest
# branch of the bare tree gets pads behind its gate or split buffer, where
# the edge is sharp. A pad adds roughly 0.2 to 0.4 ns, so each round pads
# for 0.4 ns and the rounds close the rest. The target stays the first
# latest mean, so that a branch that overshoots is not chased.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set pad_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set means {}
    dict for {output sinks} $branches { dict set means $output [mean_arrival $sinks] }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$round == 0} { set target $latest }
    puts [format "clock_balance: round %d, branch means %.3f to %.3f ns" $round $earliest $latest]

    set padded 0
    dict for {output mean} $means {
        set gap [expr {$target - $mean}]
        if {$gap <= $balance_window} continue
        set driver [$output getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set index 0} {$index < max(1, int($gap / 0.4))} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -net [get_nets [$output getName]] \
                -location $location -buffer_name clock_pad_$pad_count -net_name clock_pad_$pad_count
            incr pad_count
        }
        incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
}
puts "clock_balance: $pad_count pad buffers"
