# ============================================================================
# func.sdc
# Functional mode constraints of heze_sqm
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.615 [get_ports core_clk]
create_clock -name pclk     -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.3  [get_clocks core_clk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk pclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test inputs are tied low in operation. Shift is timed in its own mode and
# capture runs at the functional clocks, so nothing here depends on them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk pclk}]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SRAM view limits address and mask slew to 0.04 ns, below what any cell
# of the kit drives. The flow reads a copy without that limit, and these
# pins are held to the design limit below like every other pin.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which the
# sign-off helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Sample input (core_clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 4.3 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]

# ----------------------------------------------------------------------------
# Dump stream (core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 5.2 [get_ports dump_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports dump_ready]
set_output_delay {*}$core_outside -max 5.2 [get_ports {dump_valid dump_data* dump_first dump_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dump_valid dump_data* dump_first dump_last}]

# ----------------------------------------------------------------------------
# APB (pclk)
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 22 run on core_clk and chain 23 on pclk. In operation the
# chain ends carry no data, and they get the interface share of 40%.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} { lappend core_chains $chain }
set core_scan_in  [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]

set_input_delay  {*}$core_outside -max 3.85 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_output_delay {*}$core_outside -max 3.85 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out
set_input_delay  {*}$pclk_outside -max 8.0  [get_ports {scan_in[23]}]
set_input_delay  {*}$pclk_outside -min 0.0  [get_ports {scan_in[23]}]
set_output_delay {*}$pclk_outside -max 8.0  [get_ports {scan_out[23]}]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports {scan_out[23]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the clear pins of
# their reset synchronizers in this mode: presetn the one on pclk, core_rst_n
# the one on core_clk and the one on pclk, whose output passes two more
# synchronizer stages before any register of the APB side. They get a bound
# of half a core period and no hold check.
set_max_delay 4.8 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# The release passes the synchronizers, which time removal on their clock.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and pclk
# ----------------------------------------------------------------------------

# The APB handshake passes request and acknowledge through two-stage
# synchronizers and holds address, write data and read data stable until
# the other side has seen them, which takes at least two destination clocks.
# One core period bounds every path between the domains.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Hold does not apply between unrelated clocks, and the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
