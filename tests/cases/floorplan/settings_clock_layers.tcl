# ============================================================================
# settings_clock_layers.tcl
# Clock layers outside the signal layers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set clock_layers      met4-met5
