# ============================================================================
# run.tcl
# Kit-update ECO on the frozen routed database
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl

foreach name {ECO_START KIT_UPDATE_DIR RESULTS_DIR REPORTS_DIR} {
    if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
file mkdir $::env(REPORTS_DIR)

foreach step $eco_steps { eco_step $step }

# ----------------------------------------------------------------------------
# Step times
# ----------------------------------------------------------------------------

set total 0.0
set file [open $::env(REPORTS_DIR)/eco_steps.rpt w]
foreach {step seconds} $eco_step_times {
    puts $file [format "%-12s %8.1f s" $step $seconds]
    set total [expr {$total + $seconds}]
}
puts $file [format "%-12s %8.1f s" total $total]
close $file
puts [format "eco: done in %.1f s" $total]
