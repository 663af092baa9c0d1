# ============================================================================
# settings_error.tcl
# Settings that stop with an error
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set tile_rows         [expr {2 +}]
