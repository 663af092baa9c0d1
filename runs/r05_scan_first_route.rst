.. ===========================================================================
.. r05_scan_first_route.rst
.. Scan insertion and the first routed layout
.. ===========================================================================

=======================================
Run 12: scan and the first routed layout
=======================================

1 Cause
=======

Run 12 took the placement flow of run 11 through scan, the clock tree,
routing, fill and the GDS for the first time, on the netlist before the
channel read buses were merged. The clock tree was the builder's own.

2 Scan
======

Every flip-flop was replaced by its scan twin before global placement
(18,587 flops), and the chains were stitched by location after it. The
flops are ordered along bands of eight rows, alternately east and west,
and the core_clk order is cut into 23 chains of equal length. Each
synchronizer's first stage is followed by its own second stage, so no
chain ends on it and its output gains no load. The chains are listed
below.

.. table:: Chains of run 12

   ========  ========  ==========  =======================
   Chains    Clock     Flops       Spread of lengths
   ========  ========  ==========  =======================
   0 to 22   core_clk  804 to 805  0.12% of the longest
   23        pclk      89          --
   ========  ========  ==========  =======================

Scan raised the standard-cell area at placement from 897,160 to
1,013,717 um2 (13%) and the placer density from 0.474 to 0.523. The scan
multiplexer took the setup slack at placement from +0.58 ns (run 11) to
-0.42 ns (TNS -0.84 ns).

The test inputs are held at 0 by case analysis, under which the repair
leaves their nets alone. The first electrical repair therefore runs with
the case lifted, which gave ``scan_en`` and ``test_mode`` their buffer
trees, and the case is set again after it. Hold repair after the clock tree
runs the same way, so that the shift paths from each Q to the next SCD get
their hold buffers too.

3 Clock tree and routing
========================

The builder's tree had a latency of 4.86 to 5.00 ns at the slow corner,
16 levels deep, with the channel clock gates reached 1.9 ns before the last
register:

.. code-block:: text

   CTS-0927 core_clk reaches a clock gate or divider 1892.9 ps before its last register.
   CTS-0901  Latency 4864.9 - 5002.0 ps, skew 137.1 ps, largest slew at a register 182.6 ps

The SRAM clock pins had been taken off before the build, to keep them off
a macro tree of their own. Port 1's gate drives only its SRAM pin, so its
net then had no sink and got no tree, and the pin was left on a bare wire
from the gate in the logic row below (a slew of 2 to 3.8 ns). Since then
only pins that share a gate with registers are taken off.

Global routing with adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4
ended with 4,367 gcell edges over the adjusted capacity by 5,513 tracks,
all within the real tracks, and detailed routing ended with no violation
after eight passes.

4 Figures
=========

The figures of run 12 are listed below. Slack is extracted, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold.

.. table:: Run 12

   ==========================  ================
   Figure                      Value
   ==========================  ================
   Setup WNS, TNS              -0.94, -7.35 ns
   Hold WNS                    +0.084 ns
   Router violations           0
   Clock insertion, skew       7.41, 2.34 ns
   ==========================  ================

The setup misses lay on the release of the core reset into the stream
unit, on the stream's output and skid registers, on a carrier bin register
and in the metric unit. Runs from 14 on use the new RTL, whose merged read
buses shorten the paths from the channels to the stream.

5 Not checked
=============

Run 12 was not taken through sign-off. Its clock tree failed the
insertion and skew limits, and it was replaced by the trunk of
``r06_clock_trunk.rst``.
