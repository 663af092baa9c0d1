# ============================================================================
# load.tcl
# Frozen database, kit update and scaled parasitics
# ============================================================================

set_thread_count $eco_thread_count
read_kit {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]

source [kit_update_file dont_use.tcl]
if {![llength $kit_update_dont_use]} { error "eco: the kit update bans no cell" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every wire of the frozen layout is extracted with the kit update's rules
# by the open extractor before this session, as sign-off extracts. Nets
# that the edits make or change have no extracted wire until the final
# extraction, so they are estimated from the scaled layer RC that
# eco_timing applies.
foreach corner [dict keys $eco_rules] {
    set spef $::env(RESULTS_DIR)/frozen_$corner.spef
    if {![file exists $spef]} { error "eco: missing parasitics $spef" }
    read_spef -corner $corner $spef
}
eco_timing

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

lassign [eco_snapshot] frozen_cells frozen_nets
set frozen_timing [timing_figures]
puts "eco: frozen layout, [dict size $frozen_cells] standard cells"
puts "eco: frozen layout under the kit update, $frozen_timing"

set banned [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $kit_update_dont_use} { dict incr banned $master }
}
dict for {master count} $banned { puts [format "eco: frozen %-32s %5d" $master $count] }
