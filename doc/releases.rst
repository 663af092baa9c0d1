.. ===========================================================================
.. releases.rst
.. Release notes of the Heze-SQM block
.. ===========================================================================

==================
Heze-SQM releases
==================

1 Releases
==========

Each release of the block is a commit of this repository, which carries no
tags, and holds the revisions listed below. A revision is rebuilt with the
make target given, and its DEF comes out with the SHA-256 recorded here.

.. table:: Releases and revisions

   =======  ===========  ================  ===============================  ====================
   Release  Commit       Revision          Make target                      DEF SHA-256
   =======  ===========  ================  ===============================  ====================
   1.0      b5bd841      ``heze_sqm``      ``make``                         ``95911439918be84a``
   1.0      b5bd841      ``heze_sqm_eco``  ``make eco``                     ``6a30682bad189569``
   2.0      3ab374f      ``heze_sqm12``    ``make LEVEL=heze_sqm12``        ``4401bcb0bd36c5d5``
   2.1      not yet      ``heze_sqm12``    ``make LEVEL=heze_sqm12``        ``07cf507414b95c5c``
   next     not yet      ``heze_sqm``      ``make``                         ``f563038849930a5c``
   next     not yet      ``heze_sqm_eco``  ``make eco``                     ``01ad6c13097c9896``
   next     not yet      ``heze_sqm12``    ``make LEVEL=heze_sqm12``        ``92faf713f04be6c9``
   =======  ===========  ================  ===============================  ====================

Release 2.0 holds release 1.0's two revisions beside ``heze_sqm12``, and
release 2.1 holds release 1.0's two revisions beside the power-recovered
``heze_sqm12``. The next release holds the three revisions laid out again
from the repaired RTL (section 6). The layouts of releases 1.0 and 2.1
rebuild from commit 42b71fe, and release 2.0's from commit 3ab374f. Run numbers refer to the run table (``runs/runs.rst``).

2 Release 1.0
=============

Release 1.0 is the nine-channel block: the frozen layout ``heze_sqm`` (run
31), drawn below, and its kit-update ECO ``heze_sqm_eco`` (run 32).

.. figure:: layout.png
   :width: 480

   Routed layout of run 31, release 1.0's frozen layout: nine SRAM tiles in
   three rows.

Both are signed off, with ``SIGNOFF PASS heze_sqm: 30 passed`` and ``SIGNOFF PASS heze_sqm_eco:
31 passed`` in the release runs 36 and 37 (run record 12). Both DEFs have
been rebuilt with their recorded SHA-256 at every later release, last from
commit d407ffd, which holds every change that release 2.1 made to the
shared flow scripts, and their netlist keeps the SHA-256 ``1e4e77e8...``.
On layouts rebuilt in a clean clone, the release runs 66 and 67 of release
2.0's sources end with the same verdicts. Only the workload's power
(176.69 and 178.89 mW) and the branch coverage (96.66%) moved, with the SRAM
bench model and the shared RTL (run record 19).

Open at release 1.0, and still open: the setup slack kept for the kit
update, 0.215 ns against the 0.4 ns of the specification, section 13.2
(``setup_margin``), and the planned insertion delay, 4.400 ns against
4.0 ns (``clock_plan``), each after three attempts. The mutants check
counts three survivors (2, 100 and 105). Mutants 2 and 105 are proved equal
to the RTL by the own proofs, and mutant 100 fails the scrub restart check.

3 Release 2.0
=============

Release 2.0 adds the twelve-channel level ``heze_sqm12`` on the updated
kit, with read stages between the channels and the shared units
(``READ_STAGE``), a release flop for each region of the core reset
(``RESET_RELEASE``), planned repeaters on long nets and a clock tree bound
by span and load (specification sections 15.4 to 15.7, run records 13 to
18). Both parameters default to 0, so the nine-channel netlist is
bit-identical to release 1.0's.

Its closed layout, run 63, was signed off by the whole run 64
(``SIGNOFF PASS heze_sqm12: 29 passed``) and the release run 65
(``SIGNOFF PASS heze_sqm12: 30 passed``, run record 19). From a clean clone
of commit 3ab374f, with no build folder and an empty HOME, one ``make
signoff`` built the three revisions, ran their own checks, wrote and
checked the views of each and ran the three whole sign-off runs under the
release bars in 5 hours 2 minutes: ``SIGNOFF PASS heze_sqm: 30 passed``,
``SIGNOFF PASS heze_sqm_eco: 31 passed`` and ``SIGNOFF PASS heze_sqm12: 30
passed`` (runs 69 to 71, run record 20), with peaks of 25.83, 28.24 and
28.87 GiB. Its digests of the three reports are committed in
``runs/reports``.

Release 2.0's layout of ``heze_sqm12`` rebuilds with its DEF SHA-256
``4401bcb0bd36c5d586fa8a768f8eed985a53062f77127e158fd3df217704a91e``: from
commit 21d0667, the last before release 2.1's changes (run 72), and from a
clean clone of commit 3ab374f (section 5).

Open at release 2.0: the insertion delay of ``heze_sqm12``, 4.422 ns
against the 4.2 ns that its clock budget plans; channel 10's SRAM at
3.002 mW on the workload, over the 3 mW budget; the crossing check's limit
of 2.0 ns/mm against the planned 0.5 ns/mm; and the metric unit's 291
clocks a channel against the 290 that section 5 then allowed.

4 Release 2.1
=============

Release 2.1 recovers power on ``heze_sqm12`` with the stage clock gates of
the specification, section 15.9, behind the parameter ``STAGE_GATES``,
which only ``heze_sqm12`` sets. Function, ports, latencies, register map,
outline and tile array are release 2.0's. The layout is run 80 (commit
f5aca4c, ``make LEVEL=heze_sqm12``, DEF SHA-256
``07cf507414b95c5c924408f21ead55505a0b0e337ad1a6e107194482c496a5a``), and
the whole sign-off run 81 ends ``SIGNOFF PASS heze_sqm12: 29 passed`` with
the configuration's power goal: 179.52 mW on the workload against at most
210 mW and release 2.0's 255.35 mW (run record 22), and the release run 86
ends ``SIGNOFF PASS heze_sqm12: 30 passed``; its report's digest replaces
release 2.0's in ``runs/reports``. The one-call ``make signoff`` over the
three revisions is not yet recorded, so this release has no commit yet.

The metric unit's limit per channel is now derived from the shortest epoch
(specification section 5): 291 clocks, which the unit takes. Channel 10's
SRAM draws 2.893 mW, and no SRAM more than 2.901 mW.

Release 2.1's views of run 80 pass the view check. Its pins keep their
edges and layers, but the north and west pins, 21 east pins and
``core_rst_n`` moved along their edges (integration notes, section 8.9).

Open at release 2.1: the moved pins, whose release 2.0 places failed the
crossing check when kept (run record 22, section 6); the insertion delay,
4.400 ns against the planned 4.2 ns; the crossing check's limit; and the
mutants check's survivor 92,
which lets the metric settings load on reads, for which the testbench,
held unchanged for this release, has no run (run record 22, section 5).

5 Release 2.0 rebuilt from its commit
=====================================

On a clean clone of commit 3ab374f, ``make LEVEL=heze_sqm12`` rebuilt
release 2.0's layout in 4 minutes 33 seconds on a machine of 15 cores,
beside a whole sign-off run, with the DEF SHA-256 below, equal to that of
runs 63 to 65 and 71:

.. code-block:: text

   4401bcb0bd36c5d586fa8a768f8eed985a53062f77127e158fd3df217704a91e  build/heze_sqm12/5_final.def

6 Repairs after release 2.1
===========================

Four faults of the RTL, found after release 2.1, are mended at their
causes, and each has a bench run or own check that fails on the RTL of
commit 42b71fe and passes after the repair (run record 23):

- the read-stage stream popped one bin word beyond a record whose last
  word it held, which lost word 0 of the next interval's drain and then
  held the stream (``heze_sqm12``);
- the metric unit waited for the stream to send each ratio record, so dump
  copies were skipped at the fastest code rate; finished records now move
  to record slots (4 at nine channels, 7 at twelve, specification section
  5);
- the core reset's assertion reached the APB side's flops without a
  synchronizer; it now passes two more stages, the response waits one more
  ``pclk`` clock, so a transfer takes one ``pclk`` cycle more, and the APB
  side's core reset window runs from the third edge after the fall to the
  fourth after the rise (interface, sections 7.1 and 8.1);
- a drain that finished just after an epoch's last sample opened an empty
  interval; the epoch end of a sample dropped as overdue is no longer
  counted.

Every revision is laid out again: the frozen layout ``heze_sqm`` is run 91,
its kit-update ECO, by release 1.0's unchanged scripts, run 92 (3.483% of
the cells changed), and ``heze_sqm12`` run 98. The whole sign-off runs end
``SIGNOFF PASS heze_sqm: 29 passed`` (run 95), ``SIGNOFF PASS heze_sqm_eco: 30 passed`` (run 99) and
``SIGNOFF PASS heze_sqm12: 29 passed`` (run 100), all from commit 6bfeb63. The pins moved along their
edges (integration notes, sections 3.1 and 8.3). No release commit is
named yet: the one-call ``make signoff`` from a clean clone and the runs
under the release bars are still to be made, and they will renew the
report digests in ``runs/reports``.
