# ============================================================================
# settings_scan_plain.tcl
# A flop kept out of the chains that the stitch scanned
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set scan_plain_patterns {*.state_q?1?}
