# ============================================================================
# settings_margin.tcl
# No density margin over the core utilization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set density_margin    0.0
