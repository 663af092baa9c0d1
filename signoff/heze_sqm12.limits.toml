# ----------------------------------------------------------------------------
# heze_sqm12.limits.toml
# Sign-off limits of the twelve-channel Heze-SQM-12
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 217000

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The updated kit's extraction rules come from the project's own entry
# of each corner (rcx).
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------------
# Port budgets to the balanced clock
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "dump_*"
modes     = ["func"]
input_ns  = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# IR analysis budget of each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_kcycle"
min    = 250

# ----------------------------------------------------------------------------
# Outline from the first synthesis: 1.4:1 at 56% of the synthesized area
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 8122300
max    = 8124800
