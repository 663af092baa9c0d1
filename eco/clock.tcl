# ============================================================================
# clock.tcl
# Late core clock branches shortened
# ============================================================================

# ----------------------------------------------------------------------------
# Sinks and branches
# ----------------------------------------------------------------------------

# Sinks are the edge-triggered registers of core_clk and the SRAM clock
# pins, as the insertion and skew script counts them.
proc core_clock_sinks {} {
    set sinks [all_registers -clock $::clock_port -edge_triggered -clock_pins]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] \
                     -filter "name =~ clk*"] {
        lappend sinks $pin
    }
    return $sinks
}

proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# The clock input of a tree cell: buffers have A, clock gates CLK.
proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# A repeater is a clock buffer in a chain: its input net feeds it alone,
# and its output drives one other clock buffer. The pads that balanced the
# early branches are such chains.
proc lone_load {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 2} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_buffer {inst} {
    expr {$inst ne "NULL" && [lsearch -exact $::clock_sizes [[$inst getMaster] getName]] >= 0}
}

proc repeater {inst} {
    if {![clock_buffer $inst] || [$inst getName] eq $::clock_root_instance} { return 0 }
    if {[lone_load [[$inst findITerm A] getNet]] ne $inst} { return 0 }
    clock_buffer [lone_load [[$inst findITerm X] getNet]]
}

# The repeater nearest the root on the path from a leaf net, or none.
proc first_repeater {net} {
    set found ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "NULL"} break
        if {[repeater $inst]} { set found $inst }
        set net [$input getNet]
    }
    return $found
}

# The repeater's load moves to its input net, which keeps its name.
proc remove_repeater {inst} {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} { set load $iterm }
    }
    odb::dbInst_destroy $inst
    $load connect $input_net
    odb::dbNet_destroy $output_net
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round takes one repeater out of every branch whose sinks arrive
# after the target. A repeater costs 0.2 to 0.3 ns. Buffers are not made
# larger: the larger cell loads the stage before it and is moved in
# legalization, and on this tree that made the late branches later.
set clock_removed {}
for {set round 0} {$round < $clock_rounds} {incr round} {
    set latest 0.0
    set earliest ""
    set late_nets [dict create]
    foreach pin [core_clock_sinks] {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$arrival > $clock_insertion_target} {
            set net [[$block findITerm [get_full_name $pin]] getNet]
            dict set late_nets [$net getName] $net
        }
    }
    puts [format "eco: clock round %d, insertion %.3f ns, skew %.3f ns, %d late leaf nets" \
        $round $latest [expr {$latest - $earliest}] [dict size $late_nets]]
    if {$latest <= $clock_insertion_target} break

    set repeaters [dict create]
    dict for {name net} $late_nets {
        set inst [first_repeater $net]
        if {$inst ne ""} { dict set repeaters [$inst getName] $inst }
    }
    if {![dict size $repeaters]} {
        puts "eco: clock, no repeater left on the late branches"
        break
    }
    dict for {name inst} $repeaters {
        remove_repeater $inst
        lappend clock_removed $name
        puts "eco: clock, $name removed"
    }
}
puts "eco: clock, [llength $clock_removed] repeaters removed"

# ----------------------------------------------------------------------------
# Tree roots beside their gates
# ----------------------------------------------------------------------------

# A leaf tree's root buffer stands at the middle of its sinks, up to 250 um
# from the gate at the tap, and a clock gate drives that wire far more
# slowly than the root buffer does. Every branch later than a target below
# the pads' target has its root buffer moved beside the gate or buffer that
# drives it. Moved only on the branches late after the pads, the next
# branches set an insertion delay 26 ps over the limit after extraction;
# moved on every branch over 4.25 ns, they made hold repair add 3,665
# buffers, for a changed share of 4.2%.
proc tree_root {net} {
    set root ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clkbuf_0_* [$inst getName]]} { set root $inst; break }
        set input [clock_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $root
}

set roots_moved {}
set late_nets [dict create]
foreach pin [core_clock_sinks] {
    if {[get_property $pin arrival_max_rise] > $clock_root_target} {
        set net [[$block findITerm [get_full_name $pin]] getNet]
        dict set late_nets [$net getName] $net
    }
}
set roots [dict create]
dict for {name net} $late_nets {
    set root [tree_root $net]
    if {$root ne ""} { dict set roots [$root getName] $root }
}
dict for {name root} $roots {
    set driver [[[$root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    $root setLocation [expr {$x + [[[$driver getInst] getMaster] getWidth]}] $y
    lappend roots_moved $name
    puts "eco: clock, $name moved beside [[$driver getInst] getName]"
}
puts "eco: clock, [llength $roots_moved] tree roots moved"

# Port budgets follow the mean clock arrival, which has moved.
eco_timing
