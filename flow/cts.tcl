# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set_thread_count $thread_count
read_kit {slow fast}
read_db $::env(RESULTS_DIR)/2_place.odb
read_timing

set block [ord::get_db_block]
set cts_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Pins that share a gate with registers are taken
# off before the build and hung on the nearest leaf of that gate's tree
# after it. A pin alone on its gate (port 1) keeps its net, which the
# builder buffers.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} { return 1 }
    }
    return 0
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {![drives_registers [$iterm getNet]]} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The RTL's gates are the smallest size, and each drives a whole leaf tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_rtl} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}

source flow/clock_trunk.tcl

set_placement_padding -masters $padded_masters -left 1 -right 1
lappend leaf_roots [[$block findBTerm pclk] getNet]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -clk_nets [lmap net $leaf_roots { $net getName }] {*}$cts_options

# Leaf nets are those of the tree that reach register clock pins.
proc leaf_nets {net} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} {
            set drives_registers 1
            continue
        }
        set inst [$iterm getInst]
        if {![string match $::tree_cells [[$inst getMaster] getName]]} continue
        foreach pin {X Y} {
            set output [$inst findITerm $pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        }
    }
    if {$drives_registers} { lappend leaves $net }
    return $leaves
}

set tree_cells {sky130_fd_sc_hd__clk*}
set sram_clock_count 0
foreach entry $sram_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

    # Hung on the leaf net itself, the pin's wire raised the slew at that
    # leaf's registers over the clock pin limit at the typical corner. The
    # pin gets a twin of the leaf buffer instead, beside it and fed from the
    # same net, so it keeps the registers' depth.
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {[$leaf_buffer findITerm A] eq "NULL"} { error "cts: [$leaf_buffer getName] is no clock buffer" }
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_[incr sram_clock_count]]
    $twin setLocation {*}[$leaf_buffer getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set twin_net [odb::dbNet_create $block sram_clock_${sram_clock_count}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    $iterm connect $twin_net
    puts [format "cts: %s/%s beside %s, %.0f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}
global_connect

source flow/clock_balance.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean arrival at the registers, which the SDC
# finds once the tree is marked as built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_timing
report_clock_skew

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin

# Hold is mended with buffers alone, since the kit update bans the delay
# cells. With the test inputs freed the shift paths are mended too.
set_dont_use $hold_dont_use
with_test_inputs_free { repair_timing -hold -hold_margin $hold_margin }

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
with_test_inputs_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_cts_hold.rpt

save_stage 3_cts
save_netlist 3_cts
write_summary cts
