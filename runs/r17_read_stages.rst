.. ===========================================================================
.. r17_read_stages.rst
.. heze_sqm12 read stages, reset release and repeaters
.. ===========================================================================

=====================================================
Runs 50 to 54: read stages, reset release, repeaters
=====================================================

1 Read stages
=============

Run 50 is the first layout of the RTL with ``READ_STAGE`` and
``RESET_RELEASE`` set (specification sections 15.5 and 15.6), on run 47's
flow. The read buses of the shared units now cross the die from flop to
flop, and the worst setup path moved from -4.19 ns (run 47) to -0.80 ns.
What was left were paths that still ended in logic on the far side:

.. code-block:: text

   -0.80 core_clk      g_channel[3].u_channel.local_dump_word[0] -> u_stream.out_data[1]
   -0.64 asynchronous  u_core_reset_sync.stage2 -> g_channel[3].g_reset_release.u_release.release_n
   -0.58 core_clk      u_regfile.metric_word[3] -> u_metric.reg_rdata[8]      (global route, before repair)

The dump word multiplexer in the channel is 24 words deep (3.3 ns at the
slow corner) and sat ahead of a 5.7 mm crossing, and the metric unit's
settings multiplexer sat behind the register bus's 4 mm crossing from the
west column. The channel now registers its multiplexer's output and the
metric unit its register bus, so each crossing runs between registers with
no logic of note at either end.

The recovery miss into the release flop of channel 3 lay on a chain of 45
buffers, most of them ``clkbuf_1`` and ``buf_2`` at 0.15 to 0.25 ns each,
over about 3.5 mm:

.. code-block:: text

   5.36 ^ u_core_u_core_reset_sync_root/X (sky130_fd_sc_hd__buf_16)
   5.95 ^ rebuffer163416/X (sky130_fd_sc_hd__clkbuf_1)
   ...
   13.95 ^ load_slew173395/X (sky130_fd_sc_hd__buf_12)

2 Repeaters
===========

Repair had strung long nets with such chains on every run of the level:
6,631 slew buffers in run 50, 2,539 of them ``buf_2``, 895 ``buf_1`` and 404
``clkbuf_1``. Run 51 gives nets longer than 800 um ``buf_12`` or ``buf_16``
repeaters before any other repair (8,792 buffers on 5,178 nets), and no
electrical repair uses ``buf_1``, ``buf_2``, ``clkbuf_1`` or ``clkbuf_2``.
Runs 52 and 53 tried to keep the planned repeaters from setup repair, which
removed 6,097 buffers in run 51: as don't-touch cells (run 52) and with
setup repair removing no buffer (run 53). Both lost about 1.5 ns at global
route, since the planned pass had also put big buffers on short and
high-fanout nets that repair could then not take out, and run 52's clock
trim stopped on a don't-touch cell (ODB-0368). The flow keeps run 51's
pass.

3 Record bus
============

Every path left within 0.7 ns of the clock in run 51 ran from a channel's
bin buffer, read slot or select across the die and on through the stream's
output multiplexers into ``out_data`` and ``skid_data``. Run 54 ends the
record bus in registers at the stream (specification section 15.5): the
record number for the header, and each bin word in the clock in which its
channel pops it. Setup then met with 0.187 ns to spare, the worst paths
being the port budget of ``dump_ready``:

.. code-block:: text

   0.19 core_clk dump_ready -> u_core.u_stream.out_data[11]$_DFFE_PN0P_
   1.11 asynchronous u_core.u_core_reset_sync.stage2$_DFF_PN0_ -> u_core.g_channel[3].g_reset_release.u_release.release_n$_DFF_PN0_

The crossing check found 83 wires of 1 mm or more on the 2,000 worst paths,
the worst at 1.902 ns/mm (seven repeaters over 1,351 um on a register read
from channel 8 to its column's merge, a path with slack to spare), within
the check's 2.0 ns/mm. The routed tree was 4.437 ns with 0.710 ns of skew,
over the 0.7 ns limit, its earliest sink again an SRAM clock pin.

4 Figures
=========

The runs are listed below. Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, extracted with the scaled rules where the run reached the
final stage, otherwise the flow's estimate at global route.

.. table:: Runs 50 to 54

   ===  ==================================  ========  ========  =========  ==========  ========
   Run  Change                              Placed    CTS       Routed     Recovery    Hold
   ===  ==================================  ========  ========  =========  ==========  ========
   47   before the read stages              +0.19     +0.53     -4.188     -0.72       +0.096
   50   read stages, reset release          +0.22     +0.67     -0.797     -0.64       +0.087
   51   dump and metric bus registers,      +0.75     +0.64     -0.062     +0.71       +0.048
        repeaters of 800 um
   52   planned repeaters don't-touch       -0.16     -0.41     -2.12 (e)  --          --
   53   setup repair removes no buffer      +0.04     -0.40     -2.13 (e)  --          --
   54   record bus registered at stream     +0.22     +0.66     +0.187     +1.11       +0.091
   ===  ==================================  ========  ========  =========  ==========  ========

(e) global-route estimate after detailed routing; the run was stopped there.

The sign-off command's slack, clock and electrical groups on run 51
(``--only slack,clocks,electrical``, 38 minutes) read the same setup figure
as the flow:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.062149 ns (at least 0), u_core.g_channel[0].u_channel.u_shape.fifo[31]$_DFFE_PP_/Q to u_core.u_stream.skid_data[20]$_DFFE_PN0P_/D; 2 of 54068 endpoints miss
   fail slew/func/ss_100C_1v60: 14 pins over; worst u_core.g_channel[7].u_channel.u_shape.u_port1_gate.u_cell/CLK 0.7981 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 256.36 ps (at most 150), u_core.g_channel[5].u_channel.local_dump_word[4]$_DFF_PN0_/CLK; 3565 of 25742 pins over

The routed tree of run 51 reached 4.371 ns with 0.716 ns of skew, over the
0.7 ns limit, its earliest sink being an SRAM clock pin (3.655 ns). The
clock tree is closed in the runs that follow.

5 Not checked
=============

Runs 52 and 53 were stopped after routing, so their extracted slack, tree
and sign-off figures were not taken. The crossing delays of run 51 were
measured on its 2,000 worst endpoints only.
