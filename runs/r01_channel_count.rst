.. ===========================================================================
.. r01_channel_count.rst
.. First synthesis at twelve channels and the channel count
.. ===========================================================================

=============================
Run 1: channel count
=============================

1 Cause
=======

The specification fixes ``NUM_CHANNELS`` at the value in 6 to 14 whose
standard-cell count lies nearest 84,000. The first synthesis of the full RTL
at the planned 12 channels gives the count per channel and the shared count
from which that value follows.

2 Run
=====

Synthesis ran at the slow corner with the register policy that the sign-off
checks need (names and polarity kept, equal registers kept), the units kept
as modules and the flat netlist written with their paths.
``scripts/unit_counts.py`` counts the cells of the netlist by unit, SRAMs
left out. The RTL was still changing during the run, so the figures below
are those of the last synthesis before the record was written; earlier ones
lay within 4% of them.

The cells per unit are listed below.

.. table:: Cells by unit at NUM_CHANNELS = 12

   =================================  ==========  ============  ===========
   Unit                               Cells       Per channel   Planned
   =================================  ==========  ============  ===========
   Tap bank (``u_taps``)              59,208      4,934         4,300
   Channel registers (``u_regs``)     13,152      1,096         450
   Chip-shape accumulator             11,940      995           900
   Code NCO and C/A generator         8,040       670           600
   Carrier NCO and mixer              7,116       593           700
   Channel top, gate, SRAM wrapper    684         57            --
   Metric unit                        2,904       --            2,500
   Register file                      2,530       --            1,500
   Stream                             1,596       --            1,500
   APB bridge and synchronizers       242         --            --
   Sample input                       71          --            300
   Top                                121         --            --
   Total                              107,604     8,345         89,000
   =================================  ==========  ============  ===========

Cells of the banned families (mux4, a2111oi, o2111ai, dlygate, dlymetal)
number 41 (all ``o2111ai_1``), 0.04% of the instances, against the ceiling
of 0.5%.

3 Result
========

With 7,464 shared cells and 8,345 per channel, the counts in the accepted
range are as follows.

.. table:: Projected cells by channel count

   ============  ===========  ========================
   Channels      Cells        Tile columns
   ============  ===========  ========================
   8             74,224       3
   9             82,569       3
   10            90,914       4
   12            107,604      4
   ============  ===========  ========================

Nine channels lie nearest 84,000. A synthesis of the same RTL at
``NUM_CHANNELS`` = 9 gave 83,196 cells, which confirms the projection, since the shared units grow only
slightly with the channel count. The tile array is then three rows of three
columns, with no hole.

The channel count is set in the RTL by its authors. The flow reads it from
the netlist (the SRAMs are found by master name), so nothing in the layout
scripts changes with it.

4 Not checked
=============

The counts were taken from RTL that was still being written. They are to be
taken again at RTL freeze, when the outline is frozen from the synthesized
area.
