.. ===========================================================================
.. r07_signoff_readiness.rst
.. Slack, electrical and clock checks of the routed layout
.. ===========================================================================

=====================================
Runs 17 to 20: sign-off readiness
=====================================

1 Cause
=======

Each routed layout from run 17 on was given to the sign-off command's
slack, electrical and clock checks, which extract the layout afresh with
the kit's rules and time it in both modes at all three corners. On run 17
slack passed, with 0.19 ns of setup and 0.09 ns of hold slack, and two
checks failed:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
     fail slew/func/ss_100C_1v60: 315 pins over; worst
       g_channel[8].u_channel.u_taps.u_dump_gate.u_cell/SCE 1.283 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/tt_025C_1v80: 158.21 ps (at most 150),
       g_channel[4].u_channel.u_taps.epoch_count[5]$_DFFE_PN0P_/CLK; 7 of 18635 pins over

Once both were mended, run 19 failed on the ribs and on setup:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 13 pins over; worst clock_direct_tile_2_2/A 0.8833 ns (at most 0.75)
   fail recovery/func/ss_100C_1v60: -0.042385 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q
     to g_channel[0].u_channel.u_shape.read_slot[0]$_DFFE_PN1P_/SET_B
   fail setup/func/ss_100C_1v60: -0.30428 ns, u_stream.dump_select[0]$_DFFE_PN0P_/Q
     to u_stream.out_data[8]$_DFFE_PN0P_/D; 7 of 39216 endpoints miss

2 Diagnosis and fix
===================

The ``scan_en`` tree was built at placement, with the case analysis of the
test inputs lifted, and left alone after it, because the flow holds both
inputs at 0 and repair skips constant nets. The trunk then moved every
channel clock gate to its tap, which lengthened the ``scan_en`` nets that
reach the gates' SCE pins. The flow's own electrical report missed this
for the same reason. Every repair and every electrical report now runs
with the test inputs freed (run 18).

The seven clock pins over 150 ps at the typical corner shared a leaf net
with an SRAM ``clk0`` pin, which had been hung on that net about 150 um
away. The SRAM pin now gets a twin of the leaf buffer, fed from the same
net, so that the leaf drives its registers alone and the pin keeps their
depth (run 19).

The flow had extracted with the platform's pattern rules, under which the
far rib net of run 19 stayed below 0.75 ns. The kit's rules, which
sign-off reads, gave it 0.88 ns. The flow now extracts the final layout
and the clock report with the kit's rules, the maximum set at the slow
corner and the minimum set at the fast one. The rib driven from the spine
alone over 2.4 mm was replaced by a segment buffer for each tile, halfway
between the spine and its tap, so that no net of the trunk is longer than
about 1.2 mm. Every tap is then three stages from the pin. That cost
about 0.2 ns of insertion delay on the bare tree (latest branch 4.19 ns
against 3.99 ns before padding).

The paths that missed setup cross the die, from the reset synchronizer in
the west column to the channel registers and from the stream through the
north merge of the channels back to the stream. Repair now aims 0.3 ns
past zero in place of 0.05 ns. A trial at 0.2 ns left the flow's own
slack at -0.01 ns. Run 20 has all three changes.

3 Figures
=========

The runs are compared below. Slack and the electrical count are the
flow's own, extracted at the final stage. Insertion and skew are those of
the insertion and skew script. Up to run 19 the flow extracted with the
platform's rules, and run 20 with the kit's.

.. table:: Runs 17 to 20 by the flow

   ===  ===============================  =======  =======  ===========  =========  ========
   Run  Change                           Setup    Hold     Slew misses  Insertion  Skew
   ===  ===============================  =======  =======  ===========  =========  ========
   17   as run 16                        +0.145   +0.107   0            4.128 ns   0.514 ns
   18   test inputs freed in repair      +0.019   +0.099   0            4.034 ns   0.339 ns
   19   twin buffer for SRAM pins        -0.127   +0.104   0            4.034 ns   0.339 ns
   20   segment buffers, margin 0.3 ns,  -0.009   +0.088   0            4.438 ns   0.377 ns
        the kit's extraction rules
   ===  ===============================  =======  =======  ===========  =========  ========

The checks of the sign-off command on the same layouts are listed below.

.. table:: Runs 17 to 20 by sign-off

   ===  ==========  ==========  =============  =============  ====================
   Run  Setup       Hold        Electrical     Clocks         Verdict of the three
   ===  ==========  ==========  =============  =============  ====================
   17   +0.191      +0.092      315 misses     7 pins over    FAIL
   19   -0.304      +0.101      13 misses      pass           FAIL
   20   +0.118      +0.087      pass           pass           PASS
   ===  ==========  ==========  =============  =============  ====================

On run 20 the three checks passed, and the command ended with
``SIGNOFF PARTIAL`` since the other checks were not asked for:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 517 s
   PASS  slack        45 of 45 items passed, 520 s
   PASS  clocks       16 of 16 items passed, 928 s
   figures: period_ns=9.615 setup_slack_ns=0.11806 hold_slack_ns=0.086548

The flow's own final slack of run 20 (-0.009 ns, from ``dump_ready`` to
``u_stream.out_data[4]``) lies 0.13 ns below sign-off's, from a different
extraction of the same layout. The layout gate therefore sees a setup miss
at the final stage, which must stand in the pending list until more
margin removes it.

The trunk of run 20 meets the limits but not the plan. Its insertion
delay of 4.44 ns leaves 0.06 ns to the limit of 4.5 ns, and the 6% that the
kit update adds to the spine and rib stages would take it to about
4.70 ns. The insertion delay is therefore open for the kit-update ECO.

The picture ``doc/layout.png`` was drawn from the final DEF of run 20 by
``make picture``.

4 Not checked
=============

Only the slack, electrical and clock checks were run. Placement, routing,
antennas, the power grid, IR drop, DRC and LVS were not run on these
layouts, and neither were the equivalence check and the scan shift
simulation of the final netlist. The structure of the 24 chains was
traced in the final database of run 20, from each ``scan_in`` bit through
buffers and inverter pairs to its ``scan_out`` bit, and every chain had
the length of the chain list (806 or 807 core_clk flops, and 89 pclk
flops in chain 23).
