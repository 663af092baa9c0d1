# ============================================================================
# settings_channel_min.tcl
# Channel minimum above the case's channels
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set channel_min       20.0
