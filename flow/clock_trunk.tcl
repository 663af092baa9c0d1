# ============================================================================
# clock_trunk.tcl
# Core clock spine, ribs and tile taps
# ============================================================================

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $cts_root_buffer]
set split_master [$db findMaster $trunk_split_buffer]

proc um {value} { expr {round($value * $::dbu)} }

proc trunk_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Tile columns and rows follow the SRAMs. A rib runs along the middle of
# each logic row and of the north strip, and a tile's tap stands at the
# middle of its logic row.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set sram_tiles {}
set column_lefts {}
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend column_lefts [expr {[$box xMin] / double($dbu)}]
    lappend row_bottoms [expr {[$box yMin] / double($dbu)}]
    lappend row_tops [expr {[$box yMax] / double($dbu)}]
    dict set sram_tiles [unit_prefix [$inst getName]] [list [$box xMin] [$box yMin]]
}
set column_lefts [lsort -real -unique $column_lefts]
set row_bottoms  [lsort -real -unique $row_bottoms]
set row_tops     [lsort -real -unique $row_tops]

set tap_columns {}
foreach left $column_lefts right [concat [lrange $column_lefts 1 end] $core_right] {
    lappend tap_columns [expr {($left + $right) / 2.0}]
}
set rib_rows {}
set lower $core_bottom
foreach bottom $row_bottoms top $row_tops {
    lappend rib_rows [expr {($lower + $bottom - $macro_halo) / 2.0}]
    set lower [expr {$top + $macro_halo}]
}
lappend rib_rows [expr {($lower + $core_top) / 2.0}]
set spine_x [expr {[lindex $column_lefts 0] - $macro_halo - $trunk_inset}]

# ----------------------------------------------------------------------------
# Spine and ribs
# ----------------------------------------------------------------------------

# A millimetre of met4 adds about 12 ps at the slow corner, where a clock
# buffer costs 0.3 to 0.5 ns, so the trunk has few stages: the root, which
# drives the whole spine, a rib driver on the spine for each row, and one
# segment buffer for each tile, halfway between the spine and its tap. A
# rib driven from the spine alone over three tiles reached 0.88 ns of slew
# at its far taps, over the 0.75 ns limit, and a repeater for the far tile
# only made its taps a stage later than the rest. With a segment buffer
# for every tile each tap is three stages from the pin and no net of the
# trunk is longer than about 1.2 mm.
set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }

# With spine_count above one, the rows are shared in order among that many
# spine nets, each driven from its own root buffer stacked above the first.
# One clkbuf_16 over heze_sqm12's whole spine, 2.5 mm routed, gave 0.754 ns
# of slew at the top rib driver.
set root_x [expr {max($pin_x / double($dbu), $core_left)}]
set spines [list [trunk_buffer $trunk_master clock_root $root_x $core_bottom $clock_net]]
for {set index 1} {$index < $spine_count} {incr index} {
    lappend spines [trunk_buffer $trunk_master clock_root_$index $root_x \
        [expr {$core_bottom + 2 * $index * $trunk_inset}] $clock_net]
}

# A spine listed in spine_repeaters gets a repeater halfway to its first
# rib. The north strip's spine alone, 2.53 mm with 62% of its 0.53 pF in
# coupling to the west column's buses, gave 0.89 ns of slew at its rib.
foreach index $spine_repeaters {
    set spine_rows {}
    for {set row 0} {$row < [llength $rib_rows]} {incr row} {
        if {$row * [llength $spines] / [llength $rib_rows] == $index} { lappend spine_rows [lindex $rib_rows $row] }
    }
    set half_y [expr {($core_bottom + 2 * $index * $trunk_inset + [lindex $spine_rows 0]) / 2.0}]
    lset spines $index [trunk_buffer $trunk_master clock_root_${index}_repeater $root_x $half_y [lindex $spines $index]]
}

set taps {}
set row 0
foreach rib_y $rib_rows {
    set spine [lindex $spines [expr {$row * [llength $spines] / [llength $rib_rows]}]]
    set rib [trunk_buffer $trunk_master clock_rib_$row $spine_x $rib_y $spine]
    set column 0
    foreach tap_x $tap_columns {
        set segment_x [expr {($spine_x + $tap_x) / 2.0}]
        set segment [trunk_buffer $trunk_master clock_rib_${row}_$column $segment_x \
            [expr {$rib_y + 2 * $trunk_inset}] $rib]
        if {$column == 0} {
            dict set taps west_$row [list [expr {$spine_x + $trunk_inset}] $rib_y $segment]
        }
        dict set taps tile_${row}_$column [list $tap_x $rib_y $segment]
        incr column
    }
    incr row
}

# ----------------------------------------------------------------------------
# Sinks by tap
# ----------------------------------------------------------------------------

# A channel's clock gates sit at its own tile's tap, and a port-1 gate,
# whose SRAM pin faces the logic row above, at the tap of that row. Every
# register goes to its nearest tap.
proc tile_of {name} {
    set prefix [unit_prefix $name]
    if {![dict exists $::sram_tiles $prefix]} { return "" }
    lassign [dict get $::sram_tiles $prefix] x y
    set column [lsearch -real [lmap left $::column_lefts { expr {round($left * $::dbu)} }] $x]
    set row [lsearch -real [lmap bottom $::row_bottoms { expr {round($bottom * $::dbu)} }] $y]
    return [list $row $column]
}

proc drives_port1 {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk1"} { return 1 }
    }
    return 0
}

# A gate of a shared unit goes to the tap nearest the middle of its
# registers, not of its own placed location. The metric unit's gate, placed
# beside its enable logic at the west end of the north strip, took that
# tap, and its clones reached 0.87 ns of slew and its leaf trees 4.64 ns of
# insertion on the way to the unit's registers.
proc sink_middle {inst} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    if {$count == 0} { return [$inst getLocation] }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set tap_gates {}
set tap_registers {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set tap ""
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    if {$gate} {
        set tile [tile_of [$inst getName]]
        if {$tile ne ""} {
            lassign $tile row column
            if {[drives_port1 $inst]} { incr row }
            set tap tile_${row}_$column
        } else {
            lassign [sink_middle $inst] x y
        }
    }
    if {$tap eq ""} {
        set best 0
        dict for {name entry} $taps {
            lassign $entry tap_x tap_y
            set gap [distance [um $tap_x] [um $tap_y] $x $y]
            if {$tap eq "" || $gap < $best} { set tap $name; set best $gap }
        }
    }
    if {$gate} {
        lassign [dict get $taps $tap] tap_x tap_y
        $inst setLocation [um $tap_x] [um [expr {$tap_y + $trunk_inset}]]
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        dict lappend tap_gates $tap $iterm
    } else {
        dict lappend tap_registers $tap $iterm
    }
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Sinks sorted west to east and cut into runs of at most branch_sinks_max,
# so that no leaf tree needs a fourth level.
proc sink_runs {iterms} {
    set located {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend located [list $x $iterm]
    }
    set located [lsort -integer -index 0 $located]
    set count [expr {int(ceil([llength $located] / double($::branch_sinks_max)))}]
    set size [expr {int(ceil([llength $located] / double(max(1, $count))))}]
    set runs {}
    for {set first 0} {$first < [llength $located]} {incr first $size} {
        lappend runs [lmap entry [lrange $located $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
    }
    return $runs
}

# A gate with more sinks than that is cloned beside itself, and each clone
# takes one run of its sinks. The clones share the gate's inputs, so each
# register still sees the same enable.
set clone_count 0
proc clone_gate {iterm} {
    set gate [$iterm getInst]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$output getITerms] { if {[$sink isInputSignal]} { lappend sinks $sink } }
    set runs [sink_runs $sinks]
    set clock_pins [list $iterm]
    foreach run [lrange $runs 1 end] {
        set clone [odb::dbInst_create $::block [$gate getMaster] clock_gate_clone_[incr ::clone_count]]
        lassign [$gate getLocation] x y
        $clone setLocation $x [expr {$y + [um $::trunk_inset]}]
        $clone setPlacementStatus PLACED
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
        set net [odb::dbNet_create $::block clock_gate_clone_${::clone_count}_clock]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $run {
            $sink disconnect
            $sink connect $net
        }
        lappend clock_pins [$clone findITerm CLK]
    }
    return $clock_pins
}

# The gates of a tap hang on its rib. Registers that no gate serves hang on
# buffers of their own at the tap, which stand in for the gate delay of
# their gated neighbours.
set leaf_roots {}
set branch_pins {}
set direct_count 0
dict for {name entry} $taps {
    lassign $entry tap_x tap_y rib
    set gates {}
    set registers {}
    if {[dict exists $tap_gates $name]} { set gates [dict get $tap_gates $name] }
    if {[dict exists $tap_registers $name]} { set registers [dict get $tap_registers $name] }
    if {![llength $gates] && ![llength $registers]} continue

    foreach iterm $gates {
        $iterm connect $rib
        foreach clock_pin [clone_gate $iterm] {
            lappend leaf_roots [[[$clock_pin getInst] findITerm GCLK] getNet]
            lappend branch_pins $clock_pin
        }
    }
    set index 0
    foreach run [sink_runs $registers] {
        set buffer_name clock_direct_$name
        if {$index > 0} { append buffer_name _$index }
        set direct [trunk_buffer $split_master $buffer_name [expr {$tap_x + 2 * $index * $trunk_inset}] \
            [expr {$tap_y - $trunk_inset}] $rib]
        foreach iterm $run { $iterm connect $direct }
        lappend leaf_roots $direct
        lappend branch_pins [[$block findInst $buffer_name] findITerm A]
        incr index
    }
    puts [format "clock_trunk: tap %-10s at (%7.1f, %7.1f) um, %2d gates, %5d registers, %d direct buffers" \
        $name $tap_x $tap_y [llength $gates] [llength $registers] $index]
}
puts "clock_trunk: $clone_count gate clones"
global_connect
if {$leaf_cluster_size > 0} { source flow/clock_leaves.tcl }

# Spine and ribs get double width and spacing. With single width the far
# end of the spine came 0.2 ns after its driver, and once every tile had
# its segment buffer the rib slew could spare the added capacitance.
# The router keeps the rule, but the kit update's extraction rules hold one
# width per layer, so the extraction (and sign-off's) counts these wires at
# single-width resistance and only the spacing shows, as less coupling.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
    if {[string match clock_root*_clock [$net getName]] || [string match clock_rib_*_clock [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
