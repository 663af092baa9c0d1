.. ===========================================================================
.. r15_derivative_signoff.rst
.. heze_sqm12 first whole sign-off and a closure trial
.. ===========================================================================

==========================================================
Runs 48 and 49: heze_sqm12 whole sign-off, closure trial
==========================================================

1 Whole sign-off of run 47
==========================

Run 48 is ``signoff run signoff/heze_sqm12.toml --record`` on the layout
of run 47, the derivative's first full pass, with every tool's time-out
doubled. It took 104 minutes, 103 of them in DRC. Its verdict and the lines of its
failed checks are:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 25 pins over; worst u_core.g_channel[11].u_channel.u_shape.u_port1_gate.u_cell/CLK 0.9526 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -4.1854 ns (at least 0), u_core.u_metric.metric_tap[0]$_DFFE_PN0P_/Q to u_core.u_metric.prompt[3]$_DFFE_PN0P_/D; 229 of 51456 endpoints miss, by 166.3 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 219.07 ps (at most 150), u_core.u_metric.reg_rdata[29]$_DFF_PN0_/CLK; 2160 of 24419 pins over
   SIGNOFF FAIL heze_sqm12 (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The function checks passed on the derivative's testbench (coverage,
mutants, gate-level simulation from random starts on both netlists), as did
equivalence, crossings, the grid, static IR drop (0.67% on VPWR and 0.68%
on VGND, 12.2 mV), power on the workload (each SRAM between 2.87 and 2.95
mW, within its 3 mW budget, 222.4 mW in all), routing, antennas, DRC (no violation) and LVS. Setup in the shift mode met
with 7.24 ns and hold at ff_n40C_1v95 with 0.096 ns. Coverage reached
99.56% of lines and 96.63% of branches, and the mutants check caught 96.7%
of all mutants and 100% of the control mutants. The 14 main figures were
written to ``runs/signoff.csv``. The setup
figure equals the flow's final figure (-4.188 ns) within 3 ps.

2 Causes
========

The setup misses are the cross-die reads of run record 14. The slew misses
at the slow corner are the clock pins of the far column's gates and port-1
gates and the spine's far end, where one ``clkbuf_16`` drives up to 0.6 pF.
The clock-pin slew at the typical corner, which the flow does not measure,
misses at 2,160 of 24,419 registers: a leaf buffer drives a cluster of up
to 32 registers spread over up to 200 um, against clusters of 12 to 16 in
the tree builder's leaves of heze_sqm.

3 Closure trial
===============

Run 49 tried halving the clusters (16 registers) and sharing segment nets
above four loads, in a build folder of its own with the same placement. The
branch buffers then drove ten or more leaf buffers, and the tree came later
and wider, with more slew misses:

.. table:: Clusters and segment twins, routed under the scaled extraction

   ===  ==================  =========  =====  =========  =====  ========
   Run  Clusters, twins     Insertion  Skew   Slew pins  Setup  Hold
   ===  ==================  =========  =====  =========  =====  ========
   47   32, above 7 loads   4.365      0.677  25         -4.19  +0.096
   49   16, above 4 loads   4.660      0.775  69         -3.07  +0.069
   ===  ==================  =========  =====  =========  =====  ========

Smaller clusters need an intermediate level or a branch buffer at each
group of leaves, which the budget of two leaf levels does not hold, so run
47 stays the layout of this pass. Run 49's typical-corner slew was not
measured.

4 Rebuild of the released revisions
===================================

The twelve-channel level changed scripts that the released revisions share
(the flow's settings, the clock trunk, the clock trim, the placement step
and the Makefile). Each change is either switched by a setting that the
release leaves off or, as the clock trim's rule for clock cells, without
effect on the release's layout. On a clean clone of commit 6150f2c, with an empty HOME, ``.ci/run``
passed in 34 minutes, and ``make eco`` then ran in the same clone. The DEFs
came out as recorded:

.. table:: DEFs rebuilt on a clean clone of commit 6150f2c

   ==================  =======================================================================
   Layout              SHA-256 of ``5_final.def``
   ==================  =======================================================================
   Frozen layout       ``95911439918be84ad842d4a56daa6e3c83c931d8ebba345135d88fd998743a52``
   ECO revision        ``6a30682bad1895697180d7920d4de0dfd0b33f69d63edee296052f7287c40b88``
   heze_sqm12, run 47  ``240bb92e396f7978ac3d37c5c660bf584c9c7d9161a148c872a66c0cf7219355``
   ==================  =======================================================================

The first two equal those of the freeze and of run 32, and the third that
of run 47, which run 48 signed off against.

