# ============================================================================
# heze_sqm.shift.sdc
# Shift constraints that name a lost register
# ============================================================================
create_clock -name core_clk -period 40.0000 [get_ports {core_clk}]
create_clock -name pclk -period 40.0000 [get_ports {pclk}]
set_input_delay 16.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_flop/CLK}] -max [get_ports {d[0]}]
set_output_delay 16.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_gone/CLK}] -max [get_ports {q}]
