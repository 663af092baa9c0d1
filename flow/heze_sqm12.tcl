# ============================================================================
# heze_sqm12.tcl
# Layout settings of heze_sqm12 over those of heze_sqm
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_top        heze_sqm12
set core_path         u_core.

# The kit update bans its families from synthesis on, in every repair and
# in the clock tree, and raises the wire capacitance of met1 to met4.
source $::env(KIT_UPDATE_DIR)/dont_use.tcl
lappend dont_use_cells {*}$kit_update_dont_use
set layer_rc_file     $::env(KIT_UPDATE_DIR)/layer_rc.tcl

# Placement read the worst paths 0.4 to 1.7 ns better than extraction. Its
# wires were 1.13 times shorter than the routed ones and 1.18 times lighter
# per um, so estimated signal wires take met1's scaled values times 1.1 in
# resistance and 1.33 in capacitance (run record 16).
set signal_wire_rc    {9.82e-4 2.64e-4}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard-cell area in um2 of the first synthesis, which fixed the outline
set frozen_cell_area  1101430

set channel_pattern   {u_core.g_channel*}
set west_patterns     {u_core.u_sample_in* u_core.u_apb_bridge* u_core.u_regfile* u_core.u_*_sync*
                       u_core.g_reset_release.u_sample_in_* u_core.g_reset_release.u_apb_bridge_*
                       u_core.g_reset_release.u_regfile_*}
set north_patterns    {u_core.u_metric* u_core.u_stream* u_core.g_metric_gate*
                       u_core.g_reset_release.u_metric_* u_core.g_reset_release.u_stream_*}

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------

set extraction_rules [dict create \
    slow $::env(KIT_UPDATE_DIR)/rules.max.calibre \
    fast $::env(KIT_UPDATE_DIR)/rules.min.calibre]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set reset_trunk_sources {u_core.u_core_reset_sync}

# Repair strung the synchronizer's legs to the release flops with up to 35
# buffers against crosstalk, 9 ns over 4.5 mm (run 56), so the trunk places
# its own repeaters and keeps their nets from repair.
set reset_repeater_spacing 700

# The reset release flops hold their region through shift.
set scan_plain_patterns {*release.release_n*}

# Repair strung long nets with chains of up to 45 buffers of the smallest
# sizes, at 0.2 to 0.35 ns each. Long nets get buf_12 or buf_16 repeaters
# at most 800 um apart instead, and no repair uses the smallest buffers.
set repeater_spacing     800
set repeater_buffers     {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set repair_small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1
                          sky130_fd_sc_hd__clkbuf_2}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Gates are cloned at a lower register count than in heze_sqm, so that
# every leaf tree has two levels. With the stage gates, clones of 148
# registers left the far column's dump branches 400 um wide, and one of
# them set the insertion delay at 4.537 ns; clones of at most 128 gave
# 4.400 ns.
set branch_sinks_max     128

# The tree builder gave these branches four levels below their gates, so
# the trunk script builds their leaf level from clusters of this size.
set leaf_cluster_size    32

# Segment nets are shared among twin buffers above this many loads.
set segment_loads_max    7

# A pad adds 0.2 to 0.35 ns, so branches within 0.3 ns of the latest bare
# branch get none, and no padded branch becomes the latest.
set balance_window       0.3

# The spine, ribs and segments stay on met3 and met4.
set trunk_layers         met3-met4

# Leaf clusters also keep to a span and an estimated load, which held the
# clock-pin slew at the typical corner to 123 ps, and branches of more
# than four leaf buffers get twin branch buffers.
set leaf_load_max        0.100
set leaf_span_max        200
set leaf_wire_cap        0.00017
set branch_leaves_max    4

# Rows 0 and 1 share a spine net and rows 2 and 3 have one each; the north
# strip's spine gets a repeater halfway.
set spine_count          3
set spine_repeaters      {2}
set trunk_nets           {clock_root_clock clock_root_*_clock clock_rib_*_clock}

# The far column's segment buffers stand at their tile, behind a leg buffer.
set tile_leg_column      3

# The metric unit's record slots spread the north strip's registers from
# 0.45 to 2.43 mm. Tile 3_1's segment, at 0.70 mm, then drove metric gate
# clones out to 2.43 mm, 0.50 pF at 0.89 ns of slew (4.758 ns of
# insertion), so the north strip's drivers hang on their nearest tap.
set north_nearest_tap    1

# Trunk nets route first, within 15% of their pins' half perimeter.
set trunk_length_margin  0.15

# After routing, early branches get pads until the skew is within 0.45 ns.
set clock_trim_skew      0.45

# After routing, late paths are sized on the extracted wires. Hold repair
# on global routes strung the dump_ready inputs with five buffers, 0.9 ns
# at the slow corner, for a hold miss that the extraction does not show.
# The pads that the trim adds move the final slack by up to 0.1 ns, so the
# sizing aims at 0.15 ns.
set trim_setup_margin    0.15

# Clock report at the typical corner, where sign-off holds the clock-pin
# slew, and in the tree at the slow corner
dict set extraction_rules typical $::env(KIT_UPDATE_DIR)/rules.nom.calibre
set typical_lib          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set clock_tree_slew_max  0.75

# After routing, pads come out of branches later than the planned
# insertion delay.
set clock_trim_target    4.2
