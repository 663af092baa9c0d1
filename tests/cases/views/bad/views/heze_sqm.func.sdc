# ============================================================================
# heze_sqm.func.sdc
# Functional constraints that lost the APB clock
# ============================================================================
create_clock -name core_clk -period 9.6150 [get_ports {core_clk}]
set_input_delay 4.3000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_flop/CLK}] -max [get_ports {d[0]}]
set_output_delay 5.2000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_flop/CLK}] -max [get_ports {q}]
