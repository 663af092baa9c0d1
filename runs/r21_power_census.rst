.. ===========================================================================
.. r21_power_census.rst
.. Register census and power by unit before the stage gates
.. ===========================================================================

========================================================
Run 72: register census and power of release 2.0
========================================================

1 Run
=====

Release 2.0's layout of ``heze_sqm12`` was rebuilt from commit 21d0667
(``make LEVEL=heze_sqm12``), with the DEF SHA-256 of runs 63 to 65
(``4401bcb0...``), and judged with ``--only power``. It drew 255.35 mW on
the workload, as in run 64, and channel 10's SRAM drew 3.0016 mW, over the
3 mW budget:

.. code-block:: text

   PASS  power        4 of 4 items passed, 414 s
   figures: power_mw=255.35
   clock 72.271, sequential 88.211, combinational 23.699, macro 71.173 mW

The instance rows add up to 219.354 mW. The other 36.000 mW are the 3 mW
that the IR analysis adds for each of the twelve SRAMs, which stand in the
total and macro figures and which no gating recovers.

The register census (``make census``) ran the testbench's workload run on
release 2.0's synthesized netlist (SHA-256 ``37cfeb78...``, as in release
2.0's report digest) and on the netlist with the stage gates (commit
269aaae), over the whole run of 62,851 core clocks. The bench passed on
both, and every group's output changes were equal in the two, so the
function did not change.

2 Census
========

The groups are listed below, with clock edges and output changes per
register per 1,000 core clocks.

.. table:: Register census on the workload

   ================================  =========  =========  =========  =======  ==========  ==========
   Group                             Registers  Edges 2.0  Edges 2.1  Changes  Share 2.0   Share 2.1
   ================================  =========  =========  =========  =======  ==========  ==========
   Tap sums                          6,912      960.5      223.2      33.8     36.4%       18.3%
   Channel settings                  3,108      1,000.0    0.4        0.0      17.1%       0.0%
   Chip-shape accumulator            3,096      985.5      985.5      23.7     16.7%       36.1%
   Code NCO and generator            1,056      960.5      608.6      41.3     5.6%        7.6%
   Channel, own registers            1,056      996.0      996.0      80.4     5.8%        12.4%
   Carrier NCO and mixer             960        960.5      370.6      111.7    5.1%        4.2%
   Metric unit                       940        1,000.0    443.6      2.5      5.2%        4.9%
   Tap bank, other                   600        962.1      785.1      15.6     3.2%        5.6%
   Column stages                     300        1,000.0    1,000.0    0.2      1.6%        3.6%
   Stream                            265        1,000.0    1,000.0    56.2     1.5%        3.1%
   Dump bank                         7,104      0.1        0.1        0.0      0.0%        0.0%
   Rest                              385        --         --         --       1.8%        3.7%
   All                               25,792     706.3      327.6      22.3     100%        100%
   ================================  =========  =========  =========  =======  ==========  ==========

Release 2.1's netlist has two more registers, in the metric gate. The load
rate of all registers, output changes over clock edges, rises from 3.2% to
6.8%. SRAM port 1 takes 28.2 edges per 1,000 clocks against 49.6. The step
and accumulate gates pass 223 edges per 1,000 clocks, the settings gates
0.4 and the metric gate 386, because a channel's metric-pending flag stays
set while the unit waits for the stream to take the previous record.

The estimate of specification section 15.10 is set against the census
below, per channel and sample of four clocks, averaged over the run, which
includes the set-up, the scrubs and the last drain.

.. table:: Estimate against the census

   ==================================================  ==============  ===============  ===============
   Figure                                              Estimate        Release 2.0      Release 2.1
   ==================================================  ==============  ===============  ===============
   Registers outside the dump bank, per channel        1,434           1,401 (*)        1,401 (*)
   Their clock edges per sample                        5,736           5,462.5          2,380.1
   Settings edges per sample                           1,036 to 0      1,036.0          0.4
   Sums, phase, replica and mixer edges per sample     2,736 to 684    2,628.0          610.6
   Channel register edges removed                      54%                              56.4%
   All register edges removed                          about 48%                        53.6%
   ==================================================  ==============  ===============  ===============

(*) The census groups the chip count of the code NCO, ten registers a
channel, with the rest of its unit, and counts the column stages apart.

The census takes 56% of the clock edges from the channels' registers and
54% from all registers, somewhat more than the estimate, since the metric
gate, which the estimate did not count, takes 174 edges a channel and
sample. The 36 mW of SRAM budget and the chip-shape accumulator, whose
registers load in the sample windows and stay on the channel gate, are
the largest parts left.

3 Power by unit
===============

The instance power of run 72 is given below by unit and kind, as
``scripts/power_by_unit.py`` sums it.

.. table:: Power of release 2.0 by unit, in mW

   ===============================  ==========
   Group                            Power
   ===============================  ==========
   Clock tree (top-level buffers)   72.074
   SRAMs, own power                 35.174
   Tap sums                         28.470
   Chip-shape accumulator           17.983
   Channel settings                 15.247
   Top-level logic                  10.114
   Carrier NCO and mixer            9.734
   Tap bank, other                  9.127
   Channel, own registers           6.063
   Code NCO and generator           5.786
   Metric unit                      4.690
   Column stages                    1.470
   Stream                           1.419
   ===============================  ==========

The tap sums, the channel settings and the clock tree are the parts that
the stage gates address. Figures after the change are in run record 22.

4 Not checked
=============

The census takes rising edges as half of each clock net's toggle count,
which can be off by one edge a net, and counts no change to or from an
unknown value. The simulation has no delays. The power split by unit puts
a unit's logic cells in its rest group, and the clock tree in the top.
