# ============================================================================
# repair.tcl
# Slew, load, setup and hold repair under the scaled RC
# ============================================================================

# The root buffer and its nets are left to the frozen tree.
set_dont_touch [get_cells $clock_root_instance]
set_dont_touch [get_nets [[[$block findBTerm $clock_port] getNet] getName]]

# Sign-off found eight pins at 0.760 ns of slew against 0.75 after a repair
# without margin, so slew and load are mended with some in hand.
with_test_inputs_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin }
repair_timing -setup -setup_margin $eco_setup_margin

# Hold is mended with plain buffers, since the update bans the delay cells
# and the flow keeps the clock delay buffers out of hold repair.
with_test_inputs_free { repair_timing -hold -hold_margin $eco_hold_margin }

unset_dont_touch [get_cells $clock_root_instance]
unset_dont_touch [get_nets [[[$block findBTerm $clock_port] getNet] getName]]

set repaired_timing [timing_figures]
puts "eco: after repair, $repaired_timing"
