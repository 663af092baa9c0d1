# ============================================================================
# settings_frozen.tcl
# Frozen cell area above the one that fixed the outline
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set frozen_cell_area  3100
