.. ===========================================================================
.. r02_unit_regions.rst
.. Placement of the channels in their own logic rows
.. ===========================================================================

=================================
Runs 2 to 7: unit regions
=================================

1 Cause
=======

The first placement (run 2) left the channels spread over the die. The
middle 90% of the cells of channel 4, whose SRAM stands in the west column
of the middle row, lay between x = 18 and 529 um and y = 152 and 1,752 um,
over three logic rows. Paths inside one channel then ran over millimetres
of wire, and the clock plan, with one tap point per tile, cannot serve such
a spread. The worst paths of run 2 were these:

.. code-block:: text

   core_clk     u_regfile          u_regfile     -1.899  8276  u_regfile.reg_word -> u_regfile.channel_rdata_q
   asynchronous u_core_reset_sync  u_sample_in   -1.711  5623  u_core_reset_sync.stage2 -> u_sample_in.smp_q
   core_clk     u_metric           u_metric      -1.540  6929  u_metric.metric_tap -> u_metric.prompt
   core_clk     channel.u_carrier  channel.u_taps -0.672 1974  ...u_carrier.mix_q -> ...u_taps.sum_q

2 Fix
=====

The floorplan now gives each channel an inclusive region over the logic row
below its own SRAM, and the shared units one over the west column and one
over the north strip. Three ways of using them were tried on one netlist
(runs 3 to 5), with a free placement for comparison (run 6).

Regions kept through repair (runs 3 and 4) failed badly. The placer closes
the rows of every region to cells of no region, so the buffers of the
die-wide nets (the core reset, the stream and metric read buses) could only
stand in the few rows outside all regions. Repair built chains of them over
30 mm of wire, and timing repair could not recover from it (-6.54 ns).

The regions now steer global placement alone. The placer's own buffering is
turned off in that step, the regions are then removed, and repair of slew,
capacitance and setup buffers freely. The channels stay in their rows (the
middle 90% of every channel lies within its tile's logic row) and the
reset and bus trees are built along their wires. Cells of the top module
join the west column, since rows outside every region take no cells at all.

3 Figures
=========

Runs 3 to 6 share one netlist; runs 2 and 7 were synthesized from other
states of the RTL.

.. table:: Placement by use of the regions

   ===  =========================================  ======  =========  ==============
   Run  Placement                                  WNS     TNS        Channels
   ===  =========================================  ======  =========  ==============
   2    free, no timing repair                     -1.90   -173.7     spread
   3    regions through every step                 -31.17  -111,961   in their rows
   4    regions through every step, repair        -6.54   -1,250.1   in their rows
   5    regions in global placement only, repair   -0.34   -1.22      in their rows
   6    free, repair                               0.00    0.00       spread
   7    as run 5, newer RTL                        -0.44   -10.19     in their rows
   ===  =========================================  ======  =========  ==============

The free placement (run 6) meets the clock, so the regions cost up to
0.44 ns. All of it lies on the paths that cross the die in one cycle, which
the tiles lengthen. Run 7 reports these worst paths by unit:

.. code-block:: text

   core_clk     u_stream           u_stream      6  -0.441  7378  u_stream.dump_word -> u_stream.fetched_dump
   asynchronous u_core_reset_sync  u_stream      8  -0.372  5746  u_core_reset_sync.stage2 -> u_stream.word_index
   core_clk     u_regfile          u_regfile    14  -0.275  7124  u_regfile.reg_word -> u_regfile.channel_rdata_q
   core_clk     u_metric           u_metric      3  -0.246  6635  u_metric.metric_tap -> u_metric.prompt

Each goes from a shared unit to a multiplexer in every channel and back in
one cycle (6 to 7 mm of wire), or is the release of the core reset across
the die. A register on each channel's read data (dump words, metric sums,
register read data), and a reset synchronizer in each channel, would take
them off the die-wide paths.

4 Not checked
=============

Slack rests on placement estimates with ideal clocks. Hold is not repaired
before the clock tree. Global routing has not been run on these placements.
