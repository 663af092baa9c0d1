# ============================================================================
# settings_scan_chains.tcl
# More core-clock chains than the stitch made
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set scan_core_chains  3
