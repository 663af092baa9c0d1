# ============================================================================
# clock_report.tcl
# Core clock insertion, skew and clock-pin slew
# ============================================================================

source flow/settings.tcl

foreach name {CLOCK_DB CLOCK_INSERTION_MAX CLOCK_SKEW_MAX TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SDC_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "clock_report: $name is not set" }
}
if {![file exists $::env(CLOCK_DB)]} { error "clock_report: missing layout $::env(CLOCK_DB)" }

set_thread_count $thread_count
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(CLOCK_DB)
source $::layer_rc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed wires are extracted; a layout without them is estimated from its
# placement, and the report says which.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set rules [dict get $extraction_rules slow]
if {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES) ne ""} { set rules $::env(CLOCK_RULES) }
if {$routed && [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} { error "clock_report: missing parasitics $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set rules "as in $::env(CLOCK_SPEF)"
    set parasitics extracted
} elseif {$routed} {
    if {![file exists $rules]} { error "clock_report: missing extraction rules $rules" }
    set spef [file rootname $::env(CLOCK_DB)]_clock.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every edge-triggered register that pclk does not reach is a core_clk
# sink, SRAM clock pins included, and the clock gates are not. A sink that
# a broken tree leaves without core_clk fails the report.
set pclk_sinks {}
foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
    dict set pclk_sinks [get_full_name $pin] 1
}
set clocked {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $pclk_sinks [get_full_name $pin]]} { lappend sinks $pin }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ clk*"] {
    if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
}
if {[llength $sinks] == 0} { error "clock_report: no core_clk sink found" }

set unclocked {}
foreach pin $sinks {
    if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
    puts "CLOCK FAIL [llength $unclocked] sinks without core_clk, such as [lindex $unclocked 0]"
    exit 1
}

set insertion ""
set earliest ""
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    if {$insertion eq "" || $arrival > $insertion} { set insertion $arrival; set latest_pin $pin }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_pin $pin }
}
set skew [expr {$insertion - $earliest}]

puts [format "clock_report: %d core_clk sinks, %s parasitics, late arrivals with the SDC's derates" \
    [llength $sinks] $parasitics]
if {$routed} { puts "clock_report: extraction rules $rules" }
puts [format "clock_report: latest   %.3f ns at %s" $insertion [get_full_name $latest_pin]]
puts [format "clock_report: earliest %.3f ns at %s" $earliest [get_full_name $earliest_pin]]
puts [format "CLOCK insertion_ns %.3f skew_ns %.3f" $insertion $skew]

# ----------------------------------------------------------------------------
# Stages of the latest and the earliest branch
# ----------------------------------------------------------------------------

# Each line is a pin on the way from the port, with its late arrival and,
# for a driver, the fanout of its net.
proc pin_line {pin {fanout ""}} {
    set cell [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells -of_objects $pin] ref_name]]
    set text [format "  %7.3f  %-22s %s" [get_property $pin arrival_max_rise] $cell [get_full_name $pin]]
    if {$fanout ne ""} { append text ", fanout $fanout" }
    return $text
}

proc clock_stages {pin} {
    set lines {}
    while {$pin ne ""} {
        lappend lines [pin_line $pin]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        lappend lines [pin_line $driver [llength [get_pins -of_objects $net -filter "direction == input"]]]
        set pin ""
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[lindex [split [get_full_name $input] /] end] in {A CLK}} { set pin $input }
        }
    }
    puts "  arrival  cell                   pin"
    foreach line [lreverse $lines] { puts $line }
}
puts "clock_report: stages to the latest sink"
clock_stages $latest_pin
puts "clock_report: stages to the earliest sink"
clock_stages $earliest_pin

# ----------------------------------------------------------------------------
# Slew in the tree at the slow corner
# ----------------------------------------------------------------------------

set failed 0
if {$clock_tree_slew_max ne ""} {
    set tree_worst 0.0
    set tree_over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            set tree_worst [expr {max($tree_worst, $slew)}]
            if {$slew > $clock_tree_slew_max} { lappend tree_over [list [get_full_name $pin] $slew] }
        }
    }
    puts [format "CLOCK tree_slew_ns %.3f pins_over %d" $tree_worst [llength $tree_over]]
    foreach entry [lrange [lsort -real -index 1 -decreasing $tree_over] 0 9] {
        puts [format "  %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    if {[llength $tree_over]} {
        puts [format "CLOCK FAIL %d pins of the tree over %.3f ns" [llength $tree_over] $clock_tree_slew_max]
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Clock-pin slew at the typical corner
# ----------------------------------------------------------------------------

# Sign-off holds register clock pins to a slew limit at the typical corner,
# on parasitics from the nominal rules. The layout is extracted with them
# as for the other corners, and the typical Liberty is read in a session of
# its own, since this one holds the slow corner.
if {$typical_lib ne "" && $routed} {
    set stem [file rootname $::env(CLOCK_DB)]
    set spef ${stem}_typical.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $stem.def]} {
        set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
        if {[info exists ::env(KIT_TECH_LEF)]} { set kit_tech_lef $::env(KIT_TECH_LEF) }
        set ::env(EXTRACT_DEF)   $stem.def
        set ::env(EXTRACT_RULES) [dict get $extraction_rules typical]
        set ::env(EXTRACT_SPEF)  $spef
        set ::env(KIT_TECH_LEF)  $kit_tech_lef
        puts "clock_report: extracting $stem.def with [dict get $extraction_rules typical]"
        exec openroad -no_splash -exit flow/extract.tcl > ${stem}_typical_extract.log 2>@1
    }

    # The macros have typical views only, which serve here unchanged.
    set ::env(CLOCK_LIBS) [list $typical_lib {*}[lsearch -all -inline -not $::env(LIB_FILES) *sky130_fd_sc_hd__*]]
    set ::env(CLOCK_SPEF) $spef
    set ::env(CLOCK_SLEW_MAX) $clock_pin_slew_max
    if {[catch {exec [info nameofexecutable] -exit scripts/clock_slew.tcl 2>@1} text]} { set failed 1 }
    foreach line [split $text \n] {
        if {[string match "CLOCK*" $line] || [string match "clock_slew*" $line] || [string match "  *" $line]} {
            puts $line
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$insertion > $::env(CLOCK_INSERTION_MAX)} {
    puts [format "CLOCK FAIL insertion %.3f ns over %.3f ns" $insertion $::env(CLOCK_INSERTION_MAX)]
    set failed 1
}
if {$skew > $::env(CLOCK_SKEW_MAX)} {
    puts [format "CLOCK FAIL skew %.3f ns over %.3f ns" $skew $::env(CLOCK_SKEW_MAX)]
    set failed 1
}
if {$failed} { exit 1 }
puts "CLOCK PASS"
