.. ===========================================================================
.. r10_signoff.rst
.. Whole sign-off of the frozen layout
.. ===========================================================================

=====================================
Run 33: sign-off of the frozen layout
=====================================

1 Run
=====

The sign-off command ran every check on a copy of the frozen layout, run 31
(its synthesized netlist, final DEF and GDS, judged with
``-D layout=build/pass5``), with ``--record``, on eight cores. The DEF of
that copy is the one that ``make`` rebuilt from a clean checkout, with the
SHA-256 given in ``runs/r09_closure.rst``. The verdicts are listed below.

.. table:: Checks of run 33

   ===========  =======  =====================================================
   Check        Verdict  Items or figure
   ===========  =======  =====================================================
   lock         PASS     2 of 2
   design       PASS     14 of 14
   size         PASS     83,013 of the 168,000 cells planned
   bench        PASS     15 of 15, samples_per_kcycle 250
   coverage     PASS     lines 99.56%, branches 96.63%
   mutants      PASS     96.7% of 30, 90% of 20 in control logic
   gatesim      PASS     22 of 22
   structure    PASS     7 of 7
   crossings    PASS     7 of 7
   equiv        PASS     6 of 6
   rtl          PASS     7 of 7
   grid         PASS     7 of 7
   macros       PASS     7 of 7
   placement    PASS     4 of 4
   routing      PASS     6 of 6, no router violation
   antenna      PASS     1 of 1
   parasitics   PASS     3 of 3
   electrical   PASS     19 of 19
   slack        PASS     45 of 45, setup +0.215 ns, hold +0.073 ns
   corners      PASS     12 of 12
   clocks       PASS     16 of 16, skew 0.220 ns at the registers
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     21 of 21
   power        PASS     177.1 mW on the workload at tt_025C_1v80
   ir           PASS     0.62% (11.2 mV) on VGND, 0.56% on VPWR
   drc          PASS     3 of 3, no marker
   lvs          PASS     10 of 10
   goals        PASS     3 of 3
   frozen       N/A      the configuration freezes nothing
   rebuilt      N/A      no view is listed
   levels       N/A      no hardened block
   faults       N/A      no fault is listed
   record       N/A      14 figures written to ``runs/signoff.csv``
   ===========  =======  =====================================================

The run ended with ``SIGNOFF PASS heze_sqm: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, in 77 minutes. Its main figures
were as follows:

.. code-block:: text

   figures: bench_samples_per_kcycle=250 synth_cells=83181 die_area_um2=6.1332e+06
   core_area_um2=6.0783e+06 cell_area_um2=1.1719e+06 power_mw=177.08
   period_ns=9.615 setup_slack_ns=0.215453 hold_slack_ns=0.072771

2 Against run 21
================

The DRC markers of run 21 (17 of npc.2, each at an ``and2_0``) are gone
with the one-site padding of ``and2_0`` at every legalization. The feed
points of the IR check are those that the floorplan writes, and the figures
are recorded in ``runs/signoff.csv``.

The slack by mode and corner is listed below, in ns. The SRAM paths rest on
the macro's typical-only view with a 10% derate, so slack that touches
them is an estimate.

.. table:: Slack of run 33

   ======  =================  ==========  ==========
   Mode    Corner             Setup       Hold
   ======  =================  ==========  ==========
   func    ss_100C_1v60       +0.215      +0.411
   func    tt_025C_1v80       +2.056      +0.172
   func    ff_n40C_1v95       +2.826      +0.073
   shift   ss_100C_1v60       +6.727      +0.442
   shift   tt_025C_1v80       +8.271      +0.172
   shift   ff_n40C_1v95       +8.829      +0.073
   ======  =================  ==========  ==========

The nine SRAMs drew 2.90 to 2.98 mW each on the workload, under the
3 mW budget that the IR analysis adds to each. The own checks on the same
layout passed: the scan shift simulation (24 chains, 871 shifts), the
four-state reset check, the latency probe (6 edges), equivalence of the
synthesized and the final netlist with the RTL (13 and 12 s), the insertion
and skew script (4.400 ns, 0.231 ns), the floorplan check and the ECO
headroom count (63 banned-family cells, 0.059%).
