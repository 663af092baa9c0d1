# ============================================================================
# pnr_hooks.tcl
# Options of laypnr's own, added to the layout steps
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless it is bounded.
lappend cts_options -max_skew $cts_skew_bound

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

# set_routing_layers -clock leaves out clock nets that reach a clock pin, so
# the segment nets into the gates could take met1 runs of over 100 um. Where
# the settings give trunk layers, the trunk nets get them by name.
if {$trunk_layers ne ""} {
    foreach pattern $trunk_nets {
        set nets [get_nets -quiet $pattern]
        if {[llength $nets]} { set_net_routing -layers $trunk_layers $nets }
    }
}

# ----------------------------------------------------------------------------
# Trunk lengths
# ----------------------------------------------------------------------------

# A north-strip segment net went round under the top SRAM row, 0.9 mm
# longer, where the strip's tracks were taken. With a length margin in the
# settings each trunk net is held to its pins' half perimeter and that
# margin, which also routes it ahead of the signal nets.
if {[info exists trunk_length_margin] && $trunk_length_margin ne ""} {
    set trunk_block [ord::get_db_block]
    set trunk_dbu [$trunk_block getDbUnitsPerMicron]
    foreach pattern $trunk_nets {
        foreach net [get_nets -quiet $pattern] {
            set db_net [$trunk_block findNet [get_full_name $net]]
            set xs {}
            set ys {}
            foreach iterm [$db_net getITerms] {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] < 2} continue
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($trunk_dbu)}]
            set_net_routing -max_length [expr {max(50.0, $span * (1.0 + $trunk_length_margin))}] $net
        }
    }
}
