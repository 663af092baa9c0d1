# ============================================================================
# layout_picture.tcl
# Small picture of the routed layout
# ============================================================================

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS LAYOUT_DEF PICTURE} {
    if {![info exists ::env($name)]} { error "layout_picture: $name is not set" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# About 540 pixels across the die keep the file under 300 kB.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 540.0}] $::env(PICTURE)
