# ============================================================================
# extract.tcl
# Parasitics of the final layout by corner
# ============================================================================

source flow/settings.tcl

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF KIT_TECH_LEF} {
    if {![info exists ::env($name)]} { error "extract: $name is not set" }
}

set_thread_count $thread_count
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The platform's technology LEF gives the cut layers no resistance, so the
# kit's own figures are taken from its technology LEF. Without them the
# trunk's via stacks counted nothing and the clock arrived early.
set file [open $::env(KIT_TECH_LEF)]
set text [read $file]
close $file
set tech [ord::get_db_tech]
foreach cut {mcon via via2 via3 via4} {
    if {![regexp "\nLAYER $cut\n(.*?)\nEND $cut" $text -> body]
        || ![regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
        error "extract: no resistance for $cut in $::env(KIT_TECH_LEF)"
    }
    [$tech findLayer $cut] setResistance $ohms
    puts [format "extract: %-5s %6.2f ohm a cut" $cut $ohms]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
