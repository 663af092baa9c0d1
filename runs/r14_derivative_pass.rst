.. ===========================================================================
.. r14_derivative_pass.rst
.. heze_sqm12 first routed passes and clock tree after routing
.. ===========================================================================

=====================================================
Runs 44 to 47: heze_sqm12 first routed passes
=====================================================

1 First pass
============

Run 44 took the tree of run 43 through routing, the clock trim, fill and
the GDS, in about 13 minutes on 8 threads. The router ended with no
violation, and the extracted layout (scaled rules, slow corner) gave -2.775
ns of setup. Under the scaled extraction the routed tree came out 0.64 ns
later than its estimate, mostly in wire that the estimates did not see:

.. code-block:: text

    0.682  clkbuf_16   clock_root/X, fanout 4
    0.885  clkbuf_16   clock_rib_2/A                       (0.20 ns of spine wire)
    1.744  clkbuf_16   clock_rib_2/X, fanout 4
    2.810  clkbuf_16   clock_rib_2_3/X, fanout 14
    3.114  sdlclkp_4   u_core.g_channel[11].u_channel.u_taps.u_dump_gate.u_cell/CLK   (0.30 ns)
    4.647  sdfxtp_2    u_core.g_channel[11].u_channel.u_taps.dump_epoch[12]$_DFF_P_/CLK
   CLOCK insertion_ns 4.647 skew_ns 0.726

A ``clkbuf_16`` gave 0.78 ns of slew into the spine's 0.52 pF and 1.07 ns at
the gates on a far segment net of 0.60 pF, over the 0.75 ns limit. The
clock trim then met those misses by making the loads smaller, since the
drivers were at their largest size: the root, four rib drivers and six
segment buffers became ``clkbuf_8`` and the far gates ``sdlclkp_2``, and the
latest sink came at 6.283 ns. The trim now never makes a clock buffer or
gate smaller (run 46 repeats run 44 with that fix).

2 Trunk changes
===============

Run 45 tried two changes against the slews: a spine repeater for the top
two ribs, and the gates left at their taps with only the branch buffer at
the middle of the registers. The routed tree came 0.26 ns later (4.905 ns),
so both were taken back. Run 47 keeps the gates at their registers and
shares every segment net of more than seven loads among twins of its
buffer (15 twins). Its routed tree meets both limits:

.. code-block:: text

   clock_report: latest   4.365 ns at u_core.g_channel[11].u_channel.u_taps.epoch_count[6]$_DFFE_PN0P_/CLK
   clock_report: earliest 3.688 ns at u_core.g_channel[0].u_channel.u_taps.sum_q[206]$_DFF_P_/CLK
   CLOCK insertion_ns 4.365 skew_ns 0.677
   CLOCK PASS

3 Setup
=======

The setup misses of run 47 lie on the three families of cross-die paths
that the larger die lengthens: the register file's read of a channel
through the column merge (-2.78 ns on run 46), the metric unit's read of a
channel's tap sum (-4.19 ns on run 47) and the stream's dump and bin reads
(about -1.7 ns), all a select out from one edge of the die and data back in
one core clock, 4 to 8 mm of wire, with the core reset's recovery into the
stream (-0.72 ns) beside them. At placement each of them met (+0.19 ns
worst); after global routing the same paths were 2 to 3 ns slower. Most of
the loss is in chains of small repeaters that repair strung along the long
nets, such as seven ``buf_2`` at 0.35 ns each on the metric path:

.. code-block:: text

   9.79 v u_core.g_channel[0].u_channel._719_/X (sky130_fd_sc_hd__and2_4)
  10.21 ^ load_slew243478/X (sky130_fd_sc_hd__buf_2)
   ...
  12.37 ^ load_slew243484/X (sky130_fd_sc_hd__buf_2)
  16.61 v u_core.u_metric.prompt[3]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
   -4.19   slack (VIOLATED)

and in the channels between SRAM columns, 135 um wide against 263 um in
heze_sqm, which carry every bus between the rows. These paths are left
for closure; a read stage in the column merges or a wait state in the
reading units would give them a second clock, which changes the RTL.

4 Figures
=========

The routed passes are listed below, with slack extracted at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold) on the scaled rules, and the tree under the
same extraction.

.. table:: Routed passes of heze_sqm12

   ===  ======================================  =======  ======  =========  =====  ========
   Run  Change                                  Setup    Hold    Insertion  Skew   Slew
   ===  ======================================  =======  ======  =========  =====  ========
   44   tree of run 43, routed and trimmed      -2.775   -0.015  6.283      1.443  --
   45   spine repeater, gates at taps           --       --      4.905      0.722  --
   46   run 44 with the trim fix                -2.775   +0.057  4.647      0.743  77 pins
   47   segment twins                           -4.188   +0.096  4.365      0.677  25 pins
   ===  ======================================  =======  ======  =========  =====  ========

Run 45 was judged on its routed tree and stopped before fill. The slew
misses of run 47 are the clock pins of the far column's gates and the
spine's far end. The whole sign-off of run 47 is run 48.
