# ============================================================================
# final.tcl
# Filler cells, final views and extracted timing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/4_route.odb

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

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

dict for {corner rules} $extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_final_$corner.spef
}
dict for {corner rules} $extraction_rules {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_final_$corner.spef
}
set ::clock_tree_built 1
read_timing

set reports $::env(REPORTS_DIR)
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
with_test_inputs_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_electrical.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/5_final_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/5_final_hold.rpt

write_summary final 1 [router_violations $reports/4_route_drc.rpt]
