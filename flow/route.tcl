# ============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/3_cts.odb
set ::clock_tree_built 1
read_layer_rc
estimate_parasitics -placement
read_timing
set_dont_use $hold_dont_use

set route_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Lower layers keep room for pin access. Met3 and met4 carry the buses
# across the SRAM rows and need nearly all their tracks.
foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_masters -left 1 -right 1
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $::env(REPORTS_DIR)/4_route_congestion.rpt {*}$route_options

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format json \
    -slack_max 0.5 > $::env(REPORTS_DIR)/4_groute_paths.json
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
with_test_inputs_free { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement
global_route -end_incremental {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna repair can load a net with diodes and gates past its slew limit,
# so electrical repair runs once more on the new routes.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental {*}$route_options
check_placement

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/4_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set router_drc [router_violations $drc_report]
puts "route: $router_drc violations left"
check_antennas -report_file $::env(REPORTS_DIR)/4_route_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage 4_route
save_netlist 4_route

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
with_test_inputs_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_route_electrical.rpt
}
write_summary route 1 $router_drc
