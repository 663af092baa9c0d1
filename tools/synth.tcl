# ============================================================================
# synth.tcl
# Synthesis script of heze_sqm
# ============================================================================

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner comes first and sets the units; the SRAM view comes last.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the RTL and equivalence checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n presetn}

# Units stay as modules, each built where it stands, for counts by unit and
# placement by instance path.
set_keep_hierarchy -in_place {sqm_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results                > $reports/synth_results.rpt
report_cell_usage             > $reports/synth_cells.rpt
report_cell_usage -flat       > $reports/synth_cells_flat.rpt
report_checks -path_count 20  > $reports/synth_paths.rpt
write_netlist -flat -paths $results/synth.v
