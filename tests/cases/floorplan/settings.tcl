# ============================================================================
# settings.tcl
# Layout settings of the small floorplan case
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_top        case_top
set core_path         u_core.
set sram_master       case_sram
set site_name         unithd
set tap_master        case_tap

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.45
set aspect_ratio      1.4
set core_margin_x     5.52
set core_margin_y     5.44
set frozen_cell_area  2750

set tile_rows         2
set macro_halo        2.0
set channel_min       6.0
set logic_density_max 0.65
set west_density      0.25
set west_min_width    8.0
set north_density     0.50
set north_min_height  10.0
set row_min_height    8.0
set route_share       0.02

# The case's pin grid is finer than the kit SRAM's, to keep the outline small.
set sram_top_pitch    1.38
set sram_top_offset   0.4

set channel_pattern   {u_core.g_channel*}
set west_patterns     {u_core.u_regfile* u_core.u_*_sync*}
set north_patterns    {u_core.u_stream*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_hor     met3
set pin_layer_ver     met2
set pin_corner_span   4.0

set pins_west         {smp_*}
set pins_north        {dump_*}
set pins_south        {apb_*}
set pins_east         {test_mode scan_en scan_in* scan_out*}
set pins_southwest    {core_clk core_rst_n}
set pins_south_west   {pclk presetn}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_core_chains      2
set scan_sync_first_stage {*_sync.stage1*}
set scan_plain_patterns   {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     met1-met4
set clock_layers      met3-met4
set density_margin    0.10
