# ============================================================================
# settings_row_min.tcl
# Row minimum above the case's narrowest band
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set row_min_height    12.0
