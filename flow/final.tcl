# ============================================================================
# final.tcl
# Filler cells and final views
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/4_trim.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's
# patches from the database.
save_stage 5_final
save_netlist 5_final
