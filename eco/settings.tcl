# ============================================================================
# settings.tcl
# Kit-update ECO settings by step
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set eco_thread_count  8
set eco_steps         {load replace clock repair legalize route final}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Scaled extraction rules of the kit update by corner
set eco_rules [dict create slow rules.max.calibre fast rules.min.calibre]

# ----------------------------------------------------------------------------
# Replacement of banned cells
# ----------------------------------------------------------------------------

# Family of each banned master and the cells that stand in for it. The last
# cell of a list drives the original output net and takes the drive
# strength of the banned cell; the others are the smallest size.
set eco_families {
    mux4     {sky130_fd_sc_hd__mux4_*       {sky130_fd_sc_hd__mux2 sky130_fd_sc_hd__mux2 sky130_fd_sc_hd__mux2}}
    a2111oi  {sky130_fd_sc_hd__a2111oi_*    {sky130_fd_sc_hd__a211o sky130_fd_sc_hd__nor2}}
    o2111ai  {sky130_fd_sc_hd__o2111ai_*    {sky130_fd_sc_hd__o211a sky130_fd_sc_hd__nand2}}
    dlygate  {sky130_fd_sc_hd__dlygate*     {sky130_fd_sc_hd__buf}}
    dlymetal {sky130_fd_sc_hd__dlymetal*    {sky130_fd_sc_hd__buf}}
    clkdly   {sky130_fd_sc_hd__clkdlybuf4s* {sky130_fd_sc_hd__clkbuf}}
}
set eco_drives {1 2 4}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Late core_clk arrivals at the slow corner, with the SDC's derates, are
# brought under this target by taking repeaters out of the late branches.
# The target leaves 0.1 ns of the 4.5 ns limit for the new routes.
set clock_port             core_clk
set clock_root_instance    clock_root
set clock_insertion_target 4.40
set clock_root_target      4.35
set clock_rounds           4
set clock_sizes            {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                            sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Nets that the edits touch are estimated until the final extraction, which
# read setup up to 0.14 ns worse than the repair's estimate. On the frozen
# layout sign-off read hold within 1 ps of the flow's extracted figure, so
# hold repair aims at zero.
set eco_setup_margin      0.25
set eco_hold_margin       0.0
set eco_slew_margin       10

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set eco_change_limit_pct  4.0
