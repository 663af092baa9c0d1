# ============================================================================
# floorplan.tcl
# Outline, tiles, macros, pins and power grid
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }

# ----------------------------------------------------------------------------
# Cell areas by unit
# ----------------------------------------------------------------------------

set srams       {}
set cell_area   0.0
set west_area   0.0
set north_area  0.0
set tile_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams [$inst getName]
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    set cell_area [expr {$cell_area + $area}]
    # A cell counts once, however many patterns match it (the APB bridge's
    # synchronizers match two).
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} { set west_area [expr {$west_area + $area}]; break }
    }
    foreach pattern $north_patterns {
        if {[string match $pattern $name]} { set north_area [expr {$north_area + $area}]; break }
    }
    if {[string match $channel_pattern $name]} { set tile_area [expr {$tile_area + $area}] }
}
set srams [lsort -dictionary $srams]
set sram_count [llength $srams]
if {$sram_count == 0} { error "floorplan: no $sram_master in the netlist" }
set tile_area [expr {$tile_area / $sram_count}]

# A frozen outline scales the unit areas with it.
if {$frozen_cell_area ne ""} {
    set scale      [expr {$frozen_cell_area / $cell_area}]
    set west_area  [expr {$west_area * $scale}]
    set north_area [expr {$north_area * $scale}]
    set tile_area  [expr {$tile_area * $scale}]
    set cell_area  $frozen_cell_area
}

set sram       [[ord::get_db] findMaster $sram_master]
set sram_w     [microns [$sram getWidth]]
set sram_h     [microns [$sram getHeight]]
set site       [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_w     [microns [$site getWidth]]
set row_h      [microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_area [expr {($cell_area + $sram_count * $sram_w * $sram_h) / $core_utilization}]
set core_w    [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_w]
set core_h    [snap [expr {$core_w / $aspect_ratio}] $row_h]
set die_w     [expr {$core_w + 2 * $core_margin_x}]
set die_h     [expr {$core_h + 2 * $core_margin_y}]
set core_x    $core_margin_x
set core_y    $core_margin_y

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
read_timing

# ----------------------------------------------------------------------------
# Bus widths
# ----------------------------------------------------------------------------

# The buses between the channels and the shared units run along the west
# column and the north strip, half of them past the middle of each, so
# their widths follow from the bus count over the tracks that signals take.
proc tracks_per_um {direction} {
    lassign [split $::signal_layers -] low high
    set tech [[ord::get_db] getTech]
    set low  [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    set tracks 0.0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} continue
        if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
        set tracks [expr {$tracks + 1.0 / [microns [$layer getPitch]]}]
    }
    return $tracks
}

set north_buses 0
set west_buses  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set ends {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set end  west
        if {[string match $channel_pattern $name]} { set end channel }
        foreach pattern $north_patterns {
            if {[string match $pattern $name]} { set end north }
        }
        dict set ends $end 1
    }
    if {[dict exists $ends channel] && [dict exists $ends north]} { incr north_buses }
    if {[dict exists $ends channel] && [dict exists $ends west]}  { incr west_buses }
}

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------

set columns    [expr {int(ceil(double($sram_count) / $tile_rows))}]
set west_w     [expr {max($west_min_width, $west_area / ($west_density * $core_h))}]
set west_w     [expr {max($west_w, $west_buses / 2.0 / ([tracks_per_um VERTICAL] * $route_share))}]
set west_w     [snap $west_w $site_w]
set channel_w  [expr {($core_w - $west_w - $columns * $sram_w) / $columns}]
set channel_w  [expr {floor($channel_w / $site_w) * $site_w}]
if {$channel_w < $channel_min} {
    error "floorplan: channels of [format %.1f $channel_w] um, under $channel_min um"
}

set north_h    [expr {max($north_min_height, $north_area / ($north_density * ($core_w - $west_w)))}]
set north_h    [expr {max($north_h, $north_buses / 2.0 / ([tracks_per_um HORIZONTAL] * $route_share))}]
set band_sram  [expr {$sram_h + 2 * $macro_halo}]
set logic_h    [expr {($core_h - $north_h - $tile_rows * $band_sram) / $tile_rows}]
set tile_w     [expr {$sram_w + $channel_w}]
set tile_use   [expr {$tile_area / ($tile_w * $logic_h)}]
if {$tile_use > $logic_density_max} {
    error "floorplan: tile logic at [format %.2f $tile_use] of its row, over $logic_density_max"
}

puts [format "floorplan: core %.1f x %.1f um, cells %.0f um2, %d SRAMs" $core_w $core_h $cell_area $sram_count]
puts [format "floorplan: buses %d west, %d north" $west_buses $north_buses]
puts [format "floorplan: west column %.1f um, channels %.1f um, north strip %.1f um" $west_w $channel_w $north_h]
puts [format "floorplan: cells %.0f um2 in the west column, %.0f um2 in the north strip" $west_area $north_area]
puts [format "floorplan: logic rows %.1f um, tile logic at %.2f of its row" $logic_h $tile_use]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_top   [expr {$core_y + $core_h}]
set core_right [expr {$core_x + $core_w}]
set index 0
foreach name $srams {
    set row    [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    incr index

    set x [expr {$core_x + $west_w + $column * $tile_w}]
    if {$core_right - ($x + $sram_w + $macro_halo) < $row_min_height} {
        set x [expr {$core_right - $sram_w}]
    }

    set bottom [expr {$core_y + $row * ($logic_h + $band_sram) + $logic_h + $macro_halo}]
    set top    [expr {$bottom + $sram_h}]
    set top    [expr {round(($top - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
    if {$core_top - ($top + $macro_halo) < $row_min_height} {
        set top $core_top
    }
    set y [snap [expr {$top - $sram_h}] 0.005]

    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the placer out of the channels between SRAMs, whose
# mouths otherwise overflow in global routing.
foreach name $srams {
    set box    [[$block findInst $name] getBBox]
    set left   [expr {[microns [$box xMax]] + $macro_halo}]
    set lower  [expr {[microns [$box yMin]] - $macro_halo}]
    set upper  [expr {[microns [$box yMax]] + $macro_halo}]
    set right  $core_right
    foreach other $srams {
        set other_box [[$block findInst $other] getBBox]
        set other_x   [microns [$other_box xMin]]
        if {$other_x > $left && abs([microns [$other_box yMin]] - [microns [$box yMin]]) < 1.0} {
            set right [expr {min($right, $other_x - $macro_halo)}]
        }
    }
    if {$right - $left > $site_w} {
        create_blockage -soft -region [list $left $lower $right [expr {min($upper, $core_top)}]]
    }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each channel goes to the logic row below its own SRAM, and the shared
# units to the west column and the north strip. The regions steer global
# placement, which removes them.
proc make_region {name box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    return [odb::dbGroup_create $region $name]
}

set groups {}
set sram_tops {}
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    lappend sram_tops [microns [$box yMax]]
}
set top_row_top [tcl::mathfunc::max {*}$sram_tops]

set index 0
foreach name $srams {
    set box    [[$block findInst $name] getBBox]
    set left   [microns [$box xMin]]
    set lower  $core_y
    foreach other $srams {
        set other_box [[$block findInst $other] getBBox]
        if {[$other_box xMin] == [$box xMin] && [$other_box yMax] < [$box yMin]} {
            set lower [expr {max($lower, [microns [$other_box yMax]] + $macro_halo)}]
        }
    }
    set right  [expr {min($core_right, $left + $tile_w)}]
    set upper  [expr {[microns [$box yMin]] - $macro_halo}]
    set prefix [unit_prefix $name].
    dict set groups $prefix [make_region tile_$index [list $left $lower $right $upper]]
    incr index
}
set west_group  [make_region west_column [list $core_x $core_y [expr {$core_x + $west_w}] $core_top]]
set north_group [make_region north_strip [list [expr {$core_x + $west_w}] [expr {$top_row_top + $macro_halo}] $core_right $core_top]]

# Rows outside every region take no cells, so the top module's own cells
# join the west column, beside the units that drive most of them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set prefix [unit_prefix $name].
    set group  $west_group
    if {[dict exists $groups $prefix]} {
        set group [dict get $groups $prefix]
    }
    foreach pattern $north_patterns {
        if {[string match $pattern $name]} { set group $north_group }
    }
    $group addInst $inst
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/grid.tcl
source flow/pins.tcl

save_stage 1_floorplan
