.. ===========================================================================
.. r06_clock_trunk.rst
.. Spine and rib trunk of the core clock
.. ===========================================================================

===================================
Runs 13 to 17: clock trunk
===================================

1 Cause
=======

The builder's own tree of run 12 reached the registers at 4.9 to 5.0 ns
at the slow corner, over the specification's limit of 4.5 ns, before any
SRAM pin was counted. It is an H-tree rooted in the middle of the die,
whose first stages drive 0.2 pF each at 0.5 ns, and the channel clock
gates (``sdlclkp_1``) sit six stages down. A clock path of run 13 shows
the stages:

.. code-block:: text

   0.47    0.58 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.58    1.16 ^ clkbuf_1_0_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   0.42    2.62 ^ clkbuf_leaf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_8)
   0.35    2.97 ^ g_channel[3].u_channel.u_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   ...
   0.33    4.38 ^ clkbuf_leaf_57_g_channel_3__u_channel__444_/X (sky130_fd_sc_hd__clkbuf_8)

2 Fix
=====

The core clock now has the trunk that the specification plans. A
``clkbuf_16`` at the southwest pin drives the spine, which runs north
along the east side of the west column. A rib driver on the spine serves
each logic row and the north strip, and each rib has one tap per tile and
one in the west column. Every tap is two buffers from the pin, because a
millimetre of wire costs about 12 ps at the slow corner and a clock buffer
0.3 to 0.5 ns. Each channel's gates are moved to its tap and hang on the
rib, the port-1 gate at the tap of the row above. The registers that no
gate serves hang on a ``clkbuf_8`` at the nearest tap, which stands in for
the gate delay. The tree builder then builds a leaf tree below each gate
and each of these buffers (``-clk_nets``), and every branch whose mean
arrival lies more than 0.15 ns before the latest is padded with
``clkbuf_4`` cells behind its gate or buffer. The RTL's gates are resized
from ``sdlclkp_1`` to ``sdlclkp_4`` to drive their leaf trees.

The SRAM pins that share a gate with registers (``clk0``) are taken off
before the build and hung on the nearest leaf of that gate's tree. The
port-1 pin (``clk1``) stays on its gate's own net.

Three forms of the trunk were tried on the placement of run 12 (run 13),
and three forms of the rib on the new RTL (runs 14 to 16). A rib of one
driver over three tiles gave 0.87 to 0.90 ns of slew at its taps after
extraction (run 14), over the design limit of 0.75 ns:

.. code-block:: text

   g_channel[8].u_channel.u_gate.u_cell/CLK    0.75    0.90   -0.15 (VIOLATED)
   clock_rib_2/X                               0.75    0.88   -0.13 (VIOLATED)

A repeater beyond 1.6 mm of rib cured the slew, but the taps behind it
came one stage later and the insertion delay rose to 4.61 ns (run 15).
Run 16 gives the taps beyond 1.6 mm a second rib driver beside the first
at the spine, and draws the spine and ribs at double spacing without the
double width. That cured the slew at the same depth.

3 Figures
=========

The trees of run 13 were measured at the clock tree stage with wires
estimated from placement. Some of them had the SRAM pins off the tree, and
for these the figures cover registers only.

.. table:: Clock trees on the placement of run 12 (run 13)

   ===  ==========================================  =========  =======  ==========
   Try  Tree                                        Insertion  Skew     Sinks
   ===  ==========================================  =========  =======  ==========
   a    builder, clkbuf_4 to 16, sdlclkp_1          7.41 ns    2.34 ns  all
   b    builder, clkbuf_8 and 16, sdlclkp_4         4.47 ns    0.15 ns  registers
   c    trunk, a tap buffer per tile                4.34 ns    0.31 ns  registers
   d    trunk, gates on the ribs                    3.94 ns    0.28 ns  all
   e    trunk, a repeater at every tile             --         --       --
   ===  ==========================================  =========  =======  ==========

In try a the port-1 pins hung unbuffered from their gates, and its
earliest register was reached at 5.07 ns. Try e was stopped at the padding,
where its latest branch came 4.28 ns after the pin against 3.83 ns in
try d.

Runs 14 to 17 were routed, and their figures are extracted with the
platform's pattern rules, which the flow used until run 20. Insertion and
skew are those of the insertion and skew script over all 18,564 sinks.

.. table:: Routed trunks on the new RTL

   ===  ========================================  =========  ========  ============  =======  =======
   Run  Ribs                                      Insertion  Skew      Slew misses   Setup    Hold
   ===  ========================================  =========  ========  ============  =======  =======
   14   one driver, double width and spacing      4.245 ns   0.381 ns  39            +0.135   +0.096
   15   repeater beyond 1.6 mm                    4.606 ns   0.394 ns  0             +0.133   +0.088
   16   second driver beyond 1.6 mm, spacing      4.128 ns   0.514 ns  0             +0.145   +0.107
   17   as run 16, in the build folder            4.128 ns   0.514 ns  0             +0.145   +0.107
   ===  ========================================  =========  ========  ============  =======  =======

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in ns.

4 Open
======

Run 17 misses the plan of the specification by a little, with 4.13 ns of
insertion against 4.0 and 0.51 ns of skew against 0.5. Its ribs were
later found over the slew limit with the kit's own extraction rules, and
the trunk was changed again (``r07_signoff_readiness.rst``). The
specification's repeaters about 1 mm apart and the double width were
given up for the reasons given there, and section 11 of the specification
does not yet say so.

The spread within a leaf tree (up to 0.2 ns) and the padding step of 0.2
to 0.4 ns set the skew. A finer pad (``clkbuf_2``) or a narrower window was
not tried.
