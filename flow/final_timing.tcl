# ============================================================================
# final_timing.tcl
# Timing of the final layout on extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/5_final.odb

# The parasitics come from the open extractor with the kit's rules and cut
# resistances, as sign-off extracts them. The router's own extraction read
# about 7% more capacitance on most nets and 15% less on the clock root, so
# the flow's final slack had been 0.13 ns worse than sign-off's.
foreach corner {slow fast} {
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

# Where long nets get planned repeaters, the worst paths with their input
# pins give the delay per mm of each long wire.
if {$repeater_spacing > 0} {
    report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 3.0 -fields {input_pins} > $reports/5_final_crossings.rpt
}

# The ECO names its own summary and router report.
set stage final
set drc_report $reports/4_trim_drc.rpt
if {[info exists ::env(SUMMARY_STAGE)]} { set stage $::env(SUMMARY_STAGE) }
if {[info exists ::env(DRC_REPORT)]} { set drc_report $::env(DRC_REPORT) }
write_summary $stage 1 [router_violations $drc_report]
