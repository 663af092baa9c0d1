.. ===========================================================================
.. r23_fault_repairs.rst
.. Layouts and sign-off after the four RTL fault repairs
.. ===========================================================================

=====================================================
Runs 87 to 97: the three revisions after the repairs
=====================================================

1 Repairs
=========

Four faults of the RTL were mended at their causes, each with a bench run
or own check that fails on the RTL of commit 42b71fe and passes after the
repair (own checks, sections 22 to 24, and the ``resets`` run):

.. table:: Faults and their repairs

   =====================================  ==================================  ==========================
   Fault                                  Repair                              Test
   =====================================  ==================================  ==========================
   A held last bin word let the channel   No pop while the held word is the   ``handover``
   pop word 0 of the next drain           record's last (read stages only)
   (``heze_sqm12``)
   Ratio records waited for the stream,   Finished records move to record     ``shortepoch``
   so copies were skipped at the          slots, 4 at nine channels, 7 at
   fastest code rate                      twelve (specification, section 5)
   The core reset's assertion reached     Two more synchronizer stages on     ``core-reset-split``,
   the APB side's flops unsynchronized    ``pclk``, and the response one      ``resets``
                                          clock after the launch
   A drain ending at an epoch's last      The epoch end of a sample dropped   ``epoch_edge``
   sample opened an empty interval        as overdue is not counted
   =====================================  ==================================  ==========================

The first and last are local. The slots add 900 registers at nine channels
and 1,575 at twelve, and the APB side gains three flops. Every revision is
laid out again from the repaired RTL; the ECO scripts of release 1.0 run
unchanged on the new frozen layout.

2 Runs
======

Runs 87 to 92, 94 and 96 to 98 went through the flow's final timing, on 8 threads, while
other runs shared the machine. Slack is the flow's, on the open extractor's
parasitics, setup at ss_100C_1v60 and hold at ff_n40C_1v95 (scaled rules for
the ECO and ``heze_sqm12``). Insertion and skew come from the own
insertion and skew script at the slow corner.

.. table:: Layout runs after the repairs

   ===  ==========  ==========================================  ======  =====  =========  =====
   Run  Level       Change                                      Setup   Hold   Insertion  Skew
   ===  ==========  ==========================================  ======  =====  =========  =====
   87   9 channels  repaired RTL, slots with reset              -0.296  0.084  --         --
   88   12          repaired RTL, slots with reset              +0.141  0.021  --         --
   89   9 channels  slots without reset                         -0.037  0.088  --         --
   90   12          slots without reset                         +0.027  0.035  4.758      0.509
   91   9 channels  run 89, late paths sized in the trim        +0.172  0.088  4.380      0.398
   92   ECO         kit-update ECO of run 91                    +0.117  0.032  4.387      0.276
   94   12          slots on the metric gate                    -0.216  0.034  5.069      0.660
   96   12          run 90, north legs from column 1            +0.052  0.025  5.324      0.913
   97   12          run 90, north drivers on nearest tap        -0.054  0.031  4.575      0.488
   98   12          run 97, north segments at their loads       +0.066  0.031  4.497      0.462
   ===  ==========  ==========================================  ======  =====  =========  =====

3 Causes and fixes
==================

Run 87 missed recovery at its final timing. The nine-channel level drives
every reset pin from the core reset synchronizer through one tree, and the
900 slot registers with reset made it slower:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: g_channel[1].u_channel.u_shape.read_slot[2]$_DFFE_PN0P_
                                    -0.30   slack (VIOLATED)
   Endpoint: u_metric.slot[768]$_DFFE_PN0P_
                                    -0.03   slack (VIOLATED)

Only the filled slots are ever read, and the fill count has a reset, so
from run 89 on the slots have none. The four-state reset check still finds
no unknown control output.

Run 89 ended 0.037 ns short on the metric unit's single-cycle read of a
channel's dump epoch, which runs from the unit's select in the north strip
to channel 5 and back through the north merge, through eight repair
buffers. ``heze_sqm12`` already sized late paths on the extracted wires at
its clock trim; from run 91 both levels do, aiming at 0.15 ns. Run 91 ended
at +0.172 ns.

Run 90 passed the whole sign-off's checks as far as they ran (run 93,
below) but missed the own insertion check, the specification's 4.5 ns
limit:

.. code-block:: text

   clock_report: latest   4.758 ns at u_core.u_metric.prompt[9]$_DFFE_PN0P_/CLK
   CLOCK insertion_ns 4.758 skew_ns 0.509
   CLOCK tree_slew_ns 0.887 pins_over 6
     0.887  clock_gate_clone_138/CLK
     0.866  clock_direct_tile_3_1_4/A
   CLOCK FAIL 6 pins of the tree over 0.750 ns

The 1,575 slot registers sat on the free clock in the north strip and
spread the north strip's registers from 0.45 to 2.43 mm. The gate clones
and branch drivers move to the middle of their registers but stayed on the
tap of their gate, so the east twin of tile 3_1's segment, left at 0.70 mm,
drove two metric gate clones and three branches out to 2.43 mm, 0.50 pF at
0.89 ns of slew and 0.9 ns of delay.

Three attempts went on from there. In run 94 the slots took the metric
unit's gated clock, with the gate open while a record waits: all the
clones then hung on tile 3_1's tap (5.069 ns), and the layout missed setup
by 0.216 ns, so the change was reverted. Run 96 gave the north strip's
segments legs from column 1 on, as the far column has: the far twin still
stood 1 mm from its loads behind the extra stage (5.324 ns). In run 97
each north strip driver hangs on the segment of the north tap nearest its
own place (4.575 ns, 0.684 ns of tree slew), and in run 98 the north
segments below the leg column also stand at the west end of their loads,
fed straight from the rib:

.. code-block:: text

   clock_report: latest   4.497 ns at u_core.u_metric.slot[1397]$_DFFE_PP_/CLK
   clock_report: earliest 4.036 ns at u_core.g_channel[7].u_channel.u_taps.dump_i[119]$_DFF_P_/CLK
   CLOCK insertion_ns 4.497 skew_ns 0.462
   CLOCK tree_slew_ns 0.699 pins_over 0
   CLOCK typical_slew_ps 126.8 pins_over 0 of 27446

Both settings are 0 at nine channels, whose tree is unchanged, and the
nine-channel netlist kept its SHA-256 through the reverted change, so runs
91 and 92 stand. Run 98 meets the limit by 3 ps, and the planned 4.2 ns
stays open (``heze_sqm12_clock_plan``).

4 ECO
=====

Run 92 is release 1.0's kit-update ECO (``make eco``, scripts unchanged) on
run 91. It replaced 1 a2111oi and 44 o2111ai cells, removed 21 clock
repeaters, added 3,266 cells and resized 529. Of the frozen layout's
111,286 standard cells, 3,876 changed (3.483%, limit 4%), no macro moved,
the clock root stayed, and the router left no violation. The frozen
layout, read under the updated kit, had -0.217 ns of setup at the slow
corner, which the repair took to +0.246 ns. The ECO's own checks pass.

5 Sign-off runs
===============

Each whole run recorded its figures (``--record``, which writes
``runs/signoff.csv``), on 12 cores, one at a time, beside layout runs and a
CI run. Their verdicts are listed below.

.. table:: Whole sign-off runs

   ===  ==========  ======  ===========================================  =========  ========
   Run  Revision    Layout  Verdict                                      Wall time  Peak
   ===  ==========  ======  ===========================================  =========  ========
   93   heze_sqm12  90      stopped after 25 checks, all passed          42 min     --
   95   heze_sqm    91      ``SIGNOFF PASS heze_sqm: 29 passed``         90 min     26.0 GiB
   99   ECO         92      ``SIGNOFF PASS heze_sqm_eco: 30 passed``     90 min     27.9 GiB
   100  heze_sqm12  98      ``SIGNOFF PASS heze_sqm12: 29 passed``       104 min    32.2 GiB
   ===  ==========  ======  ===========================================  =========  ========

Run 93 was stopped once run 90 had missed the own insertion check; its
slack, crossings, equivalence, power and mutants checks had passed. While
run 95 ran, the RTL changed twice, in code that only ``STAGE_GATES``
elaborates (the slots on the metric gate and back): the nine-channel level
synthesizes to the same netlist from both, SHA-256 ``4eb772d4...``, and
the report's inputs are those of the final RTL.

Run 95 gives +0.171 ns of setup at ss_100C_1v60 and +0.088 ns of hold at
ff_n40C_1v95, 0.62% of IR drop, 182.69 mW on the workload, 99.47% of lines
and 96.87% of branches, and 96.7% of all mutants and 90% of control
mutants caught. Its survivors are 29 (bit 4 of ``METRIC_MIN_PROMPT`` kept
under a write whose strobes leave that byte out), 100 (the scrub's address
order) and 106 (a metric-pending flag without reset).

Run 100 gives +0.068 ns of setup and +0.031 ns of hold, 0.63% of IR drop, 190.89 mW on the workload (the power goal is 210 mW; release 2.1's 179.52 mW rose with the slots), 99.52% of lines, 97.31% of branches, and 100% of all and 95% of control mutants caught; the survivor is 93 (metric settings loaded on reads with strobes set). It judged build/heze_sqm12_e (``-D layout=``), whose DEF a rebuild in build/heze_sqm12 from the same sources is expected to match, as run 90's did (``e3aaedb6`` twice).

6 Pins
======

The pin placer orders each edge from the netlist, so the repaired
netlists moved pins along their edges. Edges, layers and shapes are
unchanged, and the APB pins are where they were. The moves are listed
below against releases 1.0 and 2.1, in um along the edge.

.. table:: Pins that moved

   ==========  ==========================  ========================  ========================
   Level       Pins                        Release 1.0 or 2.1        Now (run 91 or 98)
   ==========  ==========================  ========================  ========================
   heze_sqm    north (``dump_*``)          2,068.39 to 2,210.07      1,198.99 to 1,933.15
   heze_sqm    west (``smp_*``)            216.58 to 1,055.70        306.34 to 1,096.50
   heze_sqm    ``core_rst_n``              48.07                     22.31
   heze_sqm    ``test_mode``, ``scan_en``  768.74, 870.74            770.10, 872.10
   heze_sqm12  north (``dump_*``)          1,937.75 to 2,022.39      1,737.19 to 2,297.47
   heze_sqm12  west (``smp_*``)            672.18 to 961.86          363.46 to 382.50
   heze_sqm12  ``core_rst_n``              56.35                     39.79
   heze_sqm12  ``test_mode``, ``scan_en``  972.74, 1,107.38 (2.0)    968.66, 995.86
   ==========  ==========================  ========================  ========================

7 Not run
=========

The one-call ``make signoff`` from a clean clone was not run for these
layouts. The release bars (``--release``) were not run; each whole run
above records its figures (``--record``).
