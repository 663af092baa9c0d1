.. ===========================================================================
.. r03_bus_routing.rst
.. Routing room for the buses between channels and shared units
.. ===========================================================================

====================================
Runs 7 to 10: bus routing
====================================

1 Cause
=======

Global routing of the placement of run 7 (12 channels, a north strip of
40 um) overflowed by 151,026 tracks. The overflow lay in two places: along
the north strip, which the placer had filled with the metric and stream
units, and in the SRAM rows, where vertical wires can pass only through the
channels between the SRAMs and the west column. The router reported:

.. code-block:: text

   1793 nets must cross the edge of the area from (1421.4, 1938.9) to
   (2401.2, 2409.9) um, but at these settings the router counts 635 tracks
   across it, so the route can't finish.

The netlist has 1,539 nets between the channels and the north units (dump
words, metric sums and bin words of every channel, and their selects) and
541 between the channels and the west column (register read data and the
broadcasts). Every one of them crosses one to three SRAM rows.

2 Fix
=====

Nine channels (run 8) give channels of 262 um in place of 137 um, and fewer
buses. The north strip and the west column are now sized from the bus count
as well as from their cells: half of the buses of each pass its middle, so
its height or width is half the bus count over the tracks per micron of the
signal layers in that direction, of which half are taken to be free for
them. At nine channels that gives a north strip of 262 um for 1,154 nets and
a west column of 129 um for 421 nets. The logic rows share what is left.

Timing repair was also moved behind the improvement of the placement, which
had taken one register read path from -0.38 to -1.05 ns in run 9.

3 Figures
=========

The global route was run on each placement with adjustments of 0.45, 0.35,
0.1 and 0.1 on met1 to met4, outside the flow.

.. table:: Global routing by floorplan

   ===  ========  ===========  ===========  ==========  ======  =============  ========
   Run  Channels  North strip  West column  Logic rows  WNS     Tile density   Overflow
   ===  ========  ===========  ===========  ==========  ======  =============  ========
   7    12        40 um        80 um        350 um      -0.44   0.37           151,026
   8    9         40 um        80 um        245 um      0.00    --             66,852
   9    9         262 um       80 um        171 um      -1.05   --             27,139
   10   9         262 um       129 um       171 um      0.41    0.65           13,487
   ===  ========  ===========  ===========  ==========  ======  =============  ========

Tile density is the densest tile's logic row after placement, taps and
repair buffers included, against the limit of 0.65.

4 Open
======

The placement of run 10 still overflows by 13,487 tracks, and that of run 11
(``r04_repair_order.rst``) by 7,765, in the west column and in the channel
next to it, both in the top SRAM row. The
logic rows are at the density limit, so the floorplan has no more height
to give. A count of the nets between units on this netlist shows where the
wires come from:

.. table:: Nets between units, nine channels

   ==============================  ======
   Units                           Nets
   ==============================  ======
   channels and stream             915
   channels and metric unit        385
   channels and register file      336
   metric unit and register file   392
   metric unit and stream          183
   APB bridge and register file    84
   ==============================  ======

The buses themselves have to shrink, in the RTL:

- A register on each channel's read outputs and one bus for each tile
  column, combined in the tiles (an AND-OR select down the column), would
  cut the nets across the top SRAM row from about 1,300 to about 400.
- The metric settings (pair taps, expected values and thresholds) are held
  in the register file at the south end of the west column and wired to the
  metric unit in the north strip, 392 nets over the whole height of the
  die. Held in the metric unit and written over the register bus, they
  would take about 50.

The floorplan rules then give the height and width back to the logic rows
without a change of setting.

The overflow figures come from the router's first pass outside the flow and
were not taken through detailed routing.
