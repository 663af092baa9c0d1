# ============================================================================
# settings_tile_density.tcl
# Tile density limit under the case's tiles
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set logic_density_max 0.35
