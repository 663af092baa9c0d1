.. ===========================================================================
.. r20_one_call.rst
.. make signoff in one call over the three revisions: release 2.0
.. ===========================================================================

==================================================
Runs 69 to 71: make signoff in one call
==================================================

1 The call
==========

Commit 3ab374f was cloned into a fresh folder with no ``build`` folder,
and ``make signoff`` was called once, with an empty HOME, under
``/usr/bin/time``:

.. code-block:: text

   HOME=$(mktemp -d) /usr/bin/time -v make signoff

The machine had 15 cores and 47.2 GiB, with nothing else running but the
writing and the comparisons of this record. Its Python had neither
``pytest`` nor ``numpy`` at first, and the call would have stopped at its
start with the prerequisites' message; both were installed as ``.ci/run``
installs them before the call. The schedule that ``check.mk`` derived from
the measured peaks (run record 19) was printed first:

.. code-block:: text

   signoff: 3 job(s) and 1 whole sign-off run(s) at a time (largest peak 29.4 GiB,
   two largest 57.2 GiB, 4 GiB for a preparation, 47.2 GiB in the machine)

The call built the three revisions from the committed sources, ran their
own checks and wrote and checked their hand-off views, then ran the three
whole sign-off runs under the release bars, one at a time, at 4 cores
each. The numbers 69, 70 and 71 are those of its three runs.

An earlier call, from commit a73ab7d (which differs from 3ab374f only by
the report comparison script), was cut off during its third run when the
machine was shut down; its build folder and logs were lost with the
machine, so nothing of it is recorded here.

.. table:: Timeline of the call (UTC, 2026-12-22; times from the files' dates and the runs' own clocks)

   ==============  ==========================================================
   Time            Event
   ==============  ==========================================================
   09:44           ``make signoff`` starts; three preparations at once
   10:08           frozen layout built, own checks and 12 views pass; run 69
                   (``heze_sqm``) starts
   10:21           ``heze_sqm12`` built, own checks, probes, banned cells,
                   crossings and 12 views pass
   10:39           ECO built, its own checks and 12 views pass
   11:29           run 69 ends; run 70 (``heze_sqm_eco``) starts
   12:50           run 70 ends; run 71 (``heze_sqm12``) starts
   14:45           run 71 ends; the call ends with the three verdicts
   ==============  ==========================================================

2 Verdicts and memory
=====================

.. table:: Whole sign-off runs of the one call, at 4 cores, one at a time

   ===  ==================  ==========================================  ========  =========
   Run  Configuration       Verdict                                     Time      Peak PSS
   ===  ==================  ==========================================  ========  =========
   69   ``heze_sqm``        ``SIGNOFF PASS heze_sqm: 30 passed``        81 min    25.83 GiB
   70   ``heze_sqm_eco``    ``SIGNOFF PASS heze_sqm_eco: 31 passed``    81 min    28.24 GiB
   71   ``heze_sqm12``      ``SIGNOFF PASS heze_sqm12: 30 passed``      115 min   28.87 GiB
   ===  ==================  ==========================================  ========  =========

Run 69 shared the machine with the two other preparations for its first
half hour, and took 81 minutes against run 66's 67 alone; its peak, 25.83
GiB at 42 minutes (timing 10.2, sign-off 9.8, layout extraction 3.7 GiB), lies above run
66's 23.20 GiB and below the 29.4 GiB that the schedule takes for the
largest run. Run 70 peaked at 28.24 GiB at 46 minutes (run 67: 27.84 GiB) and run 71 at 28.87 GiB at 88 minutes (sign-off 12.2, timing 11.5, DRC 5.2 GiB), below the 29.4 GiB that the schedule takes for it.

The whole call took 5 hours 2 minutes of wall time (``/usr/bin/time``:
5:01:45, exit status 0), and ended by printing each verdict with its peak
and time.

3 Figures and DEFs
==================

The full reports of the release runs 65, 66 and 67 were kept only in the
build folder, which is not committed, and were lost with the machine. What
the repository holds of those runs is compared here: the figures of
``runs/signoff.csv``, which the sign-off command's ``record`` check
compares in every run, the figures and mutant survivors that run record 19
quotes, and the DEFs' recorded SHA-256.

.. table:: One call against the committed figures of the release runs

   ====================  ===============  ===============  ===============
   Figure                Run 69 (66)      Run 70 (67)      Run 71 (65)
   ====================  ===============  ===============  ===============
   ``record`` check      16 of 16         16 of 16         16 of 16
   Setup slack, ns       0.21545          0.12907          0.44394
   Hold slack, ns        0.072771         0.054814         0.049549
   Power, mW             176.69           178.89           255.35
   Branch coverage       96.66%           96.66%           97.16%
   Mutant survivors      1, 100, 106      1, 100, 106      none
   ====================  ===============  ===============  ===============

Every entry equals that of the release run in brackets (run record 19).
The DEFs that the call built have the SHA-256 recorded for them, and the
runs read those DEFs:

.. table:: DEFs built by the one call

   ==================  ================================================================
   Revision            SHA-256 of ``5_final.def``
   ==================  ================================================================
   ``heze_sqm``        ``95911439918be84ad842d4a56daa6e3c83c931d8ebba345135d88fd998743a52``
   ``heze_sqm_eco``    ``6a30682bad1895697180d7920d4de0dfd0b33f69d63edee296052f7287c40b88``
   ``heze_sqm12``      ``4401bcb0bd36c5d586fa8a768f8eed985a53062f77127e158fd3df217704a91e``
   ==================  ================================================================

The frozen DEF is also an input of run 70, as the layout that the ECO is
compared with, with the same hash.

So that a later rebuild is compared with every figure, not only those
above, the digests of runs 69 to 71 are committed as
``runs/reports/NAME.json``, written by ``scripts/report_digest.py``: the
verdict, the status of each check, every figure and the SHA-256 of every
file that the run read, with the layout folder named ``LAYOUT``. ``make
signoff`` now ends by comparing each revision's report with its digest
(``scripts/compare_reports.py``), where only the time that a step took and
the time-stamped GDS may differ. Each run's report, compared with its own
digest, ends ``REPORTS EQUAL`` (runs 69, 70 and 71: 86, 91 and 86 figures; 27, 31 and 31 inputs). The comparison's
tests show it fail on a changed figure, check status or input (exit 1) and
on a report without its sections (exit 2). This ending of ``make signoff``
has not itself been run in a whole call; it came after the call.

4 Own checks and views in the call
==================================

Before the runs, each preparation printed its own checks' verdicts. The
frozen layout: latency, X propagation, scrub, switch-off of the metric
unit (7 cases), equivalence of the synthesized and the routed netlist (two
``EQUIVALENT`` verdicts), scan shift (24 chains, 871 shifts) and the
clock script passed. ``heze_sqm12``: the same checks (scan 24 chains, 1,181
shifts), the clock script including the typical slew, the eleven probe
cases, the banned-cell check and the crossing check (worst 1.441 ns/mm
against 2.000) passed. The ECO: its kit checks (banned cells, share,
macros, clock root), the equivalence of its netlist, the clock script and
scan shift passed. The view check passed on 12 views and 187 ports of
each revision, and its bad case failed as expected.

5 Release 2.0
=============

Release 2.0 is commit 3ab374f, the commit that the call was made from.
It holds release 1.0's two revisions unchanged (their DEFs are those of
runs 31 and 32) and the twelve-channel level ``heze_sqm12`` (run 63),
each signed off under the release bars from a clean checkout. The
commits after it add this record, the report digests and their
comparison at the end of ``make signoff``; no file that the build or the
sign-off command reads changed. The repository carries no tag.

The open items that release 2.0 ships with are those of the README's
status: ``heze_sqm12``'s insertion delay of 4.422 ns over the 4.2 ns that
its clock budget plans (``heze_sqm12_clock_plan`` in ``signoff/pending``),
release 1.0's ``setup_margin`` and ``clock_plan``, channel 10's SRAM power,
the crossing limit, the metric unit's 291 clocks, the bench's inner checks
in the project's own make, and the strobed-read case of the APB test.
