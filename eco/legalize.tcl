# ============================================================================
# legalize.tcl
# Placement of new and resized cells only
# ============================================================================

# Every cell that kept its master and place is locked, so that the placer
# moves only new and resized cells, and is released afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![counted_cell $inst]
        || ([dict exists $frozen_cells $name] && [dict get $frozen_cells $name] eq [cell_state $inst])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked for legalization"

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
