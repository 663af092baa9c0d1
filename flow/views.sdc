# ============================================================================
# views.sdc
# Functional constraints of the timing models
# ============================================================================

# The timing model counts a clock port's driving cell into every arc, and no
# command takes a driving cell off again. The functional constraints are
# therefore read with set_driving_cell passing over the clock ports, and
# every other line as it stands.
set model_clock_ports {core_clk pclk}

rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_name $port] ni $::model_clock_ports} { lappend ports $port }
    }
    if {[llength $ports]} { constraints_driving_cell {*}[lrange $args 0 end-1] $ports }
}

read_sdc constraints/func.sdc

rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell
