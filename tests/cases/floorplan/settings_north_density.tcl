# ============================================================================
# settings_north_density.tcl
# North strip density under the case's
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set north_density     0.10
