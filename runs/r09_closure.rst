.. ===========================================================================
.. r09_closure.rst
.. Extraction, clock insertion and setup margin before freeze
.. ===========================================================================

===================================
Runs 22 to 31: closure for freeze
===================================

1 Cause
=======

Run 21 signed off 27 checks, but three figures stood against the
specification's margins for the kit update (section 13.2 and the clock
budget of section 11). Setup slack at the slow corner was +0.118 ns by
sign-off and -0.009 ns by the flow's own extraction, against the 0.4 ns
that the frozen design keeps. The insertion delay read 4.438 ns in the
insertion and skew script, against a plan of 4.0 ns and a limit of 4.5 ns.
DRC found 17 npc.2 markers.

2 Flow against sign-off
=======================

The flow's final timing and sign-off's disagreed by 0.13 ns on the same
layout. Each SPEF was read in one session with the slow corner alone and
the same constraints, which gave -0.01 ns with the flow's SPEF and +0.12 ns
with sign-off's. The session, the corners and the derates were therefore
not the cause. The open extractor with the same rules then gave exactly
sign-off's capacitance on every net, while the router's own extractor read
a median of 7.9% more capacitance on signal nets and 15% less on the clock
root:

.. code-block:: text

   clock_root_clock   router's extractor 0.2970 pF 569 ohm   open extractor 0.3514 pF 564 ohm
   clock_rib_2_clock  router's extractor 0.2217 pF 362 ohm   open extractor 0.2294 pF 356 ohm
   cap ratio, open over router's, median of 25,287 nets  0.927

The remaining difference in resistance came from the cut layers, which the
platform's technology LEF leaves without resistance. Sign-off takes the
kit's figures (9.3, 4.5, 3.41, 3.41 and 0.38 ohm a cut from mcon to via4).

The final layout is now extracted by the open extractor with the kit's
rules and the cut resistances of the kit's technology LEF, in a stage of its
own (``flow/extract.tcl``), and the final timing and the insertion and skew
script read those SPEFs. On run 23 the flow's final setup slack was
-0.187 ns and a one-corner session on the same SPEF -0.186 ns. The row
``flow:setup:final`` is gone.

With the same extraction the clock of run 20 arrived later than the script
had said: 4.587 ns at ``u_metric.absolute[20]``, over the 4.5 ns limit.

3 Clock insertion
=================

3.1 Where the time went
-----------------------

The latest and the earliest sink of run 20, on sign-off's SPEF, are listed
below with the arrival at each stage.

.. table:: Stages of run 20

   =======================  =====================  =====================
   Stage                    Latest (``u_metric``)  Earliest (reset sync)
   =======================  =====================  =====================
   Root                     0.601                  0.601
   Rib driver               1.444                  1.337
   Segment buffer           2.064                  1.881
   Gate or direct buffer    2.403                  2.154
   Pads                     2.954 (2 pads)         3.136 (4 pads)
   Leaf tree                4.587 (4 levels)       4.184 (3 levels)
   =======================  =====================  =====================

Three causes stood out. Trees over 592 and 896 registers needed four
levels below their gate. The pads had been placed from placement estimates,
by which the north strip branch above was early, and after routing it was
the latest with two pads on it. Several pads at once (one per 0.4 ns of
gap) overshot the latest branch by up to 0.2 ns.

3.2 Trials at the tree stage
----------------------------

Six trees were built on the placement of run 20 (run 22) and judged by the
branch means at the tree stage. Gate clones that cap a branch at 480
registers took the latest bare branch from 4.192 to 3.998 ns. Clusters of
32 and 40 sinks within 80 and 100 um took it to 3.877 and 3.889 ns. One pad
a round with ``clkbuf_8`` pads ended without overshoot. A separate rib
driver for the far column took its taps no earlier (3.916 ns) and was
dropped.

3.3 Routed runs
---------------

Run 23 (clones, clusters of 40, a window of 0.25 ns) cut the insertion to
4.275 ns, but its skew of 0.523 ns cost setup on paths between branches
(-0.186 ns from ``u_regfile.reg_word`` to ``channel_rdata_q``). Run 25
(window 0.15 ns, double width on the trunk) had 0.339 ns of skew, but every
branch was padded to a latest branch of 4.084 ns, and the insertion came to
4.511 ns:

.. code-block:: text

   CLOCK insertion_ns 4.511 skew_ns 0.339
     2.056  clkbuf_16   clock_rib_1_1/X, fanout 6
     2.501  sdlclkp_4   clock_gate_clone_10/GCLK, fanout 1
     3.277  clkbuf_8    clock_pad_136122916/X (third pad)
     4.511  sdfxtp_1    g_channel[4].u_channel.u_taps.sum_i[142]$_DFF_P_/CLK

Two later trims were tried on run 25 (run 26). Taking pads out after
routing, on its extraction, stopped at 4.370 ns with no pad left on the
late branches, and the hold repair that followed added 6,087 buffers. On
global routes the same branches read 4.977 ns, 0.47 ns later than
extracted, so global routes were no better a guide than placement. Both
were dropped. Run 27 pads to a target 0.15 ns before the latest bare
branch.

4 Setup margin
==============

The worst paths of run 21 were the stream's output paths from
``dump_ready`` (31 of the 41 endpoints under 0.4 ns). Its output stage had
the skid register that section 6.2 plans, but the RTL loaded the output
register only when a word was pushed, and synthesis merged ``dump_ready``
into the selection logic. The output register now loads whenever it is
free, with a word chosen without ``dump_ready``, and the skid register takes
every pushed word, so the port reaches only the load enables.

A region that kept the output and skid registers under the dump pins
(run 24) lengthened the round trip from ``dump_select`` through the channel
buses to those registers, and setup fell to -1.54 ns. It was dropped.

The channel clock gate took the core reset into its enable, and the gate's
early clock at the tap left that path 0.17 ns short on run 23. The reset now
reaches the gate through a register of the channel (section 8.3).

5 Trim and slew after routing
=============================

Run 29 is run 25 with a stage after routing (``flow/clock_trim.tcl``) that
reads the routed layout's extraction and takes the pad nearest the gate out
of every branch later than 4.40 ns. Fourteen pads came out, the merged nets
were routed again with no router violation, and hold did not move:

.. code-block:: text

   clock_trim: before, setup 0.294 ns, hold 0.071 ns
   clock_trim: round 0, latest 4.511 ns, 202 late leaf nets
   clock_trim: round 1, latest 4.400 ns, 0 late leaf nets
   clock_trim: 14 pads removed, setup 0.209 ns, hold 0.073 ns

A whole sign-off run on run 29 was stopped after its electrical check
failed on one pin, which the flow's final report showed too:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 1 pins over; worst remap139832/A 0.7575 ns (at most 0.75)

Its driver was already a ``clkinv_16``. Electrical repair with a margin on
the extracted wires (run 30) buffered the net twice, which added 1.2 ns to a
path from ``u_stream.bin_select[2]`` that then missed setup by 11 ps. The
stage now swaps the driver of each pin over 0.72 ns for its next size or,
where the driver is at its largest, the late pin's cell for the next
smaller one (run 31, ``remap139832`` from ``nand2_8`` to ``nand2_4``).

6 Results
=========

The routed runs are compared below. Slack is the flow's final timing on the
open extractor's SPEF at the slow corner (setup) and the fast corner (hold),
and insertion and skew come from the insertion and skew script.

.. table:: Routed runs

   ===  =============================  =========  =========  =========  =====
   Run  Change                         Setup, ns  Hold, ns   Insertion  Skew
   ===  =============================  =========  =========  =========  =====
   20   before (kit extraction)        +0.118     +0.087     4.587      0.401
   23   clones, clusters, window 0.25  -0.187     +0.085     4.275      0.523
   24   stream stage region            -1.545     +0.072     --         --
   25   window 0.15, double width      +0.294     +0.071     4.511      0.339
   27   target 0.15 ns early           -0.224     +0.081     4.414      0.445
   28   clones at 320 sinks            -0.126     +0.090     4.257      0.500
   29   run 25 and clock trim          +0.211     +0.073     4.400      0.231
   30   slew by buffers                -0.011     +0.073     4.400      0.231
   31   slew by sizing (frozen)        +0.214     +0.073     4.400      0.231
   ===  =============================  =========  =========  =========  =====

Run 31 is the frozen layout. Its DEF has the SHA-256 below, and ``make``
from a clean checkout rebuilt it with the same hash.

.. code-block:: text

   95911439918be84ad842d4a56daa6e3c83c931d8ebba345135d88fd998743a52  5_final.def

The setup slack stays under the 0.4 ns of section 13.2, and the insertion
delay over the planned 4.0 ns. Both stand in ``signoff/pending`` as the
project's own rows.

6 Not run
=========

The double width of the trunk was judged only on routed runs, since the
placement estimate does not see a wire's width.
