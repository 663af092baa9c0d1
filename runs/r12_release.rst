.. ===========================================================================
.. r12_release.rst
.. Release runs of both revisions
.. ===========================================================================

=================================
Runs 36 and 37: release 1.0
=================================

1 Runs
======

Release 1.0 holds both revisions of the block: the frozen layout (run 31)
and the kit-update ECO of it (run 32). The sign-off command judged each
with ``--release``, which applies the release bars and lets nothing stand
open, on the layouts that ``make`` and ``make eco`` build (``build/heze_sqm``
and ``build/heze_sqm_eco``). Neither run recorded figures, so each was
compared with ``runs/signoff.csv`` by the ``record`` check. The rows of
``signoff/pending`` are the project's own (``setup_margin`` and
``clock_plan``) and name no check of the command, so they held nothing
open.

.. table:: Release runs

   ===  ==================  =====================================================  ========
   Run  Configuration       Verdict                                                Time
   ===  ==================  =====================================================  ========
   36   ``heze_sqm``        ``SIGNOFF PASS heze_sqm: 30 passed``                   100 min
   37   ``heze_sqm_eco``    ``SIGNOFF PASS heze_sqm_eco: 31 passed``               97 min
   ===  ==================  =====================================================  ========

Both runs shared the machine with other work (the mutant proofs of the own
checks during run 36, and a CI run on a clean clone during run 37), which
slowed the DRC deck to 96 and 97 minutes.

2 Frozen layout, run 36
=======================

Every check passed, and ``frozen``, ``rebuilt``, ``levels`` and ``faults``
had nothing to judge. The ``record`` check passed 16 of 16: every figure
lay within its tolerance of the values that run 33 recorded. The last lines
of the run were as follows:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3011 s
   PASS  drc          3 of 3 items passed, 5773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_kcycle=250 synth_cells=83181 die_area_um2=6.1332e+06
   core_area_um2=6.0783e+06 cell_area_um2=1.1719e+06 wire_length_um=6.053e+06
   power_mw=177.08 period_ns=9.615 setup_slack_ns=0.21545 hold_slack_ns=0.072771
   timed_endpoints=90672 exceptions=16 excepted_endpoints=12534 max_delays_ns=34.415
   SIGNOFF PASS heze_sqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures were those of run 33: setup +0.215 ns and hold +0.073 ns
(both at their worst corners, func mode), 177.1 mW on the workload, 0.62%
(11.2 mV) of static drop, skew 0.220 ns at the registers, lines 99.56% and
branches 96.63%, and mutants caught 96.7% of 30 and 90% of 20 in control
logic. DRC had no marker and LVS was clean.

3 ECO revision, run 37
======================

Every check passed at every corner under the kit update, each extracted
with the scaled rules, and ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge. ``frozen`` passed 4 of 4 (ports, pins, pin order and
outline against the frozen layout), ``corners`` 15 of 15 and ``record`` 16
of 16 against the values that run 35 recorded. The last lines of the run
were as follows:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1248 s
   PASS  lvs          10 of 10 items passed, 3304 s
   PASS  drc          3 of 3 items passed, 5816 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_kcycle=250 synth_cells=83181 die_area_um2=6.1332e+06
   core_area_um2=6.0783e+06 cell_area_um2=1.1818e+06 wire_length_um=6.0718e+06
   power_mw=179.31 period_ns=9.615 setup_slack_ns=0.12907 hold_slack_ns=0.054814
   timed_endpoints=90672 exceptions=16 excepted_endpoints=12534 max_delays_ns=34.415
   SIGNOFF PASS heze_sqm_eco: 31 passed; not applicable: rebuilt, levels, faults

The main figures were those of run 35: setup +0.129 ns and hold +0.055 ns,
179.3 mW on the workload, 0.63% (11.4 mV) of static drop and skew 0.335 ns
at the registers. DRC had no marker and LVS was clean. The bench, coverage
and mutants figures equal the frozen layout's, since both revisions share
the RTL and the bench.

4 Inputs
========

The report of each run lists the files it read with their SHA-256, 26 for
run 36 and 30 for run 37. The sources among them (both constraint files,
the design list, the RTL and the bench) equal those of commit b5bd841,
release 1.0. The built ones are those that ``make``, ``make kit-update`` and
``make eco`` write from that commit: the synthesized netlist, DEF and GDS
of each layout, the SRAM's run-time LEF, the scaled extraction rules and,
for run 37, the frozen DEF that ``[frozen]`` compares with. The frozen DEF
is the one recorded at freeze (SHA-256 ``95911439918be84a...``), which the
CI command also built on a clean clone of commit 460fbbf, and the ECO
DEF that of run 32 (SHA-256 ``6a30682bad189569...``). The commits made
while the runs went on changed only documents, own checks, the mutant
proofs and the clock picture, none of which the sign-off command reads.

5 Rebuild
=========

On a clean clone of commit b5bd841, the release commit, the CI command built
the frozen layout and then the parts of ``make signoff`` that come before
its two whole sign-off runs ran in one sequence: the GDS, the own checks,
the ECO with its own checks, and the views of both revisions with their
check. They passed in 50 minutes. The ECO DEF came out with the SHA-256 of
run 32, and the own checks gave the figures of runs 31 and 32, as listed
below.

.. table:: Own checks on the clean clone

   ==========================  ==========================  ==========================
   Check                       Frozen layout               ECO revision
   ==========================  ==========================  ==========================
   Insertion delay and skew    4.400 ns, 0.231 ns          4.405 ns, 0.352 ns
   Changed cells               --                          3,000 of 107,050, 2.802%
   Banned-cell instances       63 (0.059%)                 0
   Equivalence with the RTL    proved                      proved
   Scan shift                  24 chains pass              24 chains pass
   Views                       12 views, 187 ports, pass   12 views, 187 ports, pass
   ==========================  ==========================  ==========================

``make signoff`` was later run in one call on a clean checkout of commit
18a6ef0, with an empty HOME and an empty build folder. It first stopped
after 22 minutes at ``check-eco-own``, because pytest, which the README
lists, was not installed and nothing checked for it before the build.
With pytest installed the same command ended after 3 h 41 min with
``SIGNOFF PASS heze_sqm: 30 passed`` and ``SIGNOFF PASS heze_sqm_eco: 31
passed``. Every figure equalled those of runs 36 and 37 (setup +0.21545 and
+0.12907 ns, hold +0.072771 and +0.054814 ns, 177.08 and 179.31 mW), the own
checks gave 4.400 and 0.231 ns and 4.405 and 0.352 ns of insertion and skew
and a changed share of 2.802%, and both DEFs came out with the recorded
SHA-256. ``make check`` and ``make signoff`` now stop at their start when a
prerequisite that the README lists is missing.

The release is named by its commit, b5bd841. The repository carries no
tag for it.
