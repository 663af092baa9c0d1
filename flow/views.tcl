# ============================================================================
# views.tcl
# Hand-off views of one layout, a session each
# ============================================================================

source flow/settings.tcl

foreach name {VIEW_STEP VIEW_LAYOUT VIEWS_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)]} { error "views: $name is not set" }
}
set step  $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)

proc read_layout {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $::env(VIEW_LAYOUT)/5_final.def
}

# The platform's technology LEF gives the cut layers no resistance, so the
# kit's figures are set from its own technology LEF, as sign-off extracts.
proc set_cut_resistance {kit_lef} {
    set file [open $kit_lef]
    set text [read $file]
    close $file
    foreach cut {mcon via via2 via3 via4} {
        if {![regexp "\nLAYER $cut\n(.*?)\nEND $cut" $text -> body]
            || ![regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            error "views: no resistance for $cut in $kit_lef"
        }
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
}

proc corner_env {name corner} {
    set key VIEW_[string toupper $name]_$corner
    if {![info exists ::env($key)]} { error "views: $key is not set" }
    return $::env($key)
}

proc edit_once {text pattern replacement} {
    if {[regsub $pattern $text $replacement text] != 1} {
        error "views: the timing model has no single match of $pattern"
    }
    return $text
}

# The mode files keep the clock ports' driving cell and are read as they
# stand. The timing models read flow/views.sdc, which leaves it out.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Abstract and netlist with supplies
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_layout
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    write_verilog -include_pwr_gnd $views/$design_top.pwr.v
    exit
}

# ----------------------------------------------------------------------------
# Abstract read back
# ----------------------------------------------------------------------------

# The abstract is read into a fresh session beside the technology LEF, and
# every pin of the master must have a shape.
if {$step eq "abstract_check"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/$design_top.lef
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} { error "views: $design_top.lef holds no master $design_top" }

    set pins 0
    foreach mterm [$master getMTerms] {
        set boxes 0
        foreach mpin [$mterm getMPins] { incr boxes [llength [$mpin getGeometry]] }
        if {$boxes == 0} { error "views: pin [$mterm getName] of the abstract has no shape" }
        incr pins
    }
    if {$pins == 0} { error "views: the abstract has no pin" }
    puts [format "views: abstract %s read back, %.2f x %.2f um, %d pins" $design_top \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pins]
    exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

if {$step eq "corner"} {
    set corner $::env(VIEW_CORNER)
    set rules  [corner_env rules $corner]
    set libs   [corner_env libs $corner]
    foreach file [concat $libs [list $rules $::env(KIT_TECH_LEF)]] {
        if {![file exists $file]} { error "views: missing $file" }
    }

    # One corner alone is loaded. With several, the fast model gets the slow
    # corner's clock-to-output, which hides hold misses at the chip level.
    foreach lib $libs { read_liberty $lib }
    read_layout

    set_cut_resistance $::env(KIT_TECH_LEF)
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $rules
    write_spef $views/$design_top.$corner.spef
    read_spef $views/$design_top.$corner.spef
    read_constraints flow/views.sdc

    # Clock ports without driving cell
    foreach port {core_clk pclk} {
        set slew [get_property [get_ports $port] slew_max]
        if {$slew != 0} { error "views: $port still has a driving cell ($slew ns of slew)" }
    }

    set model $views/$design_top.$corner.lib.raw
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model

    # The model is given the corner's operating conditions from the cell
    # view, its supplies as pg_pin, and a comment on the SRAM, whose typical
    # view stands in at every corner.
    set file [open [lindex $libs 0]]
    set cells [read $file]
    close $file
    set pattern [format {operating_conditions\s*\(\s*"?%s"?\s*\)\s*\{([^\}]*)\}} $corner]
    if {![regexp $pattern $cells -> conditions]} {
        error "views: no operating conditions $corner in [lindex $libs 0]"
    }
    foreach name {process voltage temperature} {
        if {![regexp [format {%s\s*:\s*([-0-9.]+)} $name] $conditions -> $name]} {
            error "views: no $name in the operating conditions $corner"
        }
    }
    set header [format {  operating_conditions (%1$s) {
    process     : %2$s;
    voltage     : %3$s;
    temperature : %4$s;
  }
  default_operating_conditions : %1$s;
  voltage_map (%5$s, %3$s);
  voltage_map (%6$s, 0.0);
} $corner $process $voltage $temperature $power_net $ground_net]
    set note "Timing model of $design_top at $corner, extracted with [file tail $rules].\
        Arcs through the $sram_master macros rest on its typical view\
        (TT 1p8V 25C) at every corner."

    set file [open $model]
    set text [read $file]
    close $file
    set text [edit_once $text {\n\s*comment\s*:\s*"";} "\n  comment : \"$note\";"]
    set text [edit_once $text {(\n\s*area\s*:\s*[0-9.]+) *\n} "\\1;\n"]
    set text [edit_once $text {(\n\s*nom_voltage\s*:[^\n]*\n)} "\\1$header"]
    foreach {net type} [list $power_net primary_power $ground_net primary_ground] {
        set text [edit_once $text [format {pin\("%s"\) \{[^\}]*\}} $net] [format \
            "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $net $net $type]]
    }
    set file [open $views/$design_top.$corner.lib w]
    puts -nonewline $file $text
    close $file
    file delete $model
    exit
}

# ----------------------------------------------------------------------------
# Timing model read back
# ----------------------------------------------------------------------------

# The finished model is read into a fresh session, since the one that wrote
# it already holds a library of that name.
if {$step eq "model_check"} {
    set corner $::env(VIEW_CORNER)
    read_liberty $views/$design_top.$corner.lib
    set library ${design_top}_$corner
    if {[get_lib_cells -quiet $library/$design_top] eq ""} {
        error "views: $design_top.$corner.lib holds no cell $design_top"
    }
    puts [format "views: timing model %s read back, %d pins" $library \
        [llength [get_lib_pins $library/$design_top/*]]]
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival
# at every loaded corner, so all three are loaded with their parasitics.
if {$step eq "mode"} {
    set mode    $::env(VIEW_MODE)
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_env libs $corner] { read_liberty -corner $corner $lib }
    }
    read_layout
    foreach corner $corners {
        read_spef -corner $corner $views/$design_top.$corner.spef
    }
    read_constraints constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $views/$design_top.$mode.sdc
    exit
}

error "views: unknown step $step"
