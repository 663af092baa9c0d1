# ============================================================================
# kit_update_check.tcl
# Extraction with the kit's and the scaled rules
# ============================================================================

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CHECK_DEF KIT_RULES SCALED_RULES CHECK_OUT} {
    if {![info exists ::env($name)]} { error "kit_update_check: $name is not set" }
}
foreach name {CHECK_DEF KIT_RULES SCALED_RULES} {
    if {![file exists $::env($name)]} { error "kit_update_check: missing $::env($name)" }
}

set_thread_count 4
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

# The layout is read from its DEF, because the router writes a database
# schema newer than OpenROAD reads.
read_def $::env(CHECK_DEF)
file mkdir $::env(CHECK_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {li1 met1 met2 met3 met4 met5}

# ----------------------------------------------------------------------------
# Layer lengths of the longest signal nets
# ----------------------------------------------------------------------------

# One decoder serves every net, since deleting one per net crashed the
# session.
set decoder [odb::dbWireDecoder]

proc layer_lengths {wire} {
    set lengths {}
    set decoder $::decoder
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $step
            }
            set last $point
        }
    }
    return $lengths
}

set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [layer_lengths $wire]
    set total 0
    foreach layer [dict keys $lengths] { incr total [dict get $lengths $layer] }
    lappend candidates [list $total [$net getName] $lengths]
}

# A net counts for a class when nine tenths of its length lies on its layers.
set per_class 5
set chosen {lower 0 upper 0}
set lines [list [join [list class net {*}$layers total] \t]]
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate total name lengths
    set row {}
    foreach layer $layers {
        lappend row [expr {[dict exists $lengths $layer] ? double([dict get $lengths $layer]) / $dbu : 0.0}]
    }
    set total [expr {double($total) / $dbu}]
    lassign [lrange $row 1 4] met1 met2 met3 met4
    set class ""
    if {($met1 + $met2) >= 0.9 * $total} { set class lower }
    if {($met3 + $met4) >= 0.9 * $total} { set class upper }
    if {$class eq "" || [dict get $chosen $class] >= $per_class} continue
    dict incr chosen $class
    lappend lines [join [list $class $name {*}[lmap length $row { format %.1f $length }] [format %.1f $total]] \t]
}
set file [open $::env(CHECK_OUT)/nets.tsv w]
puts $file [join $lines \n]
close $file
puts "kit_update_check: [expr {[llength $lines] - 1}] nets chosen of [llength $candidates] routed"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(CHECK_OUT)/kit.spef

extract_parasitics -ext_model_file $::env(SCALED_RULES)
write_spef $::env(CHECK_OUT)/scaled.spef
