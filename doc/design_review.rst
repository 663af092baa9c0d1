.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

=========================
Heze-SQM design review
=========================

1 Findings
==========

The table below records the result of reviews of the plan against the
requirements, made before design work. Each row is a fault shown with a
failing case. Rows R1 to R13 come from a first set of readings, rows S1 to S4
from a second review of the plan, and rows T1 to T6 from a review of the
output stage, the channel gate's reset and the clock tree when they
changed before freeze. Every case held for the plan, and
each was fixed as stated, except R13, whose rule stands. Bench runs are named
by their plusarg (``+test=NAME``). Section numbers refer to the Heze-SQM
specification.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Bin sums keep the navigation data sign. Over a 40-epoch interval with a
       bit change at epoch 20, every bin cancels to noise.
     - high
     - The binned sample is negated by the stored sign of the channel's prompt
       I sum, in the mixed-sample register (section 3.4).
     - Bench run ``databits``
   * - R2
     - Ratios in Q1.15 overflow. For a 0.047-chip pair the sum ratio is 0.977
       on a clean signal, and noise at 45 dB-Hz takes it past 1 in about one
       dump in nine. A prompt of zero divides by zero.
     - high
     - Q2.14 with saturation, a flag for each saturated value, and a flag for
       a prompt below a programmed minimum (zero included), for which no test
       is judged.
     - Bench run ``ratios``
   * - R3
     - An allowance of 2% banned cells (1,780 instances) costs 6 to 14% of the
       instances to replace, against the ECO limit of 4%. The 24:1 tap
       readout alone maps to about 2,300 mux4.
     - high
     - The changed share counts removed, added, resized and moved cells.
       Banned instances stay at 0.5% or less in the frozen design, wide
       selects are AND-OR, hold repair uses buffers, and the projected ECO
       cost stays under 3% (section 13).
     - ECO headroom count on the first full pass's routed database
   * - R4
     - With a free-running port-1 clock each SRAM draws about 5.7 mW (13.8 pJ
       on every edge of both port clocks), against the budget of 3 mW.
     - medium
     - Port 1 has a separate clock gate, open only during a drain
       (section 8.3).
     - Power and IR in sign-off, on the workload run's activity
   * - R5
     - Tap offsets in 1/128 chip cannot set a 0.05-chip spacing. Offsets of 3
       give 0.047 chip and offsets of 4 give 0.0625.
     - medium
     - 13-bit offsets in 1/2048 chip, where 0.05 chip is 51 steps either way.
     - Bench runs ``spacing`` and ``golden``
   * - R6
     - A prompt and six pairs need thirteen taps. The sixth pair must reuse a
       tap, and its difference ratio is not zero on a clean signal.
     - medium
     - Up to five pairs and a programmed prompt tap.
     - Bench runs ``ratios`` and ``golden``
   * - R7
     - With ``dump_ready`` held low, undrained words gather samples interval
       after interval and wrap after 585 epochs. A stall across an epoch end
       mixes two epochs in one dump record.
     - medium
     - Binning stops while a drain is overdue, with the dropped samples
       counted, so a word holds at most two intervals of at most 256 epochs.
       The dump copy is skipped and counted while the last dump is unsent.
     - Bench run ``stall``
   * - R8
     - A channel enabled again while its drain waits is scrubbed with the
       drained interval's tag, and the drain sends 512 zeros as valid sums. A
       drain on the gated clock can freeze an open record and stop the
       stream.
     - medium
     - The drain and the port-1 gate run on the ungated clock. The scrub of an
       enable waits for the drain. The collision check counts only real port-0
       writes.
     - Bench run ``reenable``
   * - R9
     - A core reset in the middle of a 513-word record leaves it without
       ``dump_last``, and the sink joins two records under one header.
     - medium
     - Headers carry type, channel and length. A reset cuts the record short,
       and the sink drops a record whose length disagrees (completed by S3).
     - Bench run ``resets``
   * - R10
     - A write whose request reached the core just before ``presetn`` still
       lands, although the registers should stay unchanged. An access in the
       first pclk cycle after the core reset ends still gets
       ``apb_pslverr``.
     - medium
     - Request flops without reset, stable until the acknowledge, so at most
       the access in flight completes. The error window is stated in pclk
       edges in the Heze-SQM interface, section 8.
     - Bench runs ``resets`` and ``apb``
   * - R11
     - Fixed row heights fit the outline only if cells average 15.8 um2 or
       more. At 12.5 um2 the stack is 74 um too tall.
     - medium
     - Row heights and column widths are derived from the outline fixed at
       RTL freeze (section 9.4).
     - Floorplan check
   * - R12
     - A tree rooted at the centre needs about 5 mm of clock wire, 3.9 to
       4.5 ns of insertion delay, and 4.1 to 4.7 ns after the kit update.
     - medium
     - A spine and ribs from the corner, padded only into the skew window,
       on met4 and met3 at double width. 4.0 ns and 0.5 ns are planned
       before the update (section 11).
     - Insertion and skew script, on every routed layout and on the ECO
       database
   * - R13
     - On the planning estimates 11 channels (82,250 cells) lie nearer 84,000
       than 12 (89,200), which leaves a hole in a four-by-three array.
     - medium
     - None to the rule, since 6 to 14 channels are accepted. The tile array
       and the clock tree follow ``NUM_CHANNELS``.
     - Cell count per unit of the first synthesis, in the run records.
       Floorplan check
   * - S1
     - With one-epoch intervals, the sink stalls the drain of interval N at
       word 300 and N + 1 ends. With the interval number at N + 2, the
       refresh clears and retags words 0 to 299, which hold the only copy of
       N + 1's sums. N + 1's record then sends zeros for them, and nothing is
       counted as dropped.
     - high
     - While a drain is overdue, the interval number used by updates and the
       refresh stays at the closed interval until its drain starts, so the
       refresh adds zero and keeps its tags (section 4.8).
     - Bench run ``stall``
   * - S2
     - With 100-epoch intervals, the sink stalls for 25 epochs, so every
       dump copy is skipped, while the data bit is negative for 20 of them.
       The bins keep the sign of the last copied dump, subtract all 20
       epochs, and reach 60% of full amplitude with nothing counted as
       dropped.
     - medium
     - The data sign is stored at every epoch end, also when the dump copy
       is skipped (section 3.4).
     - Bench run ``databits``
   * - S3
     - A core reset cuts a bin record after 488 of its 513 words. The first
       record after the channel is enabled again is a 25-word dump, and
       488 + 25 agrees with the bin header, so the sink accepts a bin record
       that ends in a dump.
     - medium
     - A ``dump_first`` output marks every header, and a sink discards an open
       record when it sees it (section 6.4).
     - Bench run ``resets``
   * - S4
     - A dump waits behind another channel's bin record when its channel is
       disabled. Its pending flag, on the gated clock, cannot clear after the
       send, so the same dump is sent again and again and, going first,
       blocks the ratio and bin records of every channel.
     - high
     - The dump-pending and metric-pending flags run on the ungated clock,
       and a dump waiting at disable is sent once (section 6.5).
     - Bench run ``reenable``
   * - T1
     - A sink raises ``dump_ready`` only while ``dump_valid`` is 1, which
       the Heze-SQM interface, section 5.1, allows. Section 6.2 said that
       the arbiter sees ``dump_ready`` one clock later through a flop, which
       reads as if it sent only on the flopped ready, so the stream would
       hang after a reset or at the first gap between records.
     - medium
     - The plan's wording, not the design: the sequencer sends whenever the
       skid register is empty, without waiting for ``dump_ready``. Section
       6.2 now says so, and that data and flags carry no meaning while
       ``dump_valid`` is 0.
     - Not covered by a bench run of its own: the bench's sink does not
       wait for ``dump_valid``
   * - T2
     - A sink stalls 5,000 clocks on the last word of a dump, longer than an
       epoch of 4,092 clocks. The plan did not say when a dump counts as
       sent, so the next copy could be made with ``DUMP_SKIP`` left at 0,
       or the wrong channel cleared.
     - low
     - Section 6.2 now states that a dump counts as sent when its last word
       is taken at the port, and that its channel stays out of the dump
       arbitration until then.
     - Not covered by a run of its own
   * - T3
     - The first APB write after a core reset that sets
       ``CH_CTRL.ENABLE`` reaches the core about 5 to 9 core clocks after
       the release, while the scrub after reset has about 500 clocks left.
       Neither document says whether the running scrub restarts or counts
       as the enable's scrub.
     - low
     - The running scrub stops and the enable's scrub restarts at word 0
       and writes all 512 words; section 4.5 and the interface's
       enable section and table of meeting requests now say so.
     - Scrub restart check (``make scrub``), early and mid-scrub enable
   * - T4
     - Balancing within 0.15 ns of a target below the latest branch, plus
       the placement estimates' error of up to 0.4 ns on single branches,
       can put the skew past 0.7 ns.
     - medium
     - The target is the latest branch again (section 11.3), and skew is
       measured on the extracted routed layout. A target 0.15 ns early was
       run (run 27) and gave 0.445 ns of skew.
     - Insertion and skew script on every routed layout
   * - T5
     - Section 11.1 said that no trunk net is longer than about 1.2 mm, but
       the spine runs about 2.1 mm from the pin to the north strip's rib
       driver, so its far taps come later than the section said.
     - medium
     - Section 11.1 now gives the spine's length and the far taps at 2.1 to
       2.3 ns.
     - Stage listing of the insertion and skew script
   * - T6
     - The budget table of section 11.4 was a placeholder, and 4.438 ns of
       insertion times 1.06 for the kit update is 4.70 ns, over 4.5 ns.
     - high
     - The table now holds measured figures of the frozen layout and of the
       kit-update preview. The frozen layout's insertion is lower (section
       11.4), and the ECO may take pads out of late branches.
     - Insertion and skew script on the frozen layout, the preview and the
       ECO layout

2 Parts found sound
===================

The same reviews checked the following parts and found them sound. Each is
listed below with the run or script that covers it.

.. list-table:: Parts found sound
   :header-rows: 1
   :widths: 55 45

   * - Part
     - Covered by
   * - Port-0 windows of four edges against the macro's behaviour
     - Bench run ``samples``, and the SRAM model's collision check in every
       bench run
   * - Each sample counted once across the drain
     - Bench runs ``workload`` and ``stall``
   * - Refresh against the 6-bit tag
     - Bench run ``stall``
   * - Sample to bin write of 6 cycles
     - Latency probe
   * - SRAM read path after the falling edge (about 3.3 ns of slack,
       estimated)
     - Sign-off timing at the slow corner
   * - One-cycle bin update (2 to 2.7 ns of slack, estimated)
     - Sign-off timing at the slow corner
   * - Port budgets and pins per edge
     - Sign-off timing, floorplan check
   * - Stream and divider loads
     - Bench run ``workload``
   * - Scan chain lengths
     - Floorplan check, scan shift simulation
   * - Size of the sign-off run
     - First synthesis cell count against the locked cell ceiling

3 Twelve-channel level
======================

The plan of the twelve-channel level was read against the requirements and
release 1.0's measured figures, hunting faults against the budgets, at the
limits and across mode changes (D1 to D4). Its floorplan and clock plan, as
specified in section 15 of the specification, were then reviewed from the
specification alone before routing, by a reviewer who had no part in them
(D5 to D13). The read stages, the reset release and the repeater plan of
specification sections 15.5 to 15.7 were reviewed the same way, from the
specification and the interface specification alone, by a reviewer who had
no part in them (D14 to D27). D28 is a figure that the switch-off check
of the metric unit measured. Each row is a fault shown with a failing
case. Run numbers refer to the run table.

.. list-table:: Review findings, twelve-channel level
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A trunk of stages of at most 1 mm needs six ``clkbuf_16`` stages over
       5.7 mm. Release 1.0 measured 0.55 to 0.8 ns a stage whatever its
       length, so the far tap comes about 3.5 ns after the pin and insertion
       is at least 5.0 ns.
     - high
     - Three long trunk stages from the pin, driven harder for the longer
       wire. A trial tree on the first placement gives the stage table
       before routing (section 15.4).
     - Trial trees, runs 39 to 43; insertion and skew script on each routed
       layout
   * - D2
     - Gate and leaf budgets of 0.5 and 1.0 ns leave out the update and
       release 1.0's 0.4 ns of balance error, so the tree lands near 4.68 ns.
     - high
     - Every stage at release 1.0's figure times 1.06, two leaf levels, no
       pad on the latest branch and a 0.4 ns reserve, 4.2 ns planned.
     - Same as D1
   * - D3
     - A north strip at its 40 um minimum would be 91% full against the
       half-full rule.
     - low
     - The strip is derived by its rules. Its bus term sets it at 108.1 um.
     - Floorplan check
   * - D4
     - A ceiling of 217,000 cells lets the size check pass up to 325,500
       synthesized cells, beyond what the sign-off machine fits.
     - low
     - Not taken. The ceiling is twice the level's estimate, because
       synthesis settings alone move the count by half. The first synthesis
       gave 109,346 cells.
     - First synthesis cell count, run 38
   * - D5
     - The channel width 135.2 um and the far tap of a four-by-three array
       (0.15 mm nearer the pin) do not follow from the stated figures. The
       far tap moves only 0.04 mm.
     - low
     - The channels are floored to the site and the east channel takes the
       rest (135.24 and 135.70 um). The far-tap figure is corrected.
     - Floorplan check
   * - D6
     - The trunk budget of 2.5 ns is not 2.08 ns times 1.06 (2.20 ns), and
       the trial's trunk figure ends at the gate pin, not at the segment
       buffer as release 1.0's does. On the same boundary the gate stage is
       0.62 ns against 0.53 ns.
     - medium
     - The trunk budget also scales with the 15% wider outline (2.08 x 1.06
       x 1.15 = 2.54 ns). The stage table is given on release 1.0's
       boundaries.
     - Stage tables in section 15.4
   * - D7
     - The trial tree is over budget in every stage, by 0.18 ns in all, and
       leaves 0.19 ns to the plan against up to 0.4 ns of estimate error.
     - medium
     - The tree is judged on the routed layout under the scaled extraction,
       and the clock trim takes pads out of branches later than 4.2 ns after
       routing.
     - Insertion and skew script on runs 44 and 45
   * - D8
     - If the trial figures leave out the 5% late derate or estimate clock
       wires without the update, 4.007 ns becomes about 4.2 ns, and with the
       estimate error 4.61 ns, over the limit.
     - high
     - The script applies the constraints' derates, and clock wires are
       estimated on met3 with the update's capacitance. Both are stated.
     - Insertion and skew script on runs 44 and 45
   * - D9
     - A skew of 0.468 ns at placement leaves 0.23 ns to the limit. One
       branch 0.4 ns early gives 0.87 ns. The SRAM twins come 0.17 ns before
       the registers of their branch, which the balance does not see.
     - high
     - Not fixed before routing; the routed skew decides (runs 44 and 45).
     - Insertion and skew script on runs 44 and 45
   * - D10
     - With a 0.3 ns window and pads of 0.2 to 0.35 ns, a branch 0.31 ns
       early gets a pad and ends up to 0.05 ns after the latest.
     - medium
     - Accepted at placement. After routing the clock trim takes pads out of
       branches later than 4.2 ns.
     - Clock trim of each routed layout
   * - D11
     - The early SRAM twin costs the port-0 update path 0.47 ns that its
       budget of section 8.2 does not hold.
     - low
     - Not changed. The path is timed at every corner.
     - Sign-off timing
   * - D12
     - Without delay cells, hold between two branches of one tile 0.3 ns
       apart could need 14,000 to 21,000 buffers.
     - medium
     - Measured instead: hold repair after the trial tree added 48 buffers
       at the fast corner.
     - Flow's hold repair counts; sign-off hold at ff_n40C_1v95
   * - D13
     - Reset recovery of +0.56 ns at placement fails with the capture branch
       0.4 ns early and the synchronizer's 0.4 ns late.
     - medium
     - Routed recovery into the stream missed by 0.72 ns (run 47). Each
       channel and shared unit now has a release flop one clock after the
       synchronizer (specification section 15.6).
     - Recovery +1.11 ns in run 54; bench probe
       ``regions_release_together``
   * - D14
     - No clock is named for the stage registers. On a channel's gated
       clock a disabled channel could take no write and answer no read, and
       a column register would block the other channels of its column.
     - high
     - Every stage register runs on the free-running core clock (section
       15.5 now says so).
     - Bench: every test sets up channels while they are disabled, and the
       register map check reads every register of all twelve channels while
       they are idle
   * - D15
     - With the bin select registered in the channel and the record fields
       not, the drain could learn of a stall one clock late and lose or
       repeat a word.
     - high
     - ``bin_ready`` is not staged, so a word is popped in the clock in which
       the stream takes it into a holding register, and the next only when
       the held one can be sent in that clock (section 15.5).
     - Bench runs with a random sink (15% of clocks not ready) and the
       stall tests, every bin word checked against the bench's own sums
   * - D16
     - A dump word that arrives three clocks after it is asked for may meet a
       full skid register.
     - medium
     - The index moves only when a word is sent, and the fetch register holds
       the word until then (section 15.5).
     - Bench probe ``dump_word_is_channel_word_of_index``; scoreboard
       comparison of every dump record
   * - D17
     - If a pending flag or its clear were staged, an epoch end could mix two
       epochs in one ratio record, or a dump could be granted twice.
     - high
     - No flag or clear is staged; the channel's dump registers are held
       until both ``metric_taken`` and ``dump_sent`` reach it (section 15.5).
     - Bench probe ``metric_read_takes_selected_tap_sum``; scoreboard checks
       of every ratio and dump record and of epoch numbers
   * - D18
     - Switching the metric unit off during a staged read leaves the outcome
       open.
     - medium
     - As at nine channels, the unit returns to IDLE and releases the
       channel; the write lands two clocks after its access.
     - Switch-off check (``make metric-off``), seven cases at both levels,
       own checks section 19
   * - D19
     - Throughput figures: the dump wait counted 12 other channels and 514
       words a bin record.
     - low
     - Corrected to 11 channels and 513 words (1,712 clocks, 7.2% load).
     - Specification section 15.5
   * - D20
     - Sections 2.3, 5 and the interface's APB timing give nine-channel
       latencies that the level changes.
     - low
     - Section 15.5 states that its table overrides them for the level; the
       integration notes give both levels.
     - Bench per-level latencies (register response, enable to scrub, first
       access after reset)
   * - D21
     - The stated 80,000 reset pins do not follow from the chain figures.
     - low
     - The level has 8,671 reset pins, counted from the netlist.
     - Specification section 15.6
   * - D22
     - Release at one edge needs recovery and removal met on all 17 legs, and
       the placement of the release flops is not stated.
     - medium
     - The release flops are placed in their own tile or unit region; static
       timing checks the legs at every corner.
     - Recovery in sign-off timing; bench probes ``regions_release_together``
       and ``regions_release_one_edge_after_synchronizer``
   * - D23
     - The release flops are not scanned and are unknown until reset is
       asserted in test mode.
     - medium
     - A test starts with ``core_rst_n`` asserted and one clock released
       (section 15.6). The chains stay balanced without them.
     - Scan shift of all 24 chains on the final netlist; floorplan check of
       chain balance
   * - D24
     - Reset values of the stage flops are not stated; an unknown select
       makes a whole column merge unknown.
     - high
     - Every stage register has an asynchronous reset to zero (section 15.5).
     - Four-state reset check (``xcheck``) on the level
   * - D25
     - No run shows the staged legs meeting the clock, and the repeater
       change is not described.
     - medium
     - Section 15.7 describes the repeaters; the routed runs give slack per
       path and the crossing check the delay per mm.
     - Runs 51 to 55; ``make check-crossings``
   * - D26
     - The figures of section 15.2 predate the stages.
     - low
     - The stages and release flops add about 1,300 flops; the count after
       them is given with the closed layout.
     - Unit count of each synthesis; floorplan check
   * - D27
     - The bit-identical claim names only ``READ_STAGE``.
     - low
     - Both parameters at 0 keep release 1.0's netlist (section 15.5).
     - SHA-256 of the nine-channel synthesis (1e4e77e8...) and the rebuilt
       release DEFs
   * - D28
     - A channel with five pairs takes 291 clocks in the metric unit at
       twelve channels, against the 290 that section 5 then allowed.
     - low
     - The read stages add 22 clocks to the 269 of the nine-channel unit.
       The limit is derived anew in section 5 from its reason, 14 channels
       with the idle clock between them in the 4,092 clocks of the shortest
       epoch, which gives 291 clocks; they take 4,088, and 12 take 3,504.
     - Switch-off check, which reports the figure without judging it

4 Power recovery of the twelve-channel level
============================================

The plan of release 2.1, which adds the stage clock gates of specification
section 15.9 to ``heze_sqm12``, was read against the requirements, the
signed-off specification and RTL and the figures of release 2.0, hunting
faults at the limits, on errors and at mode changes (P1 to P5), before the
RTL changed. The gating as then specified in section 15.9 was reviewed from
the specification and the interface specification alone, by a reviewer who
had no part in it (G1 to G7). Each row is a fault shown with a failing case,
and each changed the plan or the specification as stated.

.. list-table:: Review findings, power recovery
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A settings gate enabled with the channel gate's enable is closed for a
       disabled, idle channel, so writes made before the enable are lost and
       the workload hangs. The one-clock ``start`` pulse would stay set
       until the next write.
     - high
     - No new gate is ANDed with the channel gate. The settings gate's enable
       is the channel's registered write select, and ``enable`` and
       ``start`` stay on the free clock (section 15.9).
     - Bench runs ``workload``, ``reenable`` and ``apb``
   * - P2
     - One sample gate open for the step and the add passes two edges a
       sample, and three at the epoch end. Without hold selects the NCOs
       step twice a sample, the binned sample reloads before the bin update
       reads it, and the sums add the last sample twice and restart from it.
     - high
     - Separate step and accumulate gates, each enabled by its registers'
       load condition, the clear a load of the zero addend, and the sums
       cleared at the start before any sample (section 15.9).
     - Bench runs ``golden``, ``workload``, ``databits`` and ``resets``;
       four-state reset check (``xcheck``)
   * - P3
     - Behind a once-a-sample gate the C/A generator, which fills at two chips
       a clock for up to 514 clocks after a start, never finishes, and the
       carrier table misses a data-sign change at the epoch end.
     - high
     - The generators, window and fill counter and the 16 table flops stay
       on the channel gate (section 15.9).
     - Bench runs ``workload``, ``golden``, ``databits`` and ``reenable``
   * - P4
     - A metric unit gated to its working clocks leaves ``ratio_pending`` set
       after a record, so the stream resends it forever, and ``reg_rdata``
       keeps its last value.
     - high
     - ``reg_rdata``, ``metric_taken`` and ``ratio_pending`` stay on the free
       clock, and the register file is not gated (section 15.9).
     - Bench runs ``ratios``, ``stall`` and ``apb``; metric switch-off
       check
   * - P5
     - The first power estimate counted leakage twice and the SRAMs' 36 mW IR
       budget as recoverable, and assumed one edge in four where its gate
       passed two, so its low end missed its own 210 mW target.
     - medium
     - The 36 mW is stated as fixed, the per-stage gates restore one edge in
       four, and the estimate is refined by a census of register clock
       edges (section 15.10).
     - Register census and power by unit (run record 21)
   * - G1
     - The specification had the metric unit clear a channel's metric-pending
       flag when it has read the sums. The metric gate, enabled by those
       flags, would then stop the unit before its last divisions, and the
       record would wait for the next epoch end.
     - high
     - The flag is released after the channel's last ratio, as the unit has
       always done; sections 3.3 and 15.9 and the interface, section 4.3,
       now say so.
     - Bench runs ``ratios``, ``stall`` and ``workload``; metric switch-off
       check
   * - G2
     - The metric gate passes every clock in which any channel is pending, so
       a setting without its own write select would take the bus's held data
       at those clocks.
     - medium
     - The metric settings and sequencer keep their full selects, and the
       rule of section 15.9 says which registers keep them.
     - Bench runs ``apb`` and ``ratios``; equivalence of the netlists with
       the RTL
   * - G3
     - The metric gate's enable comes from the twelve channels across the die,
       not from registers beside the gate, so the tile gates' budget does not
       cover its gating check.
     - medium
     - The path is timed as a gating check with the rest, and its slack on
       the routed layout is given in run record 22.
     - Sign-off setup in both modes; crossing check of long wires
   * - G4
     - The placement of the new gates at the tap conflicted with section
       15.4, which stands every gate at the middle of its registers, and no
       clock figures were given for the gated tree.
     - medium
     - Section 15.9 states the placement of section 15.4; the routed
       insertion, skew and slews are given in run record 22.
     - Insertion and skew script on the routed layout
   * - G5
     - With the in-flight edge an isolated read costs two port-1 edges, so a
       very slow sink gives 1,024 edges a drain, not 513.
     - low
     - The bound is restated as 2.87 mW x (1 + 1,024 / T), within the budget
       above 22,600 clocks.
     - SRAM power check on the workload
   * - G6
     - ``sample_valid`` and ``accumulate`` were not defined, and read as the
       port's valid they would step the NCOs during the scrub.
     - low
     - Both are defined in section 15.9 as the channel's accepted sample and
       that sample a clock later.
     - Bench runs ``golden`` and ``workload``
   * - G7
     - A reference to a missing section, a register count left out, and a
       delay register whose clock was not stated.
     - low
     - Corrected; the delay register runs on the free clock.
     - Specification section 15.9
