.. ===========================================================================
.. r08_signoff.rst
.. First whole sign-off run on the routed layout
.. ===========================================================================

=============================
Run 21: whole sign-off
=============================

1 Run
=====

The sign-off command ran every check on the layout of run 20 (a copy of
its synthesized netlist, final DEF and GDS, judged with
``-D layout=build/pass2``), with the RTL, bench and configuration of commit
16e5b2c. An earlier start on the layout of run 19 was stopped after its
structure check, since run 20 replaced that layout. The verdicts are
listed below.

.. table:: Checks of run 21

   ===========  =======  =====================================================
   Check        Verdict  Items or figure
   ===========  =======  =====================================================
   lock         PASS     2 of 2
   design       PASS     14 of 14
   size         PASS     82,978 of the 168,000 cells planned
   bench        PASS     14 of 14, samples_per_kcycle 250
   coverage     PASS     3 of 3
   mutants      PASS     2 of 2
   gatesim      PASS     20 of 20
   structure    PASS     7 of 7, five unread APB inputs listed
   crossings    PASS     7 of 7
   equiv        PASS     6 of 6
   rtl          PASS     7 of 7, 232 of 56,523 points by 20,000 random cycles
   grid         PASS     7 of 7
   macros       PASS     7 of 7
   placement    PASS     4 of 4
   routing      PASS     6 of 6
   antenna      PASS     1 of 1
   parasitics   PASS     3 of 3
   electrical   PASS     19 of 19
   slack        PASS     45 of 45
   corners      PASS     12 of 12
   clocks       PASS     16 of 16
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     21 of 21
   power        PASS     4 of 4, 176.5 mW
   ir           ERROR    feed points on no strap (below)
   lvs          PASS     10 of 10
   drc          FAIL     17 markers of npc.2
   goals        PASS     samples_per_kcycle 250
   record       ERROR    no runs/signoff.csv yet
   ===========  =======  =====================================================

The run ended with ``SIGNOFF FAIL heze_sqm (not signed off): 27 passed;
failed: ir, drc, record``. Its main figures were as follows:

.. code-block:: text

   figures: bench_samples_per_kcycle=250 synth_cells=83139 die_area_um2=6.1332e+06
   core_area_um2=6.0783e+06 cell_area_um2=1.168e+06 wire_length_um=6.0998e+06
   power_mw=176.53 period_ns=9.615 setup_slack_ns=0.11806 hold_slack_ns=0.086548

2 Failure and fix
=================

The IR check could not run:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 1209 s
           error drop/VGND: power.sources: ['met5', 1.6, 2028.14] lies on no wire of VGND
           error drop/VPWR: power.sources: ['met5', 1.6, 2069.54] lies on no wire of VPWR

The committed feed points had been copied from the grid of the outline
before the bus change, whose met5 straps lay 41.4 um higher, so every point
fell on the strap of the other supply. They are now the points that the
grid script wrote for the frozen outline, and ``make check`` fails when the
committed set differs from the layout's. A run of the power and IR checks
alone on the same layout then passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 512 s
   PASS  ir           2 of 2 items passed, 853 s
           note: static, with ideal supplies: VGND at the 60 points of power.sources; VPWR at the 60 points of power.sources
   figures: power_mw=176.53

The static drop is 0.62% (11.2 mV) on the worse rail, against 3%. The nine
SRAMs draw 2.90 to 2.98 mW each from their Liberty power on the workload,
under the budget of 3 mW; the IR analysis adds that budget to each.

3 DRC
===

The kit's deck ran 236 rules in 75 minutes and found one broken rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4488 s
           fail rule/npc.2: 17 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
           at (2493.58, 868.91) in heze_sqm, (2529.46, 725.01) in heze_sqm, (712.00, 1513.81) in heze_sqm and 14 more

At each of the three places named, an ``and2_0`` abuts a ``clkbuf_1`` in
the same row, and their NPC shapes come closer than 0.27 um. The planned
fix is a placement padding of one site on ``and2_0`` before each
legalization, as for ``conb_1``. It has not been run yet, and the markers
stand in ``signoff/pending``. The router's own checker and LVS were clean.

4 Record
========

The run was made without ``--record``, so ``runs/signoff.csv`` has no row
and the record check could not compare. The next whole run records it.

5 Not run
=========

A whole run with the corrected feed points and the DRC fix has not been
made, so the block is not signed off. No check was waived.
