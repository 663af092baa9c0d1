.. ===========================================================================
.. r04_repair_order.rst
.. Slew and load misses left by timing repair
.. ===========================================================================

==============================
Run 11: repair order
==============================

1 Cause
=======

After run 10 the electrical report listed 126 slew misses against the
design limit of 0.75 ns and two load misses on SRAM outputs. The slew misses
all lay on logic that timing repair had rebuilt, which it does not buffer
for slew:

.. code-block:: text

   remap106259/A1                          0.75    2.00   -1.25 (VIOLATED)
   remap106260/A1                          0.75    1.73   -0.98 (VIOLATED)
   g_channel[6].u_channel.u_sram.u_macro/dout1[23]    0.03    0.04   -0.01 (VIOLATED)

2 Fix
=====

Electrical repair now follows timing repair. One pass of each left the
recovery paths of the core reset at -0.22 ns, since the new buffers slowed
its tree, so the pair runs twice before the last legalization.

3 Figures
=========

The two runs are compared below, on the same netlist and floorplan.

.. table:: Placement before and after the change of repair order

   ===  ==============================  =========  ========  ======  =========
   Run  Repair order                    Setup      Hold      Misses  Area
   ===  ==============================  =========  ========  ======  =========
   10   design, timing                  +0.41      +0.24     128     3,609,881
   11   design, (timing, design) x 2    +0.58      +0.23     0       3,585,690
   ===  ==============================  =========  ========  ======  =========

Setup is the worst core_clk slack in ns; the reset recovery paths have
+1.98 ns and pclk +7.26 ns. Misses count slew, load and fanout.

4 Not checked
=============

Hold rests on ideal clocks at the slow corner only.
