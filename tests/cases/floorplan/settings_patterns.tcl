# ============================================================================
# settings_patterns.tcl
# A north-strip pattern that matches no cell
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

lappend north_patterns u_core.u_spare*
