# ============================================================================
# place.tcl
# Global and detailed placement of heze_sqm
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit
read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {box} { expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu} }

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placer density
# ----------------------------------------------------------------------------

# The target follows from the floorplan: cell area over the rows that lie
# outside the channel blockages, with a margin, capped at the tile limit.
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [area_of [$row getBBox]]}] }
set blocked_area 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { set blocked_area [expr {$blocked_area + [area_of [$blockage getBBox]]}] }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_area [expr {$cell_area + [area_of [[$inst getMaster] getPlacementBoundary]]}]
}
set row_use       [expr {$cell_area / ($row_area - $blocked_area)}]
set place_density [expr {min($logic_density_max, $row_use + $density_margin)}]
puts [format "place: cells %.0f um2 over %.0f um2 of free rows (%.3f), density %.3f" \
    $cell_area [expr {$row_area - $blocked_area}] $row_use $place_density]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The unit regions steer this step only. The placer's own buffering is left
# out, since its buffers belong to no region and would be pushed outside all
# of them; repair below buffers with the regions gone.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0

foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source flow/scan_stitch.tcl
if {[llength $reset_trunk_sources]} { source flow/reset_trunk.tcl }

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# Long nets get repeaters of the planned sizes at the planned spacing
# before any other repair, so that later repairs find their slew met.
if {$repeater_spacing > 0} {
    set other_buffers {}
    foreach cell [get_lib_cells $repeater_family] {
        if {[get_name $cell] ni $repeater_buffers} { lappend other_buffers [get_name $cell] }
    }
    set other_buffers [lsort -unique $other_buffers]
    set_dont_use $other_buffers
    with_test_inputs_free { repair_design -max_wire_length $repeater_spacing }
    unset_dont_use $other_buffers
}

repair_electrical

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair comes last, since improving the placement after it took the
# register read path from -0.38 to -1.05 ns.
estimate_parasitics -placement
repair_timing -setup
# Timing repair leaves slew and load misses on the logic it rebuilds, and
# their repair slows the reset tree again, so both run twice.
repair_electrical
repair_timing -setup
repair_electrical
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_design_area
report_wns
report_tns
report_worst_slack -min
with_test_inputs_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/2_place_paths.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end \
    -slack_max 0.0 > $reports/2_place_ends.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format json \
    -slack_max 0.5 > $reports/2_place_paths.json

save_stage 2_place
save_netlist 2_place
write_summary place
