# ============================================================================
# clock_leaves.tcl
# One level of leaf buffers below each branch
# ============================================================================

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A set of located sinks is cut in two along the longer side of its box, in
# proportion to the parts that each side is to hold.
proc halves {located count} {
    set xs [lmap entry $located { lindex $entry 0 }]
    set ys [lmap entry $located { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $located]
    set cut [expr {int(round([llength $sorted] * double($count / 2) / $count))}]
    list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

proc groups {located count} {
    if {$count <= 1} { return [list $located] }
    lassign [halves $located $count] first second
    set first_count [expr {$count / 2}]
    concat [groups $first $first_count] [groups $second [expr {$count - $first_count}]]
}

set sink_loads {}
proc sink_load {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::sink_loads $key]} {
        dict set ::sink_loads $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::sink_loads $key]
}

# A leaf buffer's clock-pin slew at the typical corner follows its load, at
# about 0.93 ns per pF for the clkbuf_16. Clusters of 32 that spread over up
# to 650 um gave 219 ps against the 150 ps limit, so a cluster is cut until
# it also keeps to a span and to an estimated load. The routed leaf nets of
# run 47 came to 0.92 um of wire per um of half perimeter plus 6.6 um per
# sink. An overloaded set is cut into parts of about 80% of the bound, since
# cutting it into parts of the bound itself left most of them just over it,
# and their halves half full.
proc leaf_clusters {located} {
    set xs [lmap entry $located { lindex $entry 0 }]
    set ys [lmap entry $located { lindex $entry 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set pins 0.0
    foreach entry $located { set pins [expr {$pins + [lindex $entry 3]}] }
    set wire [expr {0.92 * $span + 6.6 * [llength $located]}]
    set load [expr {$pins + $::leaf_wire_cap * $wire}]

    set count [expr {int(ceil([llength $located] / double($::leaf_cluster_size)))}]
    if {$::leaf_span_max > 0 && $span > $::leaf_span_max} { set count [expr {max($count, 2)}] }
    if {$::leaf_load_max > 0 && $load > $::leaf_load_max} {
        set count [expr {max($count, int(ceil($load / (0.8 * $::leaf_load_max))))}]
    }
    if {$count <= 1 || [llength $located] < 2} { return [list [list $located $load]] }
    lassign [halves $located $count] first second
    concat [leaf_clusters $first] [leaf_clusters $second]
}

proc middle {located} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $located {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    list [expr {round($sum_x / [llength $located])}] [expr {round($sum_y / [llength $located])}]
}

proc clock_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::leaf_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# The tree builder gave every branch of 150 sinks four levels below its
# gate, about 1.4 ns, because its clusters held 12 to 16 sinks. Here each
# cluster gets one leaf buffer at its middle instead.
#
# A gate or buffer at its tap drove its leaf buffers over up to 400 um,
# which took 1.0 to 1.2 ns, so each one moves to the middle of its own
# registers and the trunk's segment net, driven for its wire, reaches it
# there. Left at its tap with only the branch buffer moved, the routed
# tree came 0.26 ns later.
#
# A gate that drove six leaf buffers itself took 1.0 ns, so a buffer beside
# it drives them, and every branch has two levels below its gate or
# stand-in buffer. Where a branch has more than branch_leaves_max leaf
# buffers, they are shared among twin branch buffers beside the gate, each
# taking one compact group of them, which keeps the depth.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_count 0
set branch_count 0
set leaf_loads {}
foreach root $leaf_roots {
    set located {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend located [list $x $y $iterm [sink_load $iterm]]
    }
    if {![llength $located]} continue
    set driver [[$root getFirstOutput] getInst]
    $driver setLocation {*}[middle $located]

    set leaves {}
    foreach cluster [leaf_clusters $located] {
        lassign $cluster sinks load
        lappend leaves [list {*}[middle $sinks] $sinks]
        lappend leaf_loads $load
    }
    set group_count 1
    if {$branch_leaves_max > 0} { set group_count [expr {int(ceil([llength $leaves] / double($branch_leaves_max)))}] }

    foreach group [groups $leaves $group_count] {
        set branch_net [clock_buffer clock_branch_[incr branch_count] {*}[$driver getLocation] $root]
        foreach leaf $group {
            lassign $leaf x y sinks
            set net [clock_buffer clock_leaf_[incr leaf_count] $x $y $branch_net]
            foreach entry $sinks {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}
set leaf_loads [lsort -real $leaf_loads]
puts [format "clock_leaves: leaf loads %.3f to %.3f pF estimated, median %.3f pF" [lindex $leaf_loads 0] \
    [lindex $leaf_loads end] [lindex $leaf_loads [expr {[llength $leaf_loads] / 2}]]]
puts "clock_leaves: $branch_count branch buffers, $leaf_count leaf buffers"
set leaf_roots {}

# ----------------------------------------------------------------------------
# North strip taps by place
# ----------------------------------------------------------------------------

# The drivers above have moved to the middle of their registers. Those of
# the north strip's shared units spread along the whole strip, yet each
# still hangs on the tap of its gate, so with north_nearest_tap set each
# moves to the segment of the north tap nearest its new place.
if {$north_nearest_tap} {
    set north_taps {}
    dict for {name entry} $taps {
        if {[string match tile_${tile_rows}_* $name]} { lappend north_taps $entry }
    }
    set rehung 0
    foreach entry $north_taps {
        set segment_net [lindex $entry 2]
        set loads {}
        foreach iterm [$segment_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set nearest $segment_net
            set best -1
            foreach other $north_taps {
                lassign $other tap_x tap_y net
                set gap [distance [um $tap_x] [um $tap_y] $x $y]
                if {$best < 0 || $gap < $best} { set nearest $net; set best $gap }
            }
            if {[$nearest getName] ne [$segment_net getName]} {
                $iterm disconnect
                $iterm connect $nearest
                incr rehung
            }
        }
    }
    puts "clock_leaves: $rehung north strip drivers moved to their nearest tap"
}

# ----------------------------------------------------------------------------
# Segment twins
# ----------------------------------------------------------------------------

# With the gates at their registers a far tile's segment net reached 14
# loads over the whole tile, 0.6 pF, and gave 1.07 ns of slew at the gates
# after routing. A segment net with more loads than segment_loads_max is
# shared among twins of its buffer beside it, each taking a run of the loads
# from west to east.
#
# From tile_leg_column on, each twin still carried the whole way from
# halfway to its tile, 2 mm of wire and 0.86 ns of slew at the gates. There
# the segment buffer and its twins move to the west end of their loads, and
# a leg buffer at their old place drives them. The extra stage costs about
# what the slow edges at the far gates had cost.
set twin_count 0
set leg_count 0
foreach segment [$block getInsts] {
    if {![regexp {^clock_rib_([0-9]+)_([0-9]+)$} [$segment getName] -> row column]} continue
    set net [[$segment findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $iterm]
    }
    if {![llength $loads]} continue
    set loads [lsort -integer -index 0 $loads]
    set count [expr {int(ceil([llength $loads] / double($segment_loads_max)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    set members [list $segment]
    for {set index 1} {$index < $count} {incr index} {
        set name [$segment getName]_$index
        set twin [odb::dbInst_create $block [$segment getMaster] $name]
        $twin setLocation {*}[$segment getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$segment findITerm A] getNet]
        set twin_net [odb::dbNet_create $block ${name}_clock]
        $twin_net setSigType CLOCK
        [$twin findITerm X] connect $twin_net
        foreach entry [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $twin_net
        }
        lappend members $twin
        incr twin_count
    }

    # North segments that hang on their nearest tap move to the west end of
    # their loads, fed straight from the rib.
    if {$north_nearest_tap && $row == $tile_rows && ($tile_leg_column == 0 || $column < $tile_leg_column)} {
        lassign [$segment getLocation] x y
        foreach member $members { $member setLocation [lindex $loads 0 0] $y }
        continue
    }
    if {$tile_leg_column == 0 || $column < $tile_leg_column} continue
    lassign [$segment getLocation] x y
    set leg [odb::dbInst_create $block [$segment getMaster] [$segment getName]_leg]
    $leg setLocation $x $y
    $leg setPlacementStatus PLACED
    [$leg findITerm A] connect [[$segment findITerm A] getNet]
    set leg_net [odb::dbNet_create $block [$segment getName]_leg_clock]
    $leg_net setSigType CLOCK
    [$leg findITerm X] connect $leg_net
    foreach member $members {
        [$member findITerm A] disconnect
        [$member findITerm A] connect $leg_net
        $member setLocation [lindex $loads 0 0] $y
    }
    incr leg_count
}
puts "clock_leaves: $twin_count segment twins, $leg_count legs"
global_connect
