# ============================================================================
# final.tcl
# Fill, views and change counts
# ============================================================================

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
# Change counts
# ----------------------------------------------------------------------------

set changes [eco_changes]
set frozen_count [dict size $frozen_cells]
set share [expr {100.0 * [dict get $changes changed] / $frozen_count}]

set lines {}
lappend lines [format "%-28s %10s" "Frozen standard cells" $frozen_count]
dict for {family count} $replaced {
    lappend lines [format "%-28s %10d" "Replaced $family" $count]
}
lappend lines [format "%-28s %10d" "Clock repeaters removed" [llength $clock_removed]]
foreach kind {removed added resized moved} {
    lappend lines [format "%-28s %10d" "Cells $kind" [llength [dict get $changes $kind]]]
}
lappend lines [format "%-28s %10d" "Cells changed" [dict get $changes changed]]
lappend lines [format "%-28s %9.3f%%" "Changed share" $share]
lappend lines [format "%-28s %9.1f%%" "Limit" $eco_change_limit_pct]
lappend lines [format "%-28s %10d" "Nets routed again" [llength $touched]]
lappend lines [format "%-28s %10d" "Router violations" $router_drc]
lappend lines ""
lappend lines [format "%-28s %10s %10s" "Timing, ns" "frozen" "repaired"]
foreach {name value} $repaired_timing {
    lappend lines [format "%-28s %10s %10s" $name [dict get $frozen_timing $name] $value]
}

set file [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $file [join $lines \n]
close $file
foreach line $lines { puts "eco: $line" }
