# ============================================================================
# settings_level.tcl
# Settings of another level than the DEFs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set design_top        other_top
