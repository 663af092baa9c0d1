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

