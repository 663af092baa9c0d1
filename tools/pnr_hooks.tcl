# ============================================================================
# pnr_hooks.tcl
# Options of laypnr's own, added to the layout steps
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless it is bounded.
lappend cts_options -max_skew $cts_skew_bound
