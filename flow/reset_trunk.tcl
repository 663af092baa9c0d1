# ============================================================================
# reset_trunk.tcl
# Reset distribution by rows and tiles
# ============================================================================

set reset_master [[ord::get_db] findMaster $reset_trunk_buffer]

proc reset_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::reset_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::reset_trunk_cells $inst
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

# Repeaters every reset_repeater_spacing um along the way from one trunk
# cell to the next, horizontal leg first, returning the net that reaches the
# far end. Their nets are kept from repair too, which had strung 35 buffers
# of its own over 4.5 mm against neighbours that could flip the net.
proc reset_leg {name from_x from_y to_x to_y input} {
    set spacing [expr {$::reset_repeater_spacing * $::dbu}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$spacing <= 0 || $length <= $spacing} { return $input }
    set count [expr {int(ceil($length / double($spacing))) - 1}]
    set net $input
    lappend ::reset_leg_nets $input
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / double($count + 1)}]
        set run [expr {abs($to_x - $from_x)}]
        if {$along <= $run} {
            set x [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y >= $from_y ? $along - $run : $run - $along)}]
        }
        set net [reset_buffer ${name}_leg_$index $x $y $net]
        lappend ::reset_leg_nets $net
    }
    return $net
}

proc grid_index {value edges} {
    set index 0
    foreach edge $edges { if {$value >= $edge} { incr index } }
    return $index
}

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# Columns start at the SRAMs' west edges and rows end at their tops, so
# the west column, each tile and the north strip get a region of their own.
set column_edges {}
set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend column_edges [$box xMin]
    lappend row_edges [$box yMax]
}
set column_edges [lsort -integer -unique $column_edges]
set row_edges    [lsort -integer -unique $row_edges]
set core         [$block getCoreArea]
set spine_x      [expr {([$core xMin] + [lindex $column_edges 0]) / 2}]

# ----------------------------------------------------------------------------
# Trunk for each synchronized reset
# ----------------------------------------------------------------------------

# Repair strung the core reset net into chains of up to 30 buffers that
# wandered across the die, whose far ends missed recovery by up to 0.37 ns
# on the trial tree. Each region gets its own buffer at the middle of its
# pins and each row a driver on the west column, so that every pin is three
# buffers from the synchronizer before repair builds the local trees. The
# trunk buffers are kept from repair, which had moved and bypassed them;
# repair may still add repeaters along their nets.
set reset_trunk_cells {}
set reset_leg_nets {}
foreach source $reset_trunk_sources {
    set net ""
    foreach inst [$block getInsts] {
        if {![string match $source.* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$net eq "" || [[$iterm getNet] getITermCount] > [$net getITermCount]} { set net [$iterm getNet] }
        }
    }
    if {$net eq ""} { error "reset_trunk: no net driven from $source" }
    set name [string map {. _} [string trimright $source .]]

    set regions {}
    set driver_xy {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set driver_xy [list $x $y]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend regions [list [grid_index $y $row_edges] [grid_index $x $column_edges]] $iterm
    }
    if {[dict size $regions] < 2} { error "reset_trunk: $source reaches [dict size $regions] region" }

    lassign $driver_xy driver_x driver_y
    set root [reset_buffer ${name}_root $driver_x $driver_y $net]
    foreach {key iterms} $regions { foreach iterm $iterms { $iterm disconnect } }

    set rows {}
    foreach key [lsort -index 0 -integer [dict keys $regions]] { dict lappend rows [lindex $key 0] $key }
    dict for {row keys} $rows {
        set row_y 0.0
        set count 0
        foreach key $keys {
            foreach iterm [dict get $regions $key] {
                set row_y [expr {$row_y + [lindex [[$iterm getInst] getLocation] 1]}]
                incr count
            }
        }
        set rib_y [expr {$row_y / $count}]
        set rib_input [reset_leg ${name}_row_$row $driver_x $driver_y $spine_x $rib_y $root]
        set rib [reset_buffer ${name}_row_$row $spine_x $rib_y $rib_input]

        foreach key $keys {
            set iterms [dict get $regions $key]
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $iterms]
            set tile_x [expr {$sum_x / $count}]
            set tile_y [expr {$sum_y / $count}]
            set tile_input [reset_leg ${name}_tile_[join $key _] $spine_x $rib_y $tile_x $tile_y $rib]
            set tile [reset_buffer ${name}_tile_[join $key _] $tile_x $tile_y $tile_input]
            foreach iterm $iterms { $iterm connect $tile }
            puts [format "reset_trunk: %s row %d column %d, %5d pins" $name {*}$key $count]
        }
    }
}
global_connect
foreach inst $reset_trunk_cells { $inst setDoNotTouch 1 }
foreach net [lsort -unique $reset_leg_nets] { $net setDoNotTouch 1 }
