# ============================================================================
# clock_slew.tcl
# Register clock-pin slew at the typical corner
# ============================================================================

source flow/settings.tcl

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_LIBS CLOCK_SLEW_MAX TECH_LEF SC_LEF ADDITIONAL_LEFS SDC_FILE} {
    if {![info exists ::env($name)]} { error "clock_slew: $name is not set" }
}

set_thread_count $thread_count
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin of either clock counts, as at sign-off;
# the pins of the tree's own gates and buffers do not.
set pins [all_registers -edge_triggered -clock_pins]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ clk*"] {
    lappend pins $pin
}

set limit $::env(CLOCK_SLEW_MAX)
set worst 0.0
set worst_pin ""
set over 0
set nets {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin $pin }
    if {$slew > $limit} {
        incr over
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
    }
}

puts [format "clock_slew: %d clock pins at the typical corner, parasitics from %s" [llength $pins] \
    [file tail $::env(CLOCK_SPEF)]]
puts [format "clock_slew: worst %.1f ps at %s" [expr {$worst * 1000}] [get_full_name $worst_pin]]
puts [format "CLOCK typical_slew_ps %.1f pins_over %d of %d" [expr {$worst * 1000}] $over [llength $pins]]

# Worst nets, each with its driver and load
set shown 0
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $nets] {
    if {[incr shown] > 10} break
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set cell [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells -of_objects $driver] ref_name]]
    set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    puts [format "  %6.1f ps  %-12s %-28s fanout %d" [expr {$slew * 1000}] $cell $net $fanout]
}

if {$over} {
    puts [format "CLOCK FAIL %d clock pins over %.0f ps at the typical corner" $over [expr {$limit * 1000}]]
    exit 1
}
puts "CLOCK PASS typical slew"
