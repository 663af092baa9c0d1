# ============================================================================
# settings_west_density.tcl
# West column density under the case's
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set west_density      0.20
