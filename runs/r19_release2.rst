.. ===========================================================================
.. r19_release2.rst
.. Release runs of the three revisions and their memory
.. ===========================================================================

=============================================
Runs 65 to 68: release runs and memory
=============================================

1 Runs
======

Release 2.0 holds three revisions: release 1.0's frozen layout and its
kit-update ECO, and ``heze_sqm12``. Each was judged with ``--release``,
which applies the release bars and lets nothing stand open, at 4 cores.
The rows of ``signoff/pending`` are the project's own (``setup_margin``,
``clock_plan`` and ``heze_sqm12_clock_plan``) and name no check of the
command, so they held nothing open. No run recorded its figures, so the
``record`` check compared each with ``runs/signoff.csv``.

.. table:: Release runs

   ===  ==================  ===============================  ==========================================  ========
   Run  Configuration       Layout                           Verdict                                     Time
   ===  ==================  ===============================  ==========================================  ========
   65   ``heze_sqm12``      run 63, ``build/heze_sqm12``     ``SIGNOFF PASS heze_sqm12: 30 passed``      106 min
   66   ``heze_sqm``        rebuilt in a clean clone         ``SIGNOFF PASS heze_sqm: 30 passed``        67 min
   67   ``heze_sqm_eco``    rebuilt in a clean clone         ``SIGNOFF PASS heze_sqm_eco: 31 passed``    71 min
   ===  ==================  ===============================  ==========================================  ========

Run 65 ran from a checkout of commit e949724 and shared the machine with
the builds of section 3, and for its first half hour with a nine-channel
run (section 2). Runs 66 and 67 ran alone, from the clean clone of
section 3 at commit 24e621f. No file that the sign-off command reads
changed between the two commits. Alone, the DRC deck took 67 and 71
minutes of a nine-channel run, against 96 and 97 in runs 36 and 37.

2 Figures
=========

Run 65 read 31 files, which have the SHA-256 of those of run 64; only the
layout folder's name differs (``build/heze_sqm12`` for ``build/r12h``). All
86 figures of its report equal run 64's, except the time that the bench's
simulation took. Its last lines were as follows:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3150 s
   PASS  drc          3 of 3 items passed, 6353 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_kcycle=250 synth_cells=1.0862e+05 die_area_um2=8.1236e+06
   core_area_um2=8.0604e+06 cell_area_um2=1.6414e+06 wire_length_um=8.3212e+06
   power_mw=255.35 period_ns=9.615 setup_slack_ns=0.44394 hold_slack_ns=0.049549
   timed_endpoints=1.2654e+05 exceptions=16 excepted_endpoints=570 max_delays_ns=34.415
   SIGNOFF PASS heze_sqm12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The last lines of runs 66 and 67 were as follows:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 3997 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=176.69 period_ns=9.615 setup_slack_ns=0.21545 hold_slack_ns=0.072771 ...
   SIGNOFF PASS heze_sqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 744 s
   PASS  lvs          10 of 10 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 4230 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=178.89 period_ns=9.615 setup_slack_ns=0.12907 hold_slack_ns=0.054814 ...
   SIGNOFF PASS heze_sqm_eco: 31 passed; not applicable: rebuilt, levels, faults

The nine-channel runs gave release 1.0's figures, with the differences
listed below. Slack, area, wire length, cell counts, endpoints, exceptions
and mutants are those of runs 36 and 37. ``frozen`` passed 4 of 4 and
``corners`` 15 of 15 in run 67.

.. table:: Nine-channel figures that moved since release 1.0

   =======================  ==========  ==========  ==========  ==========
   Figure                   Run 36      Run 66      Run 37      Run 67
   =======================  ==========  ==========  ==========  ==========
   Power on the workload    177.08 mW   176.69 mW   179.31 mW   178.89 mW
   Branch coverage          96.63%      96.66%      same bench  96.66%
   Mutant survivors         2, 100,     1, 100,     same bench  1, 100,
                            105         106                     106
   =======================  ==========  ==========  ==========  ==========

The shared SRAM bench model now changes read data at the falling edge, and
the RTL gained the derivative's two parameters (at 0 here, with the
netlist unchanged). The workload's activity, and so its power, moved with
the model; the runs do not tell which change moved branch coverage. The
three survivors are the same registers as before (``window`` of channel
2, the scrub address of channel 3, and ``metric_pending`` of channel 3),
drawn under other numbers from the changed source. The ``rtl`` check's
note counts 235 and 236 compare points that rest on random cycles, against
234 in runs 36 and 37.

3 Memory
========

Each run went under ``scripts/peak_memory.py``, which sums the proportional
set size (PSS) of the run's process tree every 5 s. A nine-channel run of
``signoff/heze_sqm.toml`` was started beside run 65, both at 4 cores, with
a guard that stopped it when the machine had less than 4 GB available. The
guard stopped it 31 minutes in, when the two trees held 18.5 and 22.4 GiB
(40.9 GiB) and the machine had 4.3 GB left, before run 65 reached its peak.
Two whole sign-off runs therefore do not fit the machine's 47.2 GiB side by
side. The peaks of the three runs are listed below.

.. table:: Peak memory of whole sign-off runs at 4 cores

   ===  ==================  =========  ==========  ==========================================
   Run  Configuration       Peak PSS   Reached at  Largest processes at the peak
   ===  ==================  =========  ==========  ==========================================
   65   ``heze_sqm12``      26.20 GiB  66 min      sign-off 12.0, timing 11.4, DRC 2.8 GiB
   66   ``heze_sqm``        23.20 GiB  40 min      timing 10.1, sign-off 8.8, DRC 2.4 GiB
   67   ``heze_sqm_eco``    27.84 GiB  32 min      sign-off 12.0, timing 10.2, LVS 3.7 GiB
   68   ``heze_sqm12``      29.37 GiB  71 min      sign-off 12.3, timing 11.7, DRC 5.3 GiB
   ===  ==================  =========  ==========  ==========================================

Run 68 repeated run 65 alone, from commit 6de0f77, to time it, with the
CI command beside it for its first 25 minutes. It was stopped after 85
minutes, at the end of the session's time, before its DRC and mutants
checks had ended; every check that had ended passed. Its DRC deck, alone,
had grown to 5.3 GiB while the timing session still ran, so its peak lies
above run 65's, and 29.4 GiB is a lower bound. ``check.mk`` takes that
figure for ``heze_sqm12``.

The sign-off command itself keeps the layout and its reports in memory,
and its timing session holds both modes at three corners. The ECO's run
peaked above run 65, although its layout is the smaller one, since it extracts and
times every corner with the scaled rules and compares the layout with the
frozen one. The DRC deck runs on one core from the first half hour to the
end and sets each run's length.

A preparation, the build of a revision with its own checks and views, took
at most 3.26 GiB (``heze_sqm12``, in its views) and 2.56 GiB (``heze_sqm``
with its ECO). With the largest peak of 29.4 GiB and two preparations of 4
GiB beside it, one whole run fits; two runs do not. ``make signoff``
therefore runs up to three jobs at once, of which only one is a whole
sign-off run: the frozen layout's, then the ECO's, then ``heze_sqm12``'s,
with the preparations of the other revisions beside the first. The peaks
stand in ``check.mk``, which derives the schedule from them and from the
machine's memory.

4 Rebuild in a clean clone
==========================

The preparation targets of ``make signoff`` were run in a clean clone of
commit bbc6ef7 with an empty HOME and an empty build folder, the
nine-channel chain (``signoff-prepare-heze_sqm_eco``, which builds the
frozen layout first) beside the twelve-channel one. The first try of the
twelve-channel chain wrote its views into ``build/heze_sqm/views`` from the
nine-channel layout, because its make inherited ``VIEW_LAYOUT`` from the
make that started it; the old ``make signoff`` had the same fault.
``views.mk`` now takes the level's own folder when the value comes only
from the environment (commit 24e621f), and the chain then passed. The three
DEFs came out with their recorded SHA-256.

.. table:: DEFs rebuilt in the clean clone

   ==================  ====================================================================  ==============
   Revision            SHA-256 of ``5_final.def``                                            Recorded in
   ==================  ====================================================================  ==============
   ``heze_sqm``        ``95911439918be84ad842d4a56daa6e3c83c931d8ebba345135d88fd998743a52``  freeze, run 31
   ``heze_sqm_eco``    ``6a30682bad1895697180d7920d4de0dfd0b33f69d63edee296052f7287c40b88``  run 32
   ``heze_sqm12``      ``4401bcb0bd36c5d586fa8a768f8eed985a53062f77127e158fd3df217704a91e``  runs 63, 64
   ==================  ====================================================================  ==============

The GDS files carry the time they were written, so their SHA-256 differs
from build to build. The own checks gave the figures of the release
layouts: insertion and skew of 4.400 and 0.231 ns (frozen), 4.405 and 0.352
ns (ECO) and 4.422 and 0.483 ns (``heze_sqm12``), 63 banned-family cells in
the frozen layout and none in the ECO and in ``heze_sqm12``, a changed
share of 2.802%, equivalence of both netlists of each revision, every scan
chain shifting, the metric switch-off check, the twelve-channel probes and
crossing check (worst 1.441 ns/mm), and the view check on the 12 views of
each of the three layouts. The nine-channel chain took 48 minutes, and the
twelve-channel one 17 minutes to its views and 22 more in its second try.

5 Not run
=========

The one-call ``make signoff`` over the three revisions on a clean checkout
has not been run, so release 2.0 is not named. By the figures above it
takes about 4.5 hours: about 40 minutes to the frozen layout's views, then
the three whole runs one after the other, about 70, 70 and 90 to 100 minutes
with the other preparations beside the first.
