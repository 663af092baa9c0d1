# ============================================================================
# clock_leaves.tcl
# One level of leaf buffers below each branch
# ============================================================================

# Sinks are cut into compact clusters by recursive bisection along the
# longer side of their box, each cut in proportion to the clusters that
# each side is to hold.
proc leaf_clusters {located size} {
    set count [expr {int(ceil([llength $located] / double($size)))}]
    if {$count <= 1} { return [list $located] }
    set xs [lmap entry $located { lindex $entry 0 }]
    set ys [lmap entry $located { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $located]
    set first_count [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first_count) / $count))}]
    concat [leaf_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [leaf_clusters [lrange $sorted $cut end] $size]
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
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_count 0
set branch_count 0
foreach root $leaf_roots {
    set located {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend located [list $x $y $iterm]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $located]} continue
    set driver [[$root getFirstOutput] getInst]
    $driver setLocation [expr {round($sum_x / [llength $located])}] [expr {round($sum_y / [llength $located])}]

    # A gate that drove six leaf buffers itself took 1.0 ns, so a buffer
    # beside it drives them, and every branch has two levels below its gate
    # or stand-in buffer.
    set name clock_branch_[incr branch_count]
    set inst [odb::dbInst_create $block $leaf_master $name]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block ${name}_clock]
    $branch_net setSigType CLOCK
    [$inst findITerm A] connect $root
    [$inst findITerm X] connect $branch_net
    foreach cluster [leaf_clusters $located $leaf_cluster_size] {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $cluster {
            set sum_x [expr {$sum_x + [lindex $entry 0]}]
            set sum_y [expr {$sum_y + [lindex $entry 1]}]
        }
        set name clock_leaf_[incr leaf_count]
        set inst [odb::dbInst_create $block $leaf_master $name]
        $inst setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach entry $cluster {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $branch_net
        [$inst findITerm X] connect $net
    }
}
puts "clock_leaves: $branch_count branch buffers, $leaf_count leaf buffers"
set leaf_roots {}

# ----------------------------------------------------------------------------
# Segment twins
# ----------------------------------------------------------------------------

# With the gates at their registers a far tile's segment net reached 14
# loads over the whole tile, 0.6 pF, and gave 1.07 ns of slew at the gates
# after routing. A segment net with more loads than segment_loads_max is
# shared among twins of its buffer beside it, each taking a run of the loads
# from west to east.
set twin_count 0
foreach segment [$block getInsts] {
    if {![regexp {^clock_rib_[0-9]+_[0-9]+$} [$segment getName]]} continue
    set net [[$segment findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $iterm]
    }
    set count [expr {int(ceil([llength $loads] / double($segment_loads_max)))}]
    if {$count < 2} continue
    set loads [lsort -integer -index 0 $loads]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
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
        incr twin_count
    }
}
puts "clock_leaves: $twin_count segment twins"
global_connect
