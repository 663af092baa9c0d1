.. ===========================================================================
.. integration.rst
.. Hand-off views and chip integration of Heze-SQM
.. ===========================================================================

==========================
Heze-SQM integration notes
==========================

1 Design
========

Heze-SQM is handed to chip integration as one hard block, ``heze_sqm``, on
sky130hd. The die is 2,928.36 x 2,094.40 um. Signal pins lie on met2 and
met3 at the die edge, and the supplies are met5 straps that cross the whole
block. The block holds nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and
routes its signals up to met4.

Two revisions are handed off with the same set of views: the frozen design
and its kit-update ECO revision. The ECO starts from the frozen routed
layout and keeps its macros and clock root in place (Heze-SQM
specification, section 13). The figures in sections 2 to 7 are read from
the views of the frozen layout. The twelve-channel level ``heze_sqm12`` is
handed off with the same views under its own name, and section 8 gives
what differs for it.

2 Views
=======

The views are written into the ``views`` folder of each layout folder,
``build/heze_sqm/views`` for the frozen design and
``build/heze_sqm_eco/views`` for the ECO revision. They are listed below.

.. table:: Views

   ==========================  ==================================  ==============================================
   View                        File                                Content
   ==========================  ==================================  ==============================================
   Layout                      ``heze_sqm.gds``                    Final layout with cells and SRAMs merged
   Abstract                    ``heze_sqm.lef``                    Outline, pins on their layers, and every used
                                                                   layer blocked over the outline
   Netlist                     ``heze_sqm.v``                      Final netlist without filler, tap and decap
                                                                   cells
   Netlist with supplies       ``heze_sqm.pwr.v``                  Final netlist with ``VPWR`` and ``VGND`` on
                                                                   every cell, filler, tap and decap cells
                                                                   included
   Timing models               ``heze_sqm.CORNER.lib``             Liberty model of the block at each corner
   Parasitics                  ``heze_sqm.CORNER.spef``            Extracted RC at each corner
   Constraints                 ``heze_sqm.func.sdc``,              Constraints of each mode as read on the final
                               ``heze_sqm.shift.sdc``              layout
   ==========================  ==================================  ==============================================

CORNER is one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

3 Pins
======

3.1 Signal pins
---------------

Each interface has one edge of the block (Heze-SQM specification, section
2.5). Pins on the north and south edges are met2 rectangles of 0.14 x 0.485
um, and pins on the east and west edges are met3 rectangles of 0.80 x 0.30
um, each flush with the die edge. The pin placer ordered the pins inside
each edge's region to shorten the wires, so bus bits do not follow their
index. The abstract gives every position.

The pins are listed below by edge, in their order along it. Positions are
pin centres along the edge, in um from the southwest corner of the die.

.. table:: Signal pins by edge (run 91)

   =====  =====  ==========================================================  ====  ========  ========
   Edge   Layer  Ports, in order                                             Pins  From      To
   =====  =====  ==========================================================  ====  ========  ========
   South  met2   ``core_rst_n``                                              1     22.31     22.31
   South  met2   ``core_clk``, ``presetn``, ``pclk``                         3     64.63     66.47
   South  met2   ``apb_paddr[11:2]``, ``apb_penable``, ``apb_prdata``,       83    126.27    201.71
                 ``apb_pready``, ``apb_psel``, ``apb_pslverr``,
                 ``apb_pstrb``, ``apb_pwdata``, ``apb_pwrite``
   South  met2   ``apb_paddr[1:0]``, ``apb_pprot``                           5     763.83    768.43
   North  met2   ``dump_ready``, ``dump_valid``, ``dump_first``,             15    1,198.99  1,293.75
                 ``dump_last``, ``dump_data``
   North  met2   ``dump_data``                                               21    1,375.63  1,933.15
   East   met3   ``scan_out``, ``scan_in``                                   44    1.70      60.18
   East   met3   ``test_mode``, ``scan_en``                                  2     770.10    872.10
   East   met3   ``scan_in``                                                 4     2,087.94  2,092.02
   West   met3   ``smp_valid``, ``smp_q``, ``smp_i``                         9     306.34    1,096.50
   =====  =====  ==========================================================  ====  ========  ========

That is 92 pins on the south edge, 36 on the north, 50 on the east and 9
on the west, 187 in all. ``core_clk`` sits next to the root of the core
clock tree in the southwest corner. ``apb_paddr[1:0]`` and ``apb_pprot``
connect to nothing inside the block, so they have no timing arc and no net
in the parasitics.

3.2 Supply pins
---------------

``VPWR`` and ``VGND`` are pins on met5. Each is a set of horizontal straps
that run from the west edge to the east edge of the die. The straps are
listed below.

.. table:: Supply straps

   ========  =====  ======  ==========  ==========  =================  =================
   Net       Layer  Straps  Width (um)  Pitch (um)  First centre y     Last centre y
   ========  =====  ======  ==========  ==========  =================  =================
   ``VPWR``  met5   30      3.2         69.0        27.14 um           2,028.14 um
   ``VGND``  met5   30      3.2         69.0        51.24 um           2,052.24 um
   ========  =====  ======  ==========  ==========  =================  =================

Inside the block the met5 straps drop onto met4 straps of 1.6 um at a 55.2
um pitch, which join the met1 rails of 0.48 um, and onto the ``vccd1`` and
``vssd1`` pins of every SRAM. The chip's met5 straps must join each strap
at its east and west ends. These ends are the feed points of the block's IR
analysis, which holds the static drop to 3% per rail (48 mV at 1.60 V)
from them. The chip's own drop up to the feed points comes on top. The
abstract blocks met5 over the whole outline, so no chip strap can cross the
block.

4 Clocks
========

4.1 Clock ports
---------------

The block has two clocks, asynchronous to each other. They are listed
below by mode.

.. table:: Clock ports

   ============  ============  ==============  ===========================================
   Port          func          shift           Tree
   ============  ============  ==============  ===========================================
   ``core_clk``  104 MHz       25 MHz          Spine, ribs and leaf trees over the whole
                 (9.615 ns)    (40 ns)         die, SRAM clock pins included
   ``pclk``      50 MHz        25 MHz          Leaf tree of the APB side only
                 (20 ns)       (40 ns)
   ============  ============  ==============  ===========================================

4.2 Insertion delay and skew
----------------------------

At the chip level ``core_clk`` is balanced between this block and the
tracking channels. The chip's tree must therefore reach the ``core_clk``
pin earlier than the channels' clock pins by the block's insertion delay,
less the channels' own. The insertion and skew script measured the block's
tree on the frozen layout, at ss_100C_1v60 with the slow-corner parasitics
of the views and the specification's 5% late derate, from the ``core_clk``
pin to every core-clock register and SRAM clock pin. Its figures are given
below.

.. table:: Core clock tree of both revisions (runs 91 and 92)

   ===========================  =============  ===============  ==========
   Figure                       Frozen layout  ECO revision     Limit
   ===========================  =============  ===============  ==========
   Insertion delay (latest)     4.380 ns       4.387 ns         4.5 ns
   Skew                         0.398 ns       0.276 ns         0.7 ns
   ===========================  =============  ===============  ==========

The frozen layout is measured with the kit's extraction rules and the ECO
revision with the kit update's, which add 15% to the wire capacitance of
met1 and met2 and 10% to that of met3 and met4.

The timing models carry the tree's latency at each corner, without
derate, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin. Their rising-edge values are listed below.

.. table:: Clock latency in the timing models of the frozen layout (rising edge, ns, run 91)

   ==============  ================  ================  ===========  ===========
   Corner          ``core_clk`` min  ``core_clk`` max  ``pclk``     ``pclk``
                                                       min          max
   ==============  ================  ================  ===========  ===========
   ss_100C_1v60    3.737             4.117             0.588        0.594
   tt_025C_1v80    2.043             2.307             0.336        0.341
   ff_n40C_1v95    1.340             1.522             0.231        0.235
   ==============  ================  ================  ===========  ===========

5 Resets and modes
==================

5.1 Resets
----------

Each clock has an active-low reset, which the chip may assert at any time
and release without regard to the clock. The behaviour at the ports is
given in the Heze-SQM interface, section 8, and summarized below.

.. table:: Resets

   ==============  ==========================  ===================================================
   Port            Released through            Behaviour at the ports while asserted and for two
                                               clocks after release
   ==============  ==========================  ===================================================
   ``core_rst_n``  Two-stage synchronizer on   ``dump_valid`` is 0 and a record being sent is cut
                   ``core_clk``; on ``pclk``   short. Samples are ignored. From the third
                   a reset synchronizer and    ``pclk`` edge after the fall up to the fourth after
                   two more stages             release, APB transfers complete at once with
                                               ``apb_pslverr`` and no effect, and a transfer
                                               already started ends with ``apb_pslverr``. Every
                                               SRAM is scrubbed after release (512 core clocks).
   ``presetn``     Two-stage synchronizer on   ``apb_pready`` and ``apb_pslverr`` are 0 and no
                   ``pclk``                    transfer is taken. The core keeps running.
   ==============  ==========================  ===================================================

The constraints bound each reset from its port to its synchronizers by
4.8 ns in ``func`` and 20 ns in ``shift``, with no hold check. In test mode
the reset synchronizers are bypassed and each reset reaches its flip-flops
straight from the port.

5.2 Modes
---------

The two modes are set by static inputs, as listed below.

.. table:: Modes

   =========  =============  ===========  ==================================================
   Mode       ``test_mode``  ``scan_en``  Use
   =========  =============  ===========  ==================================================
   ``func``   0              0            Operation, and scan capture at the functional
                                          clocks
   ``shift``  1              1            Scan shift at 25 MHz on both clocks
   =========  =============  ===========  ==================================================

Both inputs must be held at 0 in operation. In test mode both SRAM chip
selects are held inactive and the clock gates pass the clock while
``scan_en`` is 1. Chains 0 to 22 are on ``core_clk`` and chain 23 on
``pclk``. ``scan_out`` carries the chain ends in both modes and is to be
left unread in operation.

6 Timing models
===============

6.1 Corners
-----------

Each corner's model and parasitics are written in a session of their own,
with only that corner's Liberty loaded. The inputs of each corner are
listed below.

.. table:: Corners of the views

   ==============  ==========================  =======================  ====================
   Corner          Cell Liberty                SRAM Liberty             Extraction rules
   ==============  ==========================  =======================  ====================
   ss_100C_1v60    ``ss_100C_1v60``            ``TT_1p8V_25C``          maximum
   tt_025C_1v80    ``tt_025C_1v80``            ``TT_1p8V_25C``          nominal
   ff_n40C_1v95    ``ff_n40C_1v95``            ``TT_1p8V_25C``          minimum
   ==============  ==========================  =======================  ====================

The frozen design is extracted with the kit's rules and the ECO revision
with the scaled rules of its own ``kit`` folder. Both take the cut
resistances from the kit's technology LEF, as sign-off does. Each model
states its corner in ``nom_voltage``, ``nom_temperature`` and
``operating_conditions``, and names ``VPWR`` and ``VGND`` as supply pins.

6.2 Caveats
-----------

The SRAM has a typical Liberty view only, and every corner's model rests
on it wherever a path or the clock tree touches an SRAM. Sign-off derates
the SRAM by 10%, which is not in the models, so figures that involve it
are estimates at the slow and fast corners.

The models are written from the ``func`` constraints without their
driving cell on ``core_clk`` and ``pclk``. The timing model counts a clock
pin's driving cell into every arc, which would add the block's assumed
clock driver to the chip's own. The models are therefore characterized
with an ideal edge at the clock pins. Data inputs keep the
``sky130_fd_sc_hd__buf_4`` driving cell of the constraints.

The clocks are propagated through the block's tree when the models are
written, so every arc contains the block's latency. A chip-level run must
not add it again as an ideal latency on the block's clock pins. The models
hold no on-chip variation derate, and the chip applies its own. Only the
``func`` mode is modelled. Shift timing at the chip level uses the netlist,
the parasitics and ``heze_sqm.shift.sdc``.

The port budgets of the mode files count from the clock arrival at one
register near the mean arrival of each clock, which ``-reference_pin``
names. The register follows the extracted layout. In the frozen layout's
files it is ``g_channel[5].u_channel.u_taps.dump_q[17]$_DFF_P_``
for ``core_clk`` and ``u_apb_bridge.apb_prdata[28]$_DFFE_PP_`` for
``pclk``.

7 Rebuilding the views
======================

The views are made by the targets below, from the repository root. Each
view is rebuilt only when the content of one of its inputs has changed.

.. table:: Targets

   ======================================  ===================================================
   Target                                  Result
   ======================================  ===================================================
   ``make views``                          Every view of ``build/heze_sqm``
   ``make views VIEW_LAYOUT=DIR``          Every view of the layout folder DIR, such as
                                           ``build/heze_sqm_eco``
   ``make views LEVEL=heze_sqm12``         Every view of ``build/heze_sqm12``, named
                                           ``heze_sqm12.*``
   ``make check-views``                    The views, then the view check on them
   ======================================  ===================================================

The extraction rules are taken from ``DIR/kit/rules.max.calibre`` and its
nominal and minimum companions when the layout folder has them, and from
the kit otherwise. ``heze_sqm12`` always takes the rules of its own
``kit`` folder, and a corner stops when one of them is missing.
``VIEW_RULES`` names another rule set by its common prefix. Each session
runs on ``VIEW_THREADS`` threads (4 unless set), and ``make -j2`` runs two
at a time.

The view check fails when a view is missing or empty, when a pin or port
differs from the final netlist in name or direction, when a corner's model
gives another voltage or temperature than its name, when a faster corner's
clock-to-output at 10 fF is not smaller, when the abstract's size is not
the die's, when a connected port has no net in the parasitics, or when a
mode file lacks a clock or names a pin that the netlist does not have. A
small set of bad views is checked first and must fail with the findings
listed for it.

The views of the frozen layout (run 31) are listed below with their size.
Each corner's session writes its model and its parasitics, and the
abstract's session also writes the netlist with supplies. On four threads,
two sessions at a time, the whole set took about ten minutes.

.. table:: Views of the frozen layout

   ==========================  ===============================  ========
   View                        File                             Size
   ==========================  ===============================  ========
   Layout                      ``heze_sqm.gds``                 186.8 MB
   Netlist                     ``heze_sqm.v``                   26.3 MB
   Abstract                    ``heze_sqm.lef``                 37 kB
   Netlist with supplies       ``heze_sqm.pwr.v``               69.3 MB
   Model, ss_100C_1v60         ``heze_sqm.ss_100C_1v60.lib``    149 kB
   Parasitics, ss_100C_1v60    ``heze_sqm.ss_100C_1v60.spef``   156.1 MB
   Model, tt_025C_1v80         ``heze_sqm.tt_025C_1v80.lib``    149 kB
   Parasitics, tt_025C_1v80    ``heze_sqm.tt_025C_1v80.spef``   154.5 MB
   Model, ff_n40C_1v95         ``heze_sqm.ff_n40C_1v95.lib``    149 kB
   Parasitics, ff_n40C_1v95    ``heze_sqm.ff_n40C_1v95.spef``   153.1 MB
   Constraints, ``func``       ``heze_sqm.func.sdc``            83 kB
   Constraints, ``shift``      ``heze_sqm.shift.sdc``           83 kB
   ==========================  ===============================  ========

8 Twelve-channel level
======================

8.1 Design
----------

``heze_sqm12`` is the block at twelve channels, with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in three rows of four tiles.
Its ports, clocks, modes and port budgets are those of ``heze_sqm``, and
its core is instance ``u_core``, so every register and reference pin in its
views is named below ``u_core.``. The die is 3,370.88 x 2,409.92 um. The
level is built on the updated kit, so every corner of its views is
extracted with the scaled rules of ``build/heze_sqm12/kit`` and no
separate ECO revision exists.

Figures marked "run 63" are read from the views of the closed layout of
run 63, made from commit aac04b5 in ``build/r12h``. That layout has the
read stages and the release flops of the core reset (Heze-SQM
specification, sections 15.5 and 15.6), which section 8.6 describes.

8.2 Views
---------

The views are written into ``build/heze_sqm12/views`` and are named for
the level, as listed below with their size (run 63).

.. table:: Views of heze_sqm12 (run 63)

   ==========================  =================================  ========
   View                        File                               Size
   ==========================  =================================  ========
   Layout                      ``heze_sqm12.gds``                 239.6 MB
   Netlist                     ``heze_sqm12.v``                   38.4 MB
   Abstract                    ``heze_sqm12.lef``                 39 kB
   Netlist with supplies       ``heze_sqm12.pwr.v``               94.4 MB
   Model, ss_100C_1v60         ``heze_sqm12.ss_100C_1v60.lib``    149 kB
   Parasitics, ss_100C_1v60    ``heze_sqm12.ss_100C_1v60.spef``   204.7 MB
   Model, tt_025C_1v80         ``heze_sqm12.tt_025C_1v80.lib``    149 kB
   Parasitics, tt_025C_1v80    ``heze_sqm12.tt_025C_1v80.spef``   202.6 MB
   Model, ff_n40C_1v95         ``heze_sqm12.ff_n40C_1v95.lib``    149 kB
   Parasitics, ff_n40C_1v95    ``heze_sqm12.ff_n40C_1v95.spef``   200.8 MB
   Constraints, ``func``       ``heze_sqm12.func.sdc``            88 kB
   Constraints, ``shift``      ``heze_sqm12.shift.sdc``           88 kB
   ==========================  =================================  ========

``make views LEVEL=heze_sqm12`` writes them and ``make check-views
LEVEL=heze_sqm12`` checks them, with the checks of section 7. On two
threads a session, one session at a time, the whole set and its check took
31.5 minutes while a sign-off run shared the machine (run 63). The
sessions of the two modes, which load all three corners, peaked at 3.4 GB
each (run 63). The memory of the other sessions was not measured.

8.3 Pins
--------

The pins keep the edges, layers and shapes of section 3.1, and the pin
placer ordered them anew for the larger die. They are listed below by edge,
in their order along it, as pin centres in um from the southwest corner of
the die (run 98).

.. table:: Signal pins of heze_sqm12 by edge (run 98)

   =====  =====  ==========================================================  ====  ========  ========
   Edge   Layer  Ports, in order                                             Pins  From      To
   =====  =====  ==========================================================  ====  ========  ========
   South  met2   ``core_rst_n``                                              1     39.79     39.79
   South  met2   ``core_clk``, ``presetn``, ``pclk``                         3     64.63     66.47
   South  met2   ``apb_paddr[11:2]``, ``apb_penable``, ``apb_prdata``,       83    126.27    201.71
                 ``apb_pready``, ``apb_psel``, ``apb_pslverr``,
                 ``apb_pstrb``, ``apb_pwdata``, ``apb_pwrite``
   South  met2   ``apb_paddr[1:0]``, ``apb_pprot``                           5     767.51    772.11
   North  met2   ``dump_ready``, ``dump_valid``, ``dump_last``,              14    1,737.19  1,850.35
                 ``dump_first``, ``dump_data``
   North  met2   ``dump_data``                                               22    1,935.91  2,297.47
   East   met3   ``scan_out``                                                24    1.70      32.98
   East   met3   ``test_mode``, ``scan_en``                                  2     968.66    995.86
   East   met3   ``scan_in``                                                 24    2,294.66  2,407.54
   West   met3   ``smp_valid``, ``smp_q``, ``smp_i``                         9     363.46    382.50
   =====  =====  ==========================================================  ====  ========  ========

That is again 92 pins on the south edge, 36 on the north, 50 on the east
and 9 on the west, 187 in all. As in ``heze_sqm``, ``apb_paddr[1:0]`` and
``apb_pprot`` connect to nothing inside the block.

8.4 Supplies
------------

``VPWR`` and ``VGND`` are met5 straps that run from the west edge to the
east edge, on the grid of section 3.2 (met4 straps of 1.6 um at a 55.2 um
pitch, met1 rails of 0.48 um, and the ``vccd1`` and ``vssd1`` pins of every
SRAM). The straps of the taller die are listed below.

.. table:: Supply straps of heze_sqm12 (run 63)

   ========  =====  ======  ==========  ==========  =================  =================
   Net       Layer  Straps  Width (um)  Pitch (um)  First centre y     Last centre y
   ========  =====  ======  ==========  ==========  =================  =================
   ``VPWR``  met5   35      3.2         69.0        37.44 um           2,383.44 um
   ``VGND``  met5   35      3.2         69.0        54.74 um           2,400.74 um
   ========  =====  ======  ==========  ==========  =================  =================

The chip's met5 straps must join each strap at its east and west ends,
which are the feed points in ``signoff/heze_sqm12.sources.toml``. From
them the static drop is held to 3% per rail, and the sign-off run on the
layout of run 63 read at most 0.80% (14.3 mV on ``VGND``, run 64). The
abstract blocks met5 over the whole outline.

Each SRAM has a power budget of 3 mW for the IR analysis (Heze-SQM
specification, section 8.3). On the sign-off workload at tt_025C_1v80 the
SRAMs drew 2.866 to 3.002 mW, channel 10's 0.0016 mW over the budget, and
the block 255.4 mW in all (run 64).

8.5 Clocks
----------

The chip balances ``core_clk`` against the block's insertion delay as in
section 4.2. The insertion and skew script measured the tree of run 98 at
ss_100C_1v60 with the scaled rules' parasitics and the constraints'
derates, from the ``core_clk`` pin to every core-clock register and SRAM
clock pin: latest sink 4.497 ns, earliest 4.036 ns, skew 0.462 ns. The
latency that each corner's model carries on its clock pins (rising edge)
is listed below.

.. table:: Clock latency in the timing models of heze_sqm12, in ns (run 98)

   ==============  ==============  ==============  ==========  ==========
   Corner          ``core_clk``    ``core_clk``    ``pclk``    ``pclk``
                   min             max             min         max
   ==============  ==============  ==============  ==========  ==========
   ss_100C_1v60    3.691           4.131           0.552       0.557
   tt_025C_1v80    2.015           2.352           0.315       0.319
   ff_n40C_1v95    1.329           1.555           0.217       0.221
   ==============  ==============  ==============  ==========  ==========

The insertion delay and skew at tt_025C_1v80 and ff_n40C_1v95 were not
measured for run 98; section 8.9 gives them for release 2.1's run 80.

At ss_100C_1v60 the tree meets the limits of 4.5 and 0.7 ns. Its skew is
larger than that of the frozen layout, so the chip's tree must be
balanced to these figures and not to those of section 4.2.

8.6 Resets and reads
--------------------

The resets enter as in section 5.1. In ``heze_sqm12`` the core reset
synchronizer clears a release flop in every region of the core: each
channel, the sample input, the APB bridge's core side, the register file,
the metric unit and the stream. Every region leaves reset at the same
``core_clk`` edge, one clock after the synchronizer, which is the third
edge after ``core_rst_n`` rises and one edge later than in ``heze_sqm``.
In test mode each region follows ``core_rst_n`` one clock late, and the
release flops are not in the scan chains.

The reads of the channels run through a register stage at each crossing.
The register response comes 4 core clocks after the access instead of 2,
so every APB transfer is two core clocks longer than in ``heze_sqm``
(Heze-SQM interface, section 7.1). The stream sends the payload words of a
dump record 4 core clocks apart instead of 2 (Heze-SQM specification,
section 15.5).

8.7 Timing models
-----------------

Each corner's model and parasitics are written in a session of their own,
with only that corner's Liberty and the scaled rules of that corner
loaded, as in section 6.1. Each model is therefore characterized on its
own corner's delays. At 10 fF the latest clock-to-output is 7.569 ns at
ss_100C_1v60, 4.191 ns at tt_025C_1v80 and 2.755 ns at ff_n40C_1v95 (run
63).

The caveats of section 6.2 hold unchanged. Every corner's model rests on
the SRAM's typical view wherever a path or the clock tree touches one of
the twelve SRAMs, and sign-off's 10% SRAM derate is not in the models. The
mode files count the port budgets from
``u_core.g_channel[2].u_channel.u_taps.sum_q[190]$_DFF_P_`` for
``core_clk`` and ``u_core.u_apb_bridge.u_acknowledge_sync.stage1$_DFF_PN1_``
for ``pclk`` (run 63).

8.8 Differences from release 1.0
--------------------------------

What the chip sees differently in ``heze_sqm12`` is listed below.

.. table:: heze_sqm12 against release 1.0 at the chip

   ==============================  ==============================  ==============================
   Item                            ``heze_sqm``                    ``heze_sqm12``
   ==============================  ==============================  ==============================
   Channels and SRAMs              9                               12
   Die, um                         2,928.36 x 2,094.40             3,370.88 x 2,409.92
   View names                      ``heze_sqm.*``                  ``heze_sqm12.*``
   Instance names in the views     top level                       below ``u_core.``
   Extraction at every corner      kit's rules (frozen layout)     scaled rules of the level
   Pin positions                   section 3.1                     section 8.3
   met5 straps per supply          30                              35
   Insertion delay, skew at        4.400, 0.231 ns (run 31)        4.422, 0.483 ns (run 63)
   ss_100C_1v60
   Core reset release              second ``core_clk`` edge        third ``core_clk`` edge
                                   after ``core_rst_n`` rises      after ``core_rst_n`` rises
   Register response               2 core clocks after access      4 core clocks after access
   Revisions                       frozen layout and ECO           one layout, no ECO
   ==============================  ==============================  ==============================

8.9 Release 2.1
---------------

Release 2.1 replaces release 2.0's layout of ``heze_sqm12`` with the
power-recovered layout of run 80 (Heze-SQM specification, section 15.9).
Ports, port budgets, modes, resets, latencies, the register map and the
records are release 2.0's, and so are the die, the edges and layers of the
pins and the supply straps. What the chip sees differently is listed below.

.. table:: heze_sqm12, release 2.1 against release 2.0

   ==============================  ==============================  ==============================
   Item                            Release 2.0 (run 63)            Release 2.1 (run 80)
   ==============================  ==============================  ==============================
   North pins (``dump_*``)         1,065.59 to 1,887.15 um         1,937.75 to 2,022.39 um
   West pins (``smp_*``)           352.58 to 374.34 um             672.18 to 961.86 um
   East pins (scan, test)          1.70 to 2,407.54 um             same span, 21 of 50 reordered
   South pins                      40.71 to 772.11 um              56.35 to 772.11 um
                                                                   (``core_rst_n`` moved)
   Power on the workload           255.4 mW                        179.5 mW (run 81)
   SRAM power, own                 2.866 to 3.002 mW               2.836 to 2.901 mW (run 81)
   Static IR drop                  0.80% (14.3 mV)                 0.50% (9.0 mV, run 81)
   Clock gates                     3 per channel                   6 per channel and one on the
                                                                   metric datapath
   ==============================  ==============================  ==============================

The pin placer orders each edge from the netlist, and the stage gates
changed it, so the north and west pins moved along their edges. The chip's
routing to them must follow release 2.1's abstract. Keeping release 2.0's
pin shapes was tried and is described in run record 22, section 6.

The clock latency of release 2.1 at each corner is listed below, measured
as in section 8.5 on each corner's view parasitics, with the latency that
each corner's model carries on its clock pins (rising edge).

.. table:: Clock latency of heze_sqm12, release 2.1, in ns (run 80)

   ==============  ========  ========  =====  ==============  ==============  ==========  ==========
   Corner          Latest    Earliest  Skew   Model           Model           Model       Model
                   sink      sink             ``core_clk``    ``core_clk``    ``pclk``    ``pclk``
                                              min             max             min         max
   ==============  ========  ========  =====  ==============  ==============  ==========  ==========
   ss_100C_1v60    4.400     3.951     0.449  3.645           4.073           0.568       0.574
   tt_025C_1v80    2.591     2.101     0.490  1.936           2.404           0.340       0.344
   ff_n40C_1v95    1.579     1.207     0.373  1.106           1.460           0.232       0.237
   ==============  ========  ========  =====  ==============  ==============  ==========  ==========

At ss_100C_1v60, where the tree is balanced, the latest sink comes 22 ps
earlier than in release 2.0 and the skew is 34 ps smaller. At the typical
and fast corners the skew is larger than release 2.0's by 0.22 and
0.19 ns, and the latest typical sink lies behind the metric datapath gate.
The chip's tree must be balanced to these figures. The
models' clock-to-output at 10 fF is at most 7.831 ns at ss_100C_1v60,
4.230 ns at tt_025C_1v80 and 2.745 ns at ff_n40C_1v95, and the views of
run 80 pass the view check (``VIEWS PASS 12 views``).

The power figures hold the workload of the testbench, every channel
enabled. The new gates close while a channel is disabled, between samples
and between writes, so a chip with fewer channels enabled draws less than
release 2.0 did in the same state. The 179.5 mW hold 36 mW that the IR
analysis adds for the twelve SRAMs.

8.10 Repairs after release 2.1
------------------------------

Four RTL faults found after release 2.1 are mended in all three
revisions, which are laid out again (Heze-SQM specification, sections 4.8,
5, 7 and 15.5). What the chip sees differently is listed below.

.. table:: Changes at the ports after the repairs

   ==============================  ==============================  ==============================
   Item                            Release 1.0 and 2.1             Now
   ==============================  ==============================  ==============================
   APB transfer, isolated          7 ``pclk`` cycles (8 in         8 ``pclk`` cycles (9 in
                                   ``heze_sqm12``)                 ``heze_sqm12``)
   APB side's core reset window    From the fall of                From the third ``pclk`` edge
                                   ``core_rst_n`` to the second    after the fall to the fourth
                                   ``pclk`` edge after its rise    after the rise
   Dump copies at the fastest      Skipped while ``dump_ready``    Never skipped while
   code rate                       stays high                      ``dump_ready`` stays high
   Pins                            Sections 3.1 and 8.3 of         Moved along their edges
                                   release 1.0 and 2.1             (sections 3.1 and 8.3)
   ==============================  ==============================  ==============================

Edges, layers and shapes of the pins, the die, the supply straps, port
budgets, modes, the register map and the records are unchanged. A
transfer that starts in the first two ``pclk`` edges after ``core_rst_n``
falls completes with ``apb_pslverr`` as a transfer that was waiting, so a
chip that releases the APB side's software only after the core reset window
sees no difference. The insertion delay of ``heze_sqm12`` at ss_100C_1v60 is
4.497 ns, skew 0.462 ns (run 98), and that of the frozen layout 4.380 ns,
skew 0.398 ns (run 91).
