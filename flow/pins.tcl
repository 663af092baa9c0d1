# ============================================================================
# pins.tcl
# Port placement by interface edge
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

set corner_start [format %.2f $core_x]
set corner_end   [format %.2f [expr {$core_x + $pin_corner_span}]]
set apb_start    [format %.2f [expr {$core_x + 2 * $pin_corner_span}]]
set apb_end      [format %.2f [expr {$core_x + $west_w + $sram_w}]]

set_io_pin_constraint -pin_names [port_names $pins_southwest]  -region bottom:$corner_start-$corner_end
set_io_pin_constraint -pin_names [port_names $pins_south_west] -region bottom:$corner_end-$apb_start
set_io_pin_constraint -pin_names [port_names $pins_south]      -region bottom:$apb_start-$apb_end
set_io_pin_constraint -pin_names [port_names $pins_west]       -region left:*
set_io_pin_constraint -pin_names [port_names $pins_north]      -region top:*
set_io_pin_constraint -pin_names [port_names $pins_east]       -region right:*

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
