.. ===========================================================================
.. r13_derivative_trial.rst
.. heze_sqm12 outline, trial trees and reset trunk
.. ===========================================================================

===========================================================
Runs 38 to 43: heze_sqm12 outline, trial trees, reset trunk
===========================================================

1 First synthesis and outline
=============================

Run 38 is the first synthesis and floorplan of ``heze_sqm12`` on the
updated kit. Synthesis gave 109,346 cells (8,539 per channel and 6,878
shared) and 1,101,430 um2 of standard cells, against 108,700 cells planned.
No cell of a banned family was used. The unit counts are those of
``reports/synth_units.rpt``:

.. code-block:: text

   channel.u_taps                   60288          5024
   channel.u_regs                   13404          1117
   channel.u_shape                  11904           992
   channel.u_code                    8016           668
   channel.u_carrier                 7176           598
   u_metric                          4688
   u_stream                           961
   total                           109346
   channels 12, per channel 8539, shared 6878
   banned families 0 (0.00% of 109346, limit 0.0%)

The floorplan derived the outline from that area, and the area is kept in
the level's settings, which fixes the core at 3,359.84 x 2,399.04 um and
the die at 3,370.88 x 2,409.92 um (8,123,551 um2):

.. code-block:: text

   floorplan: core 3359.8 x 2399.0 um, cells 1101430 um2, 12 SRAMs
   floorplan: buses 281 west, 477 north
   floorplan: west column 86.0 um, channels 135.2 um, north strip 108.1 um
   floorplan: logic rows 327.1 um, tile logic at 0.32 of its row

Placement with the release's flow reached -0.22 ns of setup at
ss_100C_1v60 with ideal clocks, on two cross-die paths: the stream's dump
word out to the channels and back into its skid register (7.4 mm of wire,
34 cells), and the core reset's recovery at the register file's channel
selects (-0.13 ns through 31 chained buffers).

2 Trial trees
=============

Runs 39 to 43 built trial clock trees on the first placement, each judged
on the clock-tree stage with wires estimated on the scaled layer RC at the
slow corner, before any routing. The first used the release's tree (run
39): the tree builder gave every branch of about 150 registers four levels
below its gate, because its clusters held 12 to 16 registers, so the bare
branches came out at 3.1 to 4.35 ns and 620 pads were added. The latest
sink then carried five pads:

.. code-block:: text

    2.157  clkbuf_16   clock_rib_1_1/X, fanout 14
    2.583  sdlclkp_4   clock_gate_clone_45/GCLK, fanout 1
    3.643  clkbuf_8    clock_pad_596180013/X, fanout 1     (fifth pad)
    4.061  clkbuf_16   clkbuf_0_clock_gate_clone_45_clock/X, fanout 12
    4.449  clkbuf_16   clkbuf_leaf_6_clock_gate_clone_45_clock/X, fanout 13
   CLOCK insertion_ns 4.451 skew_ns 0.283

A wider cluster span for the builder (250 um in place of 100) left the
clusters and the levels as they were (run 40). The trunk script then built
the leaf level itself, one ``clkbuf_16`` for each cluster of 32 registers
(run 41), but the gates stayed at their taps and drove leaf buffers up to
400 um away, which took 1.0 to 1.2 ns. With each gate moved to the middle
of its registers (run 42) the gate still took 1.0 ns for six leaf buffers,
and the latest sink was a stand-in buffer's branch with six pads (4.368 ns,
0.384 ns). Run 43 puts one ``clkbuf_16`` beside each gate, clone and
stand-in buffer, which drives the leaf buffers, and pads only branches more
than 0.3 ns early:

.. code-block:: text

    0.639  clkbuf_16   clock_root/X, fanout 4
    1.489  clkbuf_16   clock_rib_2/X, fanout 4
    2.484  clkbuf_16   clock_rib_2_3/X, fanout 14
    3.105  sdlclkp_4   u_core.g_channel[11].u_channel.u_taps.u_dump_gate.u_cell/GCLK, fanout 1
    3.495  clkbuf_16   clock_branch_156/X, fanout 5
    3.990  clkbuf_16   clock_leaf_734/X, fanout 30
    4.007  sdfxtp_1    u_core.g_channel[11].u_channel.u_taps.dump_q[237]$_DFF_P_/CLK
   CLOCK insertion_ns 4.007 skew_ns 0.468

3 Reset trunk
=============

On runs 39 to 41 the core reset's recovery missed by up to 0.37 ns after
the tree. Repair had strung the synchronizer's net into a chain of 30
buffers that went 900 um east, 1.6 mm north, 1.7 mm east and back 600 um
down to a register of channel 6, and the synchronizer's branch was padded
late while the register's was early. From run 41 the placement step gives
the net a trunk before repair: a buffer beside the synchronizer, a driver
for each row on the west column and one buffer at the middle of each
region's pins. Repair first moved and bypassed those buffers, so from run
42 on they are kept from repair, which only adds repeaters along their
nets. The channel gates' enable paths were checked on the same tree.

.. code-block:: text

   recovery worst: slack 0.558 ns to u_core.u_stream.fetched_dump[22]$_DFF_PN0_/RESET_B
   recovery channel  3: slack 0.795 ns to u_core.g_channel[3].u_channel.u_regs.start_chip[0]$_DFFE_PN0P_/RESET_B
   recovery channel  7: slack 0.627 ns to u_core.g_channel[7].u_channel.u_regs.tap_offsets[23]$_DFFE_PN0P_/RESET_B
   recovery channel 11: slack 0.875 ns to u_core.g_channel[11].u_channel.u_shape.drain_addr[3]$_DFF_PN0_/RESET_B
   gate enable channel  3: slack 2.894 ns from u_core.g_channel[3].u_channel.u_shape.scrub_active$_DFF_PN0_/Q
   gate enable channel 11: slack 3.134 ns from u_core.g_channel[11].u_channel.u_shape.slot[2]$_DFF_PN0_/Q

4 Figures
=========

The trial trees are listed below, with setup and recovery after the tree
and its timing repair, both at ss_100C_1v60 on estimated wires.

.. table:: Trial trees of heze_sqm12

   ===  ===========================================  =========  =====  =====  =====  ========
   Run  Tree                                         Insertion  Skew   Pads   Setup  Recovery
   ===  ===========================================  =========  =====  =====  =====  ========
   39   release tree, builder's leaves               4.451      0.283  620    +0.52  -0.20
   40   builder's clusters of 250 um, reset trunk    --         --     494    +0.41  --
   41   own leaf level, gates at their taps          --         --     711    -0.37  -0.37
   42   gates at their registers, trunk kept         4.368      0.384  659    +0.45  +0.69
   43   branch buffer beside each gate, 0.3 ns       4.007      0.468  193    +0.53  +0.56
   ===  ===========================================  =========  =====  =====  =====  ========

Runs 40 and 41 were stopped at the tree stage once their branch table
showed the cause, so their insertion and skew were not measured. The
trial trees rest on estimated wires; the routed layout is judged under the
scaled extraction in the record of the first full pass.
