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
# gate, about 1.4 ns, because its clusters held 12 to 16 sinks. A gate
# drives its few leaf buffers directly instead, each at the middle of its
# cluster, so that every register is two cells below its trunk tap.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_count 0
foreach root $leaf_roots {
    set located {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend located [list $x $y $iterm]
    }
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
        [$inst findITerm A] connect $root
        [$inst findITerm X] connect $net
    }
}
puts "clock_leaves: $leaf_count leaf buffers below [llength $leaf_roots] branches"
set leaf_roots {}
global_connect
