.. ===========================================================================
.. r16_prediction.rst
.. heze_sqm12 placed slack against extracted slack
.. ===========================================================================

=====================================================
Runs 47, 50 and 51: placed against extracted slack
=====================================================

1 Comparison
============

heze_sqm12 runs core_clk at 9.615 ns on a die of 3,370.88 x 2,409.92 um,
with its twelve SRAMs in three rows of four. The SRAMs block met1 to met4,
so every bus between the tile rows passes through the three 135 um channels
between SRAM columns or along the strips at the die's east and west edges.
On run 47 the worst paths read +0.19 ns at placement and -4.19 ns after
extraction. Runs 50 (flop-to-flop reads) and 51 (the same RTL with planned
repeaters) were compared the same way.

For each run the 20 worst setup endpoints of the extracted layout
(``5_final`` with the slow SPEF at ss_100C_1v60, propagated clocks, as
``flow/final_timing.tcl`` times it) were timed again at placement
(``2_place`` with the placement estimate on the level's layer RC and ideal
clocks) and at global route. Runs 50 and 51 have the flow's report ahead of
repair at global route, which lists only ends of at most +0.5 ns. For
run 47, global routing was run again on ``3_cts`` with the settings of
``flow/route.tcl``, on 2 threads, and timed before any repair.

The figures of a path are taken over the nets of its extracted path. Routed
length comes from the final DEF and is set against the half perimeter of
each net's pins (detour). A channel is the gap between two SRAM columns over
the height of an SRAM row, and an edge is the strip between the die edge
and an outer column over the same height. Repeaters are buffers and
inverters, an inverter counting as half.

2 Run 50's placement
====================

The placement of ``build/r12`` is not the one that run 50 was routed from.
Synthesis, floorplan and placement were run again in that folder at 17:50,
after the layout had been routed at 17:44, and that run stopped at the
clock tree (``spine_count`` unset in ``flow/clock_trunk.tcl``). Of the
172,439 instance names that the new ``2_place.def`` shares with
``3_cts.def``, only 93,638 keep their cell, against 176,846 of 188,681 in
run 47. Run 50 is therefore listed against that placement and against its
own ``3_cts`` timed with ideal clocks and the placement estimate, which
already holds the tree step's repair.

3 Paths by run
==============

The endpoints of each run are listed below, worst first. Place is the worst
path into the endpoint at placement, Global the same at global route
ahead of repair, and Final the extracted slack. Routed is the length of the
extracted path's nets, Detour that length over their pins' half perimeter,
and met3-4 its share on met3 and met4. Channel and Edge are the length of it
inside the SRAM column channels and along the edge strips. Repeaters are
counted at placement (on the path from the same start) and after routing,
and Rep. ns is their delay after routing.

.. table:: Run 47, worst setup endpoints (ns, mm, um)

   ==  ========================  ========  =====  ========  =====  ======  ======  ======  =======  ====  ===========  =======
   #   Endpoint                  Start     Place  Global    Final  Routed  Detour  met3-4  Channel  Edge  Repeaters    Rep. ns
   ==  ========================  ========  =====  ========  =====  ======  ======  ======  =======  ====  ===========  =======
   1   u_metric.prompt[3]/D      u_metric  +0.73  +0.25     -4.19  8.27    1.17    75%     2868     0     10 / 23      8.84
   2   u_metric.late_sum[3]/D    u_metric  +0.59  +0.29     -4.18  8.26    1.17    75%     2868     0     11.5 / 23    8.84
   3   u_metric.early_sum[3]/D   u_metric  +0.57  +0.27     -4.18  8.26    1.17    75%     2868     0     11.5 / 23    8.84
   4   u_stream.dump_word[4]/D   u_stream  +0.75  -0.21     -2.14  6.70    1.08    78%     2740     0     8 / 19       7.35
   5   u_metric.early_sum[14]/D  u_metric  +0.64  +0.07     -2.02  8.76    1.16    87%     1909     833   9.5 / 23     6.97
   6   u_metric.prompt[14]/D     u_metric  +0.67  +0.07     -2.02  8.76    1.16    87%     1909     833   9.5 / 23     6.97
   7   u_stream.dump_word[1]/D   u_stream  +1.35  +0.40     -2.01  6.69    1.07    78%     2740     0     8 / 19       7.43
   8   u_metric.late_sum[14]/D   u_metric  +0.59  +0.12     -1.98  8.76    1.16    87%     1909     833   11 / 23      6.97
   9   u_stream.dump_word[2]/D   u_stream  +1.44  +0.42     -1.96  6.73    1.07    78%     2740     0     8 / 19.5     7.58
   10  u_stream.dump_word[3]/D   u_stream  +0.90  -0.06     -1.89  6.69    1.07    78%     2740     0     8 / 19.5     7.45
   11  u_stream.dump_word[0]/D   u_stream  +1.83  +0.81     -1.88  6.69    1.07    78%     2740     0     8 / 19       7.43
   12  u_metric.early_sum[5]/D   u_metric  +0.55  +0.34     -1.74  8.90    1.13    88%     1432     1346  12 / 15.5    6.46
   13  u_metric.late_sum[5]/D    u_metric  +0.56  +0.35     -1.72  8.89    1.13    88%     1432     1346  12 / 15.5    6.46
   14  u_metric.prompt[5]/D      u_metric  +0.58  +0.36     -1.72  8.89    1.13    88%     1432     1346  12 / 15.5    6.46
   15  u_stream.out_data[15]/D   u_stream  +0.64  -0.68     -1.64  7.12    1.11    84%     2724     0     10.5 / 14.5  6.34
   16  u_metric.late_sum[13]/D   u_metric  +0.52  +0.13     -1.48  8.57    1.13    75%     1966     891   9 / 11.5     4.97
   17  u_metric.prompt[13]/D     u_metric  +0.54  +0.13     -1.48  8.57    1.13    75%     1966     891   9 / 11.5     4.97
   18  u_metric.early_sum[13]/D  u_metric  +0.56  +0.13     -1.48  8.57    1.13    75%     1966     891   9 / 11.5     4.97
   19  u_metric.late_sum[0]/D    u_metric  +0.51  +0.25     -1.47  9.17    1.30    88%     3665     0     11 / 15      6.16
   20  u_stream.skid_data[15]/D  u_stream  +0.50  -0.60     -1.46  7.10    1.11    84%     2724     0     10.5 / 14.5  6.34
   ==  ========================  ========  =====  ========  =====  ======  ======  ======  =======  ====  ===========  =======

Every endpoint of run 47 is a read by the metric unit or the stream across
the die, 6.7 to 9.2 mm of wire through three or four channels, of which 1.4
to 3.7 mm lie inside them. The global-route column is from the global
routing run again for this record.

.. table:: Run 50, worst setup endpoints (ns, mm, um)

   ==  ========================================  =================  =====  =====  ========  =====  ======  ======  ======  =======  ====  =========  =======
   #   Endpoint                                  Start              Place  Tree   Global    Final  Routed  Detour  met3-4  Channel  Edge  Repeaters  Rep. ns
   ==  ========================================  =================  =====  =====  ========  =====  ======  ======  ======  =======  ====  =========  =======
   1   u_stream.out_data[1]/D                    g_channel[3]       +0.45  +1.25  +0.48     -0.80  4.44    1.06    74%     0        1253  7 / 11     4.25
   2   u_stream.skid_data[1]/D                   g_channel[3]       +0.46  +1.24  +0.48     -0.77  4.44    1.06    74%     0        1253  7 / 11     4.25
   3   g_channel[3].u_release.release_n/RESET_B  u_core_reset_sync  +2.97  +1.94  >+0.50    -0.64  3.45    1.05    72%     0        80    25 / 46    9.41
   4   u_stream.fetched_dump[1]/D                g_channel[3]       +0.98  +1.69  >+0.50    -0.23  4.42    1.06    74%     0        1253  7 / 11     4.25
   5   g_channel[7].u_release.release_n/RESET_B  u_core_reset_sync  +1.58  +1.76  >+0.50    -0.18  4.00    1.02    74%     0        647   24 / 42    8.75
   6   g_channel[10].u_carrier.mix_q[7]/D        g_channel[10]      +0.56  +1.01  >+0.50    -0.17  0.27    1.27    16%     0        0     0 / 0      0.00
   7   u_stream.out_channel[0]/D                 dump_ready         +1.21  +1.20  >+0.50    -0.15  0.32    1.16    15%     0        0     3.5 / 8.5  1.96
   8   g_channel[9].u_carrier.mix_q[7]/D         g_channel[9]       +0.33  +0.94  >+0.50    -0.08  0.23    1.22    14%     0        0     0 / 0      0.00
   9   g_channel[7].u_carrier.bin_q[7]/D         g_channel[7]       +0.79  +0.88  >+0.50    -0.08  0.28    1.25    33%     0        0     0 / 0      0.00
   10  g_channel[10].u_carrier.mix_q[6]/D        g_channel[10]      +0.69  +1.06  >+0.50    -0.07  0.26    1.28    16%     0        0     0 / 0      0.00
   11  u_stream.skid_data[13]/D                  g_channel[7]       +0.39  +1.20  >+0.50    -0.07  5.23    1.19    77%     931      0     6 / 14     4.83
   12  g_channel[7].u_carrier.bin_q[6]/D         g_channel[7]       +0.87  +0.92  >+0.50    -0.07  0.30    1.36    12%     0        0     0.5 / 0    0.00
   13  u_stream.out_data[13]/D                   g_channel[7]       +0.39  +1.20  >+0.50    -0.07  5.23    1.19    77%     931      0     6 / 14     4.83
   14  g_channel[6].u_carrier.bin_q[7]/D         g_channel[6]       +0.89  +0.85  >+0.50    -0.06  0.26    1.24    26%     0        0     0 / 0      0.00
   15  g_channel[8].u_carrier.bin_q[7]/D         g_channel[8]       +0.77  +0.80  >+0.50    -0.05  0.28    1.42    27%     0        0     0 / 0      0.00
   16  g_channel[4].u_carrier.bin_q[7]/D         g_channel[4]       +0.62  +0.78  >+0.50    -0.05  0.27    1.29    31%     0        0     0 / 0      0.00
   17  u_stream.out_channel[2]/D                 dump_ready         +1.49  +1.16  >+0.50    -0.05  0.33    1.15    15%     0        0     3.5 / 7.5  1.83
   18  u_stream.skid_data[5]/D                   g_channel[1]       +0.38  +1.22  +0.27     -0.05  4.16    1.07    84%     1339     0     5 / 7      3.05
   19  u_stream.out_data[5]/D                    g_channel[1]       +0.38  +1.21  +0.25     -0.04  4.16    1.07    84%     1339     0     5 / 7      3.05
   20  g_channel[10].u_carrier.bin_q[7]/D        g_channel[10]      +0.80  +0.97  >+0.50    -0.04  0.19    1.11    24%     0        0     0 / 0      0.00
   ==  ========================================  =================  =====  =====  ========  =====  ======  ======  ======  =======  ====  =========  =======

Tree is run 50's own ``3_cts`` with ideal clocks, and the repeaters before
routing are counted there. Seven of its endpoints are reads by the stream
(4.2 to 5.2 mm), two are the recovery of the reset release of a region,
with 42 and 46 repeaters after routing, two are port paths from
``dump_ready`` and nine are paths of 0.2 to 0.3 mm inside a tile. These lose 0.8 to 1.2 ns against the tree step, nearly all of it in
cell delay, as the repair after that step resizes their cells.

.. table:: Run 51, worst setup endpoints (ns, mm, um)

   ==  ====================================  ============  =====  ========  =====  ======  ======  ======  =======  ====  ==========  =======
   #   Endpoint                              Start         Place  Global    Final  Routed  Detour  met3-4  Channel  Edge  Repeaters   Rep. ns
   ==  ====================================  ============  =====  ========  =====  ======  ======  ======  =======  ====  ==========  =======
   1   u_stream.skid_data[20]/D              g_channel[0]  +0.95  >+0.50    -0.06  4.09    1.16    66%     1411     0     5.5 / 11    4.07
   2   u_stream.out_data[20]/D               g_channel[0]  +1.13  >+0.50    -0.00  4.08    1.16    65%     1411     0     4.5 / 10.5  4.44
   3   u_stream.skid_data[22]/D              g_channel[0]  +1.00  >+0.50    +0.07  5.71    1.59    84%     833      417   5.5 / 7     3.44
   4   u_stream.out_data[22]/D               g_channel[0]  +1.01  >+0.50    +0.08  5.72    1.59    84%     833      417   5.5 / 7     3.44
   5   u_stream.out_data[12]/D               g_channel[0]  +0.97  +0.50     +0.37  4.02    1.20    83%     1256     0     4.5 / 7.5   3.64
   6   g_channel[7].u_carrier.bin_q[7]/D     g_channel[7]  +0.86  >+0.50    +0.38  0.25    1.26    27%     0        0     0 / 0       0.00
   7   u_stream.skid_data[12]/D              g_channel[0]  +0.95  +0.48     +0.39  4.02    1.20    83%     1256     0     4.5 / 7.5   3.64
   8   g_channel[4].u_shape.bin_drop[3]/SCD  scan_in[12]   +2.13  >+0.50    +0.39  4.71    1.18    82%     900      0     4 / 12      3.61
   9   g_channel[7].u_carrier.bin_q[6]/D     g_channel[7]  +0.92  >+0.50    +0.44  0.25    1.25    27%     0        0     0 / 0       0.00
   10  u_apb_bridge.access_wdata[2]/SCD      scan_in[3]    +1.12  >+0.50    +0.48  5.63    1.01    89%     0        1255  6 / 14      3.90
   11  u_stream.out_data[27]/D               g_channel[4]  +1.06  >+0.50    +0.48  3.25    1.16    68%     1104     0     5.5 / 13    3.53
   12  u_stream.fetched_dump[20]/D           g_channel[0]  +1.60  >+0.50    +0.49  4.05    1.16    66%     1411     0     4.5 / 11    4.07
   13  u_stream.out_data[30]/D               g_channel[4]  +1.06  >+0.50    +0.53  3.24    1.16    69%     1104     0     5.5 / 13    4.00
   14  u_stream.out_data[11]/D               g_channel[7]  +0.92  +0.20     +0.54  5.52    1.21    85%     909      0     6 / 16.5    4.77
   15  u_stream.out_data[25]/D               g_channel[4]  +1.13  >+0.50    +0.54  3.26    1.16    68%     1104     0     5 / 13.5    3.60
   16  u_stream.skid_data[21]/D              g_channel[4]  +0.92  +0.43     +0.54  4.13    1.38    88%     1978     0     4 / 4       2.54
   17  u_stream.fetched_dump[22]/D           g_channel[0]  +1.55  >+0.50    +0.56  5.68    1.60    85%     833      417   5.5 / 7     3.44
   18  u_stream.out_data[31]/D               g_channel[4]  +1.16  >+0.50    +0.58  3.26    1.16    68%     1104     0     5 / 14      3.72
   19  u_stream.skid_data[31]/D              g_channel[4]  +1.17  >+0.50    +0.59  3.25    1.16    68%     1104     0     5 / 14      3.72
   20  u_stream.skid_data[26]/D              g_channel[4]  +1.12  >+0.50    +0.60  3.24    1.16    70%     1104     0     5.5 / 13    3.53
   ==  ====================================  ============  =====  ========  =====  ======  ======  ======  =======  ====  ==========  =======

Run 51's endpoints are reads by the stream of 3.2 to 5.7 mm, two scan-port
paths and two paths inside a tile. Paths 3, 4 and 17 go round an SRAM row
rather than through a channel, at 1.6 times their pins' half perimeter.

4 Where the slack goes
======================

Each path was timed at placement from the start of its extracted path as
well, so that the same cells and nets are compared. The change from that
slack to the extracted one splits into the terms below (medians over the
20 paths, ns, with the range).

.. table:: Slack change from placement to extraction, same start (ns)

   ========  ======================  =====  ==========  ======================  ===========  =====
   Run       Change                  Skew   Clock to Q  Repeaters               Other cells  Wire
   ========  ======================  =====  ==========  ======================  ===========  =====
   47        -2.68 (-4.91 to -1.98)  -0.31  -0.23       -2.77 (-4.86 to -1.13)  +0.24        +0.14
   50, tree  -1.27 (-2.58 to -0.93)  -0.26  -0.09       -0.54 (-2.60 to +0.36)  -0.67        -0.00
   51        -1.03 (-1.74 to -0.48)  -0.21  -0.07       -1.47 (-2.57 to -0.00)  +0.40        +0.03
   ========  ======================  =====  ==========  ======================  ===========  =====

Other cells is the logic of the path, which repair rebuilds around the new
repeaters. The rest (setup time, reconvergence credit and the budgets of
port paths) is 0.1 ns or less at the median and is not listed.

5 Cause
=======

The wire is not what the placement estimate misses. The estimated length
of a path's nets lies within 11% (run 47) and 13% (run 51) of the routed
length at the median, since the estimate already leads wires round the
SRAMs. Routed wire runs 1.13 to 1.16 times the pins' half perimeter at the
median, and up to 1.6 times where a read goes round an SRAM row rather than
through a channel (paths 3, 4 and 17 of run 51). The long nets lie 65 to
89% on met3 and met4, and 1.4 to 3.7 mm of each run 47 read passes through
three or four channels. Extracted, they carry 0.19 to 0.24 fF/um (0.233 at
the median on run 51) against the estimate's 0.198 fF/um, and 0.5 to 1.2
ohm/um with their vias against met1's 0.893. The wire delay of the paths is
even a little smaller after routing, because the wire is cut into more
pieces.

The slack is lost in the repeaters that repair adds after placement. At
global route the routed load of the long nets breaks the slew limit where
the estimate saw it met, and repair adds buffers before it times anything:
324 in 269 nets on run 47, 293 in 183 nets on run 51 (24 slew misses and
75 nets with too narrow a margin), and after antenna repair another 136 and
126. The paths take them in chains. On run 47 a read carries 23 repeaters
after routing against 10 at placement, seven of them ``buf_2`` at 0.35 ns:

.. code-block:: text

    9.79 v u_core.g_channel[0].u_channel._719_/X (sky130_fd_sc_hd__and2_4)
   10.21 ^ load_slew243478/X (sky130_fd_sc_hd__buf_2)
    ...
   12.37 ^ load_slew243484/X (sky130_fd_sc_hd__buf_2)
   16.61 v u_core.u_metric.prompt[3]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
   -4.19   slack (VIOLATED)

On run 51 the small buffers are banned, but timing repair at placement had
taken out the planned ``buf_12`` and ``buf_16`` repeaters and put inverter
pairs in their place. The 20 extracted paths then hold 103 repair buffers
(``buf_4`` to ``buf_12``, some 118 um apart along the north strip) against
10 at placement:

.. code-block:: text

   u_core.u_stream.skid_data[20]$_DFFE_PN0P_/D from u_core.g_channel[0].u_channel.u_shape.fifo[31]$_DFFE_PP_/Q
                 place   final
   slack         +1.41   -0.06   ns, same start
   repeaters       5.5    11.0
   repeater ns    2.14    4.07

The ideal clocks at placement cost the rest. The tree brings 0.2 to 0.3 ns
of skew against the crossings (0.5 ns on the scan ports, whose budgets
follow the mean arrival), and the clock slew at the registers adds 0.07 ns
(run 51) to 0.23 ns (run 47) to clock-to-output at the median.

Global route ahead of repair is no better a judge. On run 47 it reads
+0.25 ns for the -4.19 ns path, because the loss is made by the repair that
follows it.

6 Estimate trial
================

Placement can only see the repeaters to come if its estimate carries the
load that routing will give the long nets, so that the slew repair of
placement places them. The trial sets the signal wire of the placement
estimate to met1 with 1.33 times its capacitance and 1.1 times its
resistance (2.64e-4 pF/um and 9.82e-4 kohm/um). The capacitance factor is
run 51's routed-to-estimated length (1.13) times its extracted-to-estimated
capacitance per um (1.18). The resistance factor lies between run 47's
(0.96) and run 51's (1.24). Routed met3 and met4 values in place of met1
were tried too, and they read more optimistic still, since the detour and
coupling are missing, not the layer.

The trial was timed on run 51's placement as it stands, against run 51's
extracted slack. Skew 0.3 adds 0.3 ns to the setup uncertainty for the
tree, and Both takes the trial wire with it.

.. table:: Run 51, extracted slack and its prediction at placement (ns)

   ==  ====================================  =====  ==============  ==============  ==============  ==============  ==============
   #   Endpoint                              Final  Place           Routed wire     Skew 0.3        Both            met3, met4
   ==  ====================================  =====  ==============  ==============  ==============  ==============  ==============
   1   u_stream.skid_data[20]/D              -0.06  +0.95           +0.28           +0.65           -0.02           +1.00
   2   u_stream.out_data[20]/D               -0.00  +1.13           +0.47           +0.83           +0.17           +1.19
   3   u_stream.skid_data[22]/D              +0.07  +1.00           +0.30           +0.70           -0.00           +1.12
   4   u_stream.out_data[22]/D               +0.08  +1.01           +0.29           +0.71           -0.01           +1.12
   5   u_stream.out_data[12]/D               +0.37  +0.97           +0.07           +0.67           -0.23           +1.07
   6   g_channel[7].u_carrier.bin_q[7]/D     +0.38  +0.86           +0.72           +0.56           +0.42           +0.84
   7   u_stream.skid_data[12]/D              +0.39  +0.95           +0.06           +0.65           -0.24           +1.06
   8   g_channel[4].u_shape.bin_drop[3]/SCD  +0.39  +2.13           +1.56           +1.83           +1.26           +2.17
   9   g_channel[7].u_carrier.bin_q[6]/D     +0.44  +0.92           +0.78           +0.62           +0.48           +0.90
   10  u_apb_bridge.access_wdata[2]/SCD      +0.48  +1.12           +0.22           +0.82           -0.08           +1.24
   11  u_stream.out_data[27]/D               +0.48  +1.06           +0.35           +0.76           +0.05           +1.10
   12  u_stream.fetched_dump[20]/D           +0.49  +1.60           +0.98           +1.30           +0.68           +1.67
   13  u_stream.out_data[30]/D               +0.53  +1.06           +0.35           +0.76           +0.05           +1.09
   14  u_stream.out_data[11]/D               +0.54  +0.92           +0.19           +0.62           -0.11           +0.99
   15  u_stream.out_data[25]/D               +0.54  +1.13           +0.43           +0.83           +0.13           +1.14
   16  u_stream.skid_data[21]/D              +0.54  +0.92           +0.18           +0.62           -0.12           +1.05
   17  u_stream.fetched_dump[22]/D           +0.56  +1.55           +0.90           +1.25           +0.60           +1.69
   18  u_stream.out_data[31]/D               +0.58  +1.16           +0.47           +0.86           +0.17           +1.18
   19  u_stream.skid_data[31]/D              +0.59  +1.17           +0.49           +0.87           +0.19           +1.20
   20  u_stream.skid_data[26]/D              +0.60  +1.12           +0.42           +0.82           +0.12           +1.14
       mean error                                   +0.74           +0.08           +0.44           -0.22           +0.80
       range of error                               +0.38 to +1.74  -0.36 to +1.16  +0.08 to +1.44  -0.66 to +0.86  +0.46 to +1.78
       within 0.4 ns                                2 of 20         17 of 20        13 of 20        8 of 20         0 of 20
   ==  ====================================  =====  ==============  ==============  ==============  ==============  ==============

The trial wire alone takes the mean error from +0.74 to +0.08 ns, with 17
of 20 endpoints within 0.4 ns. The largest misses are the scan-port path 8
(+1.16 ns), whose budget moves with the tree, and reads 2 and 12 (+0.47
and +0.49 ns). With the skew allowance as well, placement reads
0.22 ns pessimistic on average, so the heavier wire already covers most of
the tree's cost on these paths and the allowance is left out. On run 47 the
trial wire leaves +1.72 ns of mean error (+0.74 to +3.83) and on run 50's
tree step +0.90 ns (+0.39 to +1.92).

The trial wire was then written into the layer RC of a build folder of its
own, ``build/predict_flow51``, and the flow run on it from synthesis at run
51's commit, on 2 threads. A control run on 2 threads with the flow's own
estimate (``build/predict_flow51_plain``) gave a placement identical to run
51's, DEF for DEF, and the same extracted slack (-0.062 ns), so the two
layouts differ in the estimate alone. The figures of each stage are listed
below. The second count of repair at global route is the one after antenna
repair.

.. table:: Run 51 and the flow trial by stage

   =================================  =========  =========
   Figure                             Run 51     Trial
   =================================  =========  =========
   Placement (ns)                     +0.745     +0.019
   Tree (ns)                          +0.639     -0.531
   Route, global estimate (ns)        -0.666     +0.141
   Extracted (ns)                     -0.062     +0.489
   Extracted, total (ns)              -0.06      0.00
   Buffers of placement repair        8,792      11,399
   Buffers of repair at global route  293 + 126  215 + 56
   Hold, fast corner (ns)             +0.048     +0.095
   Slew misses, all on clock pins     14         8
   Design area (um2)                  5,026,620  5,069,095
   =================================  =========  =========

On run 51's 20 endpoints the trial's placement was off its extracted slack
by -0.17 ns on average (-0.84 to +0.45, 13 of 20 within 0.4 ns). Its own 20
worst endpoints, all paths from ``dump_ready`` into the stream, were off by
+0.24 ns (+0.02 to +0.55, 17 of 20 within 0.4 ns), against +0.68 ns with
the flow's estimate on the same placement. Run 51's reads end 0.5 to 2.0 ns
positive in the trial, against -0.06 to +0.60 ns on run 51, because
placement buffered their nets for the load they carry after routing. The
trial's stage summaries read:

.. code-block:: text

   summary place: setup_wns_ns 0.0188701171875 hold_wns_ns 0.09811877441406248 ...
   summary cts: setup_wns_ns -0.5314503784179687 hold_wns_ns 0.09927081298828125 ...
   summary route: setup_wns_ns 0.1405068359375 hold_wns_ns 0.10210119628906249 ...
   worst slack max 0.49
   tns max 0.00

The tree step reads 1.0 ns worse than the extracted layout (-0.53 against
+0.49 ns), so the placement figure, not the tree's, is the one to judge by.

7 Proposed change
=================

The placement estimate of heze_sqm12 should carry the load that routing
gives the long nets, with met1 at 1.33 times its capacitance and 1.1 times
its resistance on the ``set_wire_rc -signal`` line of the level's layer RC,
which ``scripts/kit_update.py`` writes. The global-route estimate and
extraction keep each layer's own values. Placement repair then buffers the
reads where routing would have, and the placed slack of the reads comes
within 0.4 ns of the extracted slack on most endpoints. Ideas can be judged
at placement with a margin of 0.6 ns, which also covers the skew of the
tree against the scan and stream ports.

The factors hold only while repair strings no chains of its own. They
could not foresee run 47's ``buf_2`` chains (mean error +1.72 ns with the
trial wire) nor the repair of run 50, which had no planned repeaters
(+0.90 ns at its tree step), so the small-buffer ban and the repeater plan
stay. The trial layout also met timing by 0.49 ns for 0.8% more design
area, and is worth a whole sign-off. The layout in ``build/r12c``, with the
planned repeaters kept from timing repair, stopped at the clock trim, which
tried to resize one of them, so the trial wire has not been tried with that
change.

8 Scripts
=========

``scripts/predict.py`` runs ``scripts/predict_paths.tcl`` at each stage of
one layout folder and writes ``paths.tsv`` and ``table.rst`` into its own
folder, for example ``build/predict_r51``:

.. code-block:: text

   python3 scripts/predict.py build/r12b --out build/predict_r51 --trial "met1 met1 1.33 1.1"

``PNR_RUN`` must hold the router's command line of ``tools/tools.mk``, or
OpenROAD times the DEFs instead. A trial gives the horizontal and vertical
layer of the estimate, its capacitance and resistance factors and,
optionally, a skew allowance in ns added to the setup uncertainty. Each
stage runs on 2 threads and takes under a minute, global routing included.

9 Not checked
=============

The following were not checked:

* Sign-off of the trial layout. Its figures are the flow's own final
  timing on the open extractor's SPEF.
* Hold paths at placement, and the shift mode.
* Endpoints past the 20 worst of each run. All of run 47's and 16 of run
  51's are reads across the die, so the factors rest on that kind of path.
* The factors come from run 51's own paths. Only the flow trial and runs 47
  and 50 test them on other layouts, and one seed was run.
* Run 50's own placement, which was written over (section 2).
* Global route of runs 50 and 51 past +0.5 ns, which the flow's report
  leaves out.
* Resistance per um counts every resistor of a net in the SPEF, vias
  included, over its routed length.
* The scripts with OpenROAD reading the DEFs, in place of the router.
