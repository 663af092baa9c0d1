# ============================================================================
# route.tcl
# Touched nets routed again, antennas and router check
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------

set touched [touched_nets]
set wires_removed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_removed
    }
}
puts "eco: [llength $touched] nets touched, $wires_removed wires removed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set router_drc [router_violations $drc_report]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# One round of diodes at most. Only the diodes move in legalization, and
# their nets are routed again.
set antenna_report $::env(REPORTS_DIR)/eco_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
    puts "eco: $antennas antenna violations, one repair round"
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    source eco/legalize.tcl
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    set router_drc [router_violations $drc_report]
    set antennas [check_antennas -report_file $antenna_report]
}

puts "eco: $router_drc router violations, $antennas antenna violations"
if {$router_drc > 0 || $antennas > 0} {
    write_db $::env(RESULTS_DIR)/eco_route_failed.odb
    error "eco: routing left $router_drc violations and $antennas antenna violations"
}
