# ============================================================================
# settings.tcl
# Layout settings of heze_sqm by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_top        heze_sqm
set sram_master       sky130_sram_2kbyte_1rw1r_32x512_8
set site_name         unithd
set tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1
set thread_count      8

# Probe cells carry metal on every layer; lpflow cells need other supplies.
set dont_use_cells    {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.56
set aspect_ratio      1.4
set core_margin_x     5.52
set core_margin_y     5.44

# Standard-cell area in um2 that sizes the outline; empty takes it from the
# netlist, and it is set to the synthesized figure at RTL freeze.
set frozen_cell_area  ""

set tile_rows         3
set macro_halo        10.0
set channel_min       60.0
set logic_density_max 0.65
set west_density      0.50
set west_min_width    80.0
set north_density     0.50
set north_min_height  40.0
set row_min_height    14.0

# Share of the tracks that the buses along the west column and the north
# strip may take, after rails, cell pins and straps.
set route_share       0.5

# SRAM top edges sit this far above a multiple of the pitch; other offsets
# overflowed global routing at the macro's top pins.
set sram_top_pitch    6.9
set sram_top_offset   0.8

# Units by instance path, for the west column and the north strip
set channel_pattern   {g_channel*}
set west_patterns     {u_sample_in* u_apb_bridge* u_regfile* u_*_sync*}
set north_patterns    {u_metric* u_stream*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_hor     met3
set pin_layer_ver     met2
set pin_corner_span   60.0

set pins_west         {smp_*}
set pins_north        {dump_*}
set pins_south        {apb_*}
set pins_east         {test_mode scan_en scan_in* scan_out*}
set pins_southwest    {core_clk core_rst_n}
set pins_south_west   {pclk presetn}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net         VPWR
set ground_net        VGND
set rail_width        0.48
set strap4_width      1.6
set strap4_pitch      55.2
set strap5_width      3.2
set strap5_pitch      69.0
set tap_distance      14

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     met1-met4
set clock_layers      met3-met4
set density_margin    0.10
set place_seed        1
