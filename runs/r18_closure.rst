.. ===========================================================================
.. r18_closure.rst
.. heze_sqm12 clock tree closure, reset legs and the closed layout
.. ===========================================================================

=====================================================
Runs 56 to 64: heze_sqm12 closure
=====================================================

1 Clock tree trials
===================

Runs 57 to 61 (trials A to E) rebuilt the tree on run 47's placement, from
the tree step through routing, the clock trim and extraction, on 6 threads.
The clock-pin slew at the typical corner was taken on parasitics extracted
with the scaled nominal rules and the tt_025C_1v80 Liberty. Every trial
routed with no router violation.

.. table:: Clock tree trials on run 47's placement

   ===  ====================================  ==============  ============  ==============  =============
   Run  Change                                Insertion/skew  tt worst,     Tree pins over  Setup/hold
                                                              pins over     0.75 ns
   ===  ====================================  ==============  ============  ==============  =============
   47   clusters of 32 by count               4.365 / 0.677   219 ps,       25 (sign-off)   -4.188/+0.096
                                                              2,160
   57   A: clusters by span (200 um) and      4.396 / 0.742   136.5 ps, 0   22              -1.294/+0.089
        load (0.105 pF), twin branches
        above 6 leaves
   58   B: A, parts at 80% of the bound,      4.349 / 0.767   129.6 ps, 0   17              -1.035/+0.087
        two spines, far ribs
   59   C: one rib a row, three spines,       4.430 / 0.760   147.2 ps, 0   1               -1.196/+0.089
        far-column legs
   60   D: C, 0.100 pF, twins above 4         4.359 / 0.449   123.4 ps, 0   5               -1.473/+0.057
        leaves, pads after routing
   61   E: D without a length rule for        4.358 / 0.448   123.4 ps, 0   5               -1.473/+0.057
        one-load nets
   ===  ====================================  ==============  ============  ==============  =============

Setup in these trials is that of run 47's RTL and placement. A leaf
buffer's slew at the typical corner follows its load, about 0.036 ns +
0.88 ns/pF, so bounding each cluster by its span and estimated load (pins
from Liberty, wire 0.92 um per um of half perimeter plus 6.6 um a sink, as
on run 47's routed leaf nets) held the worst pin to 123 ps with 1,434 leaf
and 409 branch buffers, against 843 and 182 in run 47. Branches with more
than four leaf buffers get twin branch buffers, so no gate needs a third
level. Far ribs (run 58) added spine load and did not make the far column
earlier, and were taken out. Pads after routing took trial C's skew from
0.760 to 0.452 ns at unchanged insertion.

The north-strip segment net that detoured under the top SRAM row is
``clock_rib_3_3_clock``: its buffer sat halfway along the strip, 1.7 mm
from its only loads, and the strip over column 2 had no horizontal track
left, so the router took it down the channel at x = 1,686 um, along y =
1,832 to 1,862 um and back up at x = 2,487 um, 2,963 um routed against
1,740 um of half perimeter. Trunk nets are now held to their half
perimeter plus 15% and routed first, and with the far column's leg buffer
the net is 368 um.

The router keeps the double width and spacing of the trunk nets, but the
scaled extraction rules hold one width a layer, so the spine's 762 um of
met4 extracts at the single-width 177.17 ohm and only the lower coupling
counts. In trial E the north strip's spine (``clock_root_2_clock``, 2.53 mm,
0.53 pF of which 62% is coupling to the west column's buses) still reached
0.89 ns of slew at ``clock_rib_3/A``; it now gets a repeater halfway.

2 Estimate and reset legs
=========================

Run 56 built run 54's RTL with the heavier placement estimate of run record
16. Placement read +0.24 ns on the register paths against +0.19 ns after
extraction, but recovery into the north strip's release flops missed by
0.14 ns: repair had put 35 buffers of 0.2 to 0.28 ns on the 4.5 mm leg from
the synchronizer, against neighbours that could flip the net.

.. code-block:: text

   6.04 ^ u_core_u_core_reset_sync_root/X (sky130_fd_sc_hd__buf_16)
   6.31 ^ load_slew210973/X (sky130_fd_sc_hd__buf_16)
   ...
  13.66 ^ u_core_u_core_reset_sync_tile_3_3/X (sky130_fd_sc_hd__buf_16)
  13.67 ^ u_core.g_reset_release.u_metric_release.release_n$_DFF_PN0_/RESET_B
  -0.14   slack (VIOLATED)

The reset trunk now places ``buf_16`` repeaters at most 700 um apart on each
leg and keeps those nets from repair. Run 62 stopped in placement
(ODB-0373), since a row driver's net was made don't-touch before its second
tile was connected; run 63 repeats it with the nets marked last.

3 Closed layout
===============

Run 63 builds the committed flow from synthesis: the read stages and reset
release, the record bus registered at the stream, the planned repeaters,
the heavier placement estimate, the reset legs and the tree of section 1
with the north strip's spine repeater. It took about 22 minutes on 8
threads, routed with no violation, and met every timing figure of the
flow:

.. table:: Run 63 by stage, slow corner setup and fast corner hold

   ====================  ========  ========
   Stage                 Setup     Hold
   ====================  ========  ========
   Placement             +0.165    +0.084
   Clock tree            +0.527    +0.100
   Global route          +0.538    +0.105
   Extracted             +0.444    +0.050
   ====================  ========  ========

The worst setup path runs from channel 0's bin buffer to the stream's
holding register, and the next ones are the port budget of ``dump_ready``:

.. code-block:: text

   0.44 core_clk u_core.g_channel[0].u_channel.u_shape.read_slot[1]$_DFFE_PN0P_ -> u_core.u_stream.g_read_stage.bin_word_held[9]$_DFFE_PN0P_
   0.50 core_clk dump_ready -> u_core.u_stream.out_data[19]$_DFFE_PN0P_

The clock report on the extracted layout:

.. code-block:: text

   clock_report: latest   4.422 ns at u_core.g_channel[11].u_channel.u_taps.dump_i[164]$_DFF_P_/CLK
   clock_report: earliest 3.940 ns at u_core.g_channel[3].u_channel.u_code.chip[5]$_DFFE_PN0P_/CLK
   CLOCK insertion_ns 4.422 skew_ns 0.483
   CLOCK tree_slew_ns 0.674 pins_over 0
   CLOCK typical_slew_ps 121.7 pins_over 0 of 25840
   CLOCK PASS

The clock trim removed 28 pads from late branches and added 82 to early
ones. The crossing check read 109 wires of 1 mm or more between units on
the 2,000 worst paths, the worst at 1.441 ns/mm (four repeaters over
1,027 um from channel 3 to a repair cell). Its first form also judged wires
inside one unit and failed on a fanout tree of the stream's output enable,
six buffers over 1,003 um at 2.743 ns/mm; the check now judges crossings
between units, as its name says. The planned 0.5 ns/mm is reached on the
planned chains only: setup repair still rebuilds the others.

4 Whole sign-off
================

Run 64 is ``signoff run signoff/heze_sqm12.toml -D layout=build/r12h
--record`` on run 63's layout, from a checkout of commit aac04b5 with
nothing uncommitted. It took 1 h 46 min, the DRC deck finishing last
after running on one core from the 28th minute, and at most 15.2 GB in its
largest process; the machine's memory in use peaked at 32 GB while the
views and own checks of run 63 ran beside it. Its verdict and figures:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1675 s
   PASS  clocks       16 of 16 items passed, 2134 s
   PASS  electrical   19 of 19 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 6337 s
   PASS  lvs          10 of 10 items passed, 3378 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_samples_per_kcycle=250 synth_cells=1.0862e+05 die_area_um2=8.1236e+06 ... power_mw=255.35 period_ns=9.615 setup_slack_ns=0.44394 hold_slack_ns=0.049549
   SIGNOFF PASS heze_sqm12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The timing of both modes at the three corners is listed below, with the
specification's 5% OCV and uncertainties.

.. table:: Worst slack of run 64 by mode and corner, in ns

   ==============  ======  ======  ========  =======
   Mode, corner    Setup   Hold    Recovery  Removal
   ==============  ======  ======  ========  =======
   func, ss        0.444   0.364   2.267     0.216
   func, tt        2.220   0.132   4.700     0.120
   func, ff        2.876   0.050   4.714     0.077
   shift, ss       6.972   0.364   14.924    0.216
   shift, tt       8.385   0.132   17.127    0.120
   shift, ff       8.888   0.050   18.111    0.077
   ==============  ======  ======  ========  =======

The worst clock-pin slew at tt_025C_1v80 is 121.65 ps on 0 of 25,792
register pins over 150 ps, and no pin is over 0.75 ns at any corner. The
port skew is 0.158 ns on ``core_clk`` and 0.004 ns on ``pclk``. Static IR
drop is 0.797% on VGND and 0.791% on VPWR (14.3 mV), and the block draws
255.4 mW on the workload at tt_025C_1v80. The twelve SRAMs draw 2.866 to
3.002 mW: channel 10's is 0.0016 mW over the 3 mW budget that the IR
analysis adds to each SRAM, with port 1's clock gate open through the
drains that the stalled sink holds longer behind the slower dump records
(specification section 8.3). Coverage reached 99.60% of lines and 97.16%
of branches, and the mutants check caught 30 of 30 mutants and 20 of 20
control mutants. Equivalence, crossings, the grid, antennas, routing, DRC
(236 rules, no marker) and LVS (597,124 instances, no fault) passed, and
the outline goal holds (8,123,551 um2 within 8,122,300 to 8,124,800).

5 Rebuilds
==========

On a clean clone of commit b7ec55e with an empty HOME, ``.ci/run`` passed
(``CHECK PASS``) in 28 minutes, and its ``make -j2 check`` rebuilt
``build/heze_sqm12/5_final.def`` with SHA-256
``4401bcb0bd36c5d586fa8a768f8eed985a53062f77127e158fd3df217704a91e``, the
DEF of runs 63 and 64, and the frozen layout's DEF with
``95911439918be84a...``. From commit 17ee4db, which holds every change of
the closure to the shared scripts, ``make`` and ``make eco`` in a folder of
their own wrote the frozen and ECO DEFs with ``95911439918be84a...`` and
``6a30682bad189569...``; the later commits leave the release's inputs as
they are. The gate-level simulation of both release layouts
(``signoff run ... --only gatesim``, each with its own ``--out``) passed
22 of 22 items each with the SRAM bench model that changes read data at
the falling edge.

6 Not checked
=============

Runs 57 to 61 used run 47's placement and RTL, so their setup figures say
nothing of the closed layout. The clock plan's 4.2 ns of insertion is
missed by 0.222 ns and stays pending (``heze_sqm12_clock_plan``). The
crossing check judges the 2,000 worst setup paths only. No bench run turns
the metric unit off during a staged read (review row D18).
