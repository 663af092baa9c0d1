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

# Instance path of the channel array below the top, empty where the top
# holds it
set core_path         ""

# Wire values for estimated parasitics, and for estimated signal wires the
# resistance (kohm/um) and capacitance (pF/um) where the level sets its own
set layer_rc_file     $::env(PLATFORM_DIR)/setRC.tcl
set signal_wire_rc    {}

# Cells with no logic, left out of the stage netlists
set physical_cells    {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                       sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__decap_3
                       sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8
                       sky130_fd_sc_hd__decap_12}

# These cells break npc.2 beside some neighbours (conb_1 beside o21ai_0
# and and3_1, and2_0 beside clkbuf_1), so every legalization keeps one
# site free on each side of them.
set padded_masters    {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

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
# netlist. It holds the synthesized figure of the RTL frozen at 308eba0.
set frozen_cell_area  843147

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
# Scan
# ----------------------------------------------------------------------------

set scan_twins {
    sky130_fd_sc_hd__dfxtp_1   sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2   sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4   sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1   sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2   sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4   sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1   sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2   sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4   sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__edfxtp_1  sky130_fd_sc_hd__sedfxtp_1
}
set scan_core_chains      23
set scan_band_rows        8
set scan_sync_first_stage {*_sync.stage1*}
set scan_out_buffer       sky130_fd_sc_hd__buf_2

# Flops kept out of the chains, by instance name
set scan_plain_patterns   {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repeaters of long nets: the longest unbuffered wire in um (0 leaves long
# nets to repair), the buffers allowed for them out of the family, and the
# buffers that no electrical repair may use
set repeater_spacing      0
set repeater_family       {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__bufbuf_*}
set repeater_buffers      {}
set repair_small_buffers  {}

set signal_layers     met1-met4
set clock_layers      met3-met4
set density_margin    0.10
set place_seed        1

# Synchronizers whose reset nets get a trunk by rows and tiles before
# repair; none in heze_sqm, whose repair trees met recovery.
set reset_trunk_sources {}
set reset_trunk_buffer  sky130_fd_sc_hd__buf_16

# Longest trunk wire between reset repeaters in um; 0 places none
set reset_repeater_spacing 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_gate_rtl       sky130_fd_sc_hd__sdlclkp_1
set clock_gate_cell      sky130_fd_sc_hd__sdlclkp_4
set cts_root_buffer      sky130_fd_sc_hd__clkbuf_16
set trunk_split_buffer   sky130_fd_sc_hd__clkbuf_8
set trunk_inset          5.0
# Trunk nets by name, and a layer range given to them by name; empty
# leaves them to the clock layer range of the routing step.
set trunk_nets           {clock_root_clock clock_rib_*_clock}
set trunk_layers         ""
# A leaf tree over more sinks than this took a fourth level (0.4 ns) below
# its gate, so larger branches are split among gate clones. At 320 the
# latest bare branch came 0.26 ns earlier, but the stream's port paths
# lost 0.5 ns of setup to the new skew.
set branch_sinks_max     480
# With a cluster size the trunk script builds one level of leaf buffers
# below each branch itself; 0 leaves the leaf trees to the tree builder.
set leaf_cluster_size    0
set leaf_buffer          sky130_fd_sc_hd__clkbuf_16
set balance_buffer       sky130_fd_sc_hd__clkbuf_8
set balance_window       0.15
# Branches are padded up to this much before the latest branch of the bare
# tree. A target 0.15 ns early cut the insertion delay by 0.1 ns but raised
# the skew to 0.45 ns, and paths between branches lost 0.5 ns of setup.
set balance_target_offset 0.0
set balance_rounds       12

# After routing, pads come out of branches later than this, on the kit's
# extraction at the slow corner.
set clock_trim_target    4.40
# Clock buffers and gates, which the trim never makes smaller
set tree_cell_pattern    {sky130_fd_sc_hd__*clk*}
set clock_trim_rounds    4
set route_fix_slew       0.72
# Setup slack that the trim aims for by cell sizing alone, on the extracted
# wires after routing (empty skips it). The metric unit's single-cycle read
# of a channel's dump register crosses the die and came out 0.04 ns short
# at the final timing of the nine-channel level without it.
set trim_setup_margin    0.15
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size     40
set cts_cluster_diameter 100
set cts_skew_bound       0.3

# Trunk and leaf limits of a level that builds its own leaf level; these
# defaults leave the trunk script and the trim as heze_sqm has them.
set spine_count          1
set spine_repeaters      {}
set tile_leg_column      0
set north_nearest_tap    0
set trunk_length_margin  ""
set leaf_load_max        0
set leaf_span_max        0
set leaf_wire_cap        0.0
set branch_leaves_max    0
set clock_trim_skew      ""

# Clock report: the typical Liberty for the clock-pin slew (empty skips
# it) and its limit, and the slew limit in the tree at the slow corner
# (empty skips it)
set typical_lib          ""
set clock_pin_slew_max   0.150
set clock_tree_slew_max  ""

# Repair aims past the 0.4 ns that the frozen design keeps for the kit
# update's added wire capacitance.
set setup_margin         0.5
set hold_margin          0.1

# The kit update bans delay cells, so hold repair uses plain buffers alone.
# The clock delay buffers are left out with them.
set hold_dont_use        {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments           {0.45 0.35 0.1 0.1}
set route_congestion_iterations 100
set route_end_iteration         64
set antenna_diode               sky130_fd_sc_hd__diode_2
set antenna_margin              30

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# The kit's extraction rules by corner, the same that sign-off reads
set extraction_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# A derivative level changes the values above in a file of its own.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
