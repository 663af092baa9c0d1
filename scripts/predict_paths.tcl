# ============================================================================
# predict_paths.tcl
# Worst setup paths of one layout stage, for predict.py
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

foreach name {PREDICT_STAGE PREDICT_LAYOUT PREDICT_OUT} {
    if {![info exists ::env($name)]} { error "predict_paths: $name is not set" }
}
set stage  $::env(PREDICT_STAGE)
set out    $::env(PREDICT_OUT)
set layout $::env(PREDICT_LAYOUT)
file mkdir $out

set threads 2
if {[info exists ::env(PREDICT_THREADS)]} { set threads $::env(PREDICT_THREADS) }
set_thread_count $threads

read_kit
if {[file extension $layout] eq ".def"} { read_def $layout } else { read_db $layout }

# ----------------------------------------------------------------------------
# Parasitics by stage
# ----------------------------------------------------------------------------

# The trial wire sets the signal wire of the estimate from one layer for
# horizontal and one for vertical runs, with capacitance and resistance
# scaled for detours. Values come from the level's own layer RC file, in
# its units.
proc trial_wire {horizontal vertical cap_scale res_scale} {
    set file [open $::layer_rc_file]
    set text [read $file]
    close $file
    foreach layer [list $horizontal $vertical] {
        if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $text all cap res]} {
            error "predict_paths: no RC for $layer in $::layer_rc_file"
        }
        set values($layer) [list [expr {$cap * $cap_scale}] [expr {$res * $res_scale}]]
    }
    lassign $values($horizontal) h_cap h_res
    lassign $values($vertical) v_cap v_res
    set_wire_rc -signal -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
    puts [format "predict_paths: signal wire h %s %.4g pF/um %.4g kohm/um, v %s %.4g pF/um %.4g kohm/um" \
        $horizontal $h_cap $h_res $vertical $v_cap $v_res]
}

switch $stage {
    final {
        read_spef $::env(PREDICT_SPEF)
        set ::clock_tree_built 1
        read_timing
    }
    place {
        read_timing
        if {[info exists ::env(PREDICT_WIRE)] && $::env(PREDICT_WIRE) ne ""} {
            lassign $::env(PREDICT_WIRE) horizontal vertical cap_scale res_scale
            if {$res_scale eq ""} { set res_scale $cap_scale }
            trial_wire $horizontal $vertical $cap_scale $res_scale
        }
        # Skew that the tree will bring is added to the setup uncertainty
        # while the clocks are ideal. The SDC's own 0.3 and 0.6 ns are
        # repeated here, so they must follow constraints/func.sdc.
        if {[info exists ::env(PREDICT_SKEW)] && $::env(PREDICT_SKEW) ne ""} {
            set_clock_uncertainty -setup [expr {0.3 + $::env(PREDICT_SKEW)}] [get_clocks core_clk]
            set_clock_uncertainty -setup [expr {0.6 + $::env(PREDICT_SKEW)}] [get_clocks pclk]
        }
        estimate_parasitics -placement
    }
    groute {
        # As in route.tcl up to the report ahead of repair
        set ::clock_tree_built 1
        source $::layer_rc_file
        estimate_parasitics -placement
        read_timing
        set route_options {}
        if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
        foreach layer {met1 met2 met3 met4} adjustment $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_placement_padding -masters $padded_masters -left 1 -right 1
        global_route -congestion_iterations $route_congestion_iterations {*}$route_options
        estimate_parasitics -global_routing
    }
    default { error "predict_paths: unknown stage $stage" }
}

report_worst_slack -max

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Without a list, the worst endpoints of every path group are taken.
set count 20
if {[info exists ::env(PREDICT_COUNT)]} { set count $::env(PREDICT_COUNT) }
set endpoints {}
if {[info exists ::env(PREDICT_ENDPOINTS)] && $::env(PREDICT_ENDPOINTS) ne ""} {
    set file [open $::env(PREDICT_ENDPOINTS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend endpoints [string trim $line] }
    }
    close $file
} else {
    set ranked {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ranked [list [$path_end slack] [get_full_name [$path_end pin]]]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend endpoints [lindex $entry 1]
    }
}

set starts [dict create]
if {[info exists ::env(PREDICT_STARTS)] && $::env(PREDICT_STARTS) ne ""} {
    set file [open $::env(PREDICT_STARTS)]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] start name
        if {$name ne ""} { dict set starts $name $start }
    }
    close $file
}

proc endpoint_object {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} { return $pins }
    return [get_ports $name]
}

# ----------------------------------------------------------------------------
# Paths and their nets
# ----------------------------------------------------------------------------

# Pin spread, wire and pin load of a path's nets, once each
proc net_row {pin} {
    global block dbu nets_file seen
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} return
    set net_name [get_full_name $net]
    dict set seen $net_name 1

    set db_net [$block findNet $net_name]
    set places {}
    if {$db_net ne "NULL"} {
        foreach iterm [$db_net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend places [list $x $y] }
        }
        foreach bterm [$db_net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend places [list $x $y] }
        }
    }
    set hpwl 0.0
    if {[llength $places]} {
        set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
        set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
        set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    }
    set wire_cap [sta::format_capacitance [$net wire_capacitance [sta::cmd_corner] max] 6]
    set pin_cap  [sta::format_capacitance [$net pin_capacitance [sta::cmd_corner] max] 6]
    puts $nets_file [format "%s\t%d\t%.1f\t%s\t%s" $net_name [llength $places] $hpwl $wire_cap $pin_cap]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set list_file [open $out/endpoints.txt w]
set start_file [open $out/starts.txt w]
set nets_file [open $out/nets.tsv w]
puts $nets_file "net\tpins\thpwl_um\twire_pf\tpin_pf"
set seen [dict create]
set index 0
foreach name $endpoints {
    puts $list_file $name
    set object [endpoint_object $name]
    report_checks -path_delay max -to $object -format json > $out/path_[format %02d $index].json
    foreach path_end [find_timing_paths -path_delay max -to $object] {
        puts $start_file "[get_full_name [[lindex [$path_end points] 0] pin]]\t$name"
    }

    # The same start as at the reference stage, for a like-for-like path
    set through {}
    if {[dict exists $starts $name]} {
        set start [dict get $starts $name]
        if {[llength [get_ports -quiet $start]]} {
            set through [list -from [get_ports $start]]
        } else {
            set through [list -through [get_pins $start]]
        }
        report_checks -path_delay max {*}$through -to $object -format json > $out/same_[format %02d $index].json
    }
    incr index

    foreach path_end [find_timing_paths -path_delay max -to $object {*}$through] {
        foreach point [$path_end points] { net_row [$point pin] }
    }
    foreach path_end [find_timing_paths -path_delay max -to $object] {
        foreach point [$path_end points] { net_row [$point pin] }
    }
}
close $list_file
close $start_file
close $nets_file
puts "predict_paths: $index endpoints of stage $stage in $out"
