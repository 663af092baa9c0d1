.. ===========================================================================
.. interface.rst
.. Ports, registers and records of Heze-SQM
.. ===========================================================================

=========================
Heze-SQM interface
=========================

1 Overview
==========

Heze-SQM is the signal-quality monitoring correlator of a GBAS ground
reference receiver. It takes one complex sample every fourth core clock,
correlates it in ``NUM_CHANNELS`` channels, bins it by chip shape into each
channel's SRAM, and sends correlator dumps, early/late ratio tests and bin
records on one 32-bit valid/ready stream. Software reaches all settings
through an APB4 port on its own clock. This document gives what is seen at
the ports and registers. Internal structure is in the Heze-SQM
specification.

``NUM_CHANNELS`` is a parameter of the top module ``heze_sqm``. Channel
numbers run from 0 to ``NUM_CHANNELS`` - 1.

2 Ports
=======

The ports are listed below by interface. Directions are seen from the
block.

.. table:: Ports

   ===================  =====  =====  ========  =============================================
   Port                 Dir    Width  Clock     Function
   ===================  =====  =====  ========  =============================================
   ``core_clk``         in     1      --        Core clock, 104 MHz
   ``core_rst_n``       in     1      async     Core reset, active low
   ``smp_valid``        in     1      core_clk  A sample is present
   ``smp_i``            in     4      core_clk  In-phase sample, two's complement
   ``smp_q``            in     4      core_clk  Quadrature sample, two's complement
   ``dump_valid``       out    1      core_clk  Stream word valid
   ``dump_data``        out    32     core_clk  Stream word
   ``dump_first``       out    1      core_clk  Word is a record header
   ``dump_last``        out    1      core_clk  Word is the last of its record
   ``dump_ready``       in     1      core_clk  Sink accepts the word
   ``pclk``             in     1      --        APB clock, 50 MHz, asynchronous to core_clk
   ``presetn``          in     1      async     APB reset, active low
   ``apb_psel``         in     1      pclk      APB select
   ``apb_penable``      in     1      pclk      APB enable
   ``apb_pwrite``       in     1      pclk      APB write
   ``apb_paddr``        in     12     pclk      APB byte address
   ``apb_pwdata``       in     32     pclk      APB write data
   ``apb_pstrb``        in     4      pclk      APB write strobes
   ``apb_pprot``        in     3      pclk      APB protection, ignored
   ``apb_prdata``       out    32     pclk      APB read data
   ``apb_pready``       out    1      pclk      APB ready
   ``apb_pslverr``      out    1      pclk      APB error
   ``test_mode``        in     1      static    Test mode, 0 in operation
   ``scan_en``          in     1      static    Scan shift enable, 0 in operation
   ``scan_in``          in     24     --        Scan chain inputs
   ``scan_out``         out    24     --        Scan chain outputs, tied low in the RTL
   ===================  =====  =====  ========  =============================================

Every output is driven from a register, except ``scan_out``.

3 Sample input
==============

A sample is taken at each rising edge of ``core_clk`` at which ``smp_valid``
is 1. Samples are expected every fourth clock. A sample that arrives less
than four clocks after the previous accepted one is ignored and counted in
``SAMPLE_SKIP``. Gaps longer than four clocks are allowed and change nothing
but the sample rate.

Each accepted sample is offered to every channel. A channel that is
disabled, scrubbing its SRAM or held by core reset ignores it.

The first bin write of a sample is at most 8 core clocks after the edge that
takes it at the port (6 in this design: the I word at edge 5, the Q word at
edge 6).

4 Processing per channel
========================

4.1 Carrier NCO and mixer
-------------------------

The carrier phase ``cp`` is a 32-bit accumulator. It is 0 when the channel
is enabled and advances by ``CARR_FREQ`` after each accepted sample, modulo
2^32. The sample uses the phase before the advance. Its top four bits
``k = cp[31:28]`` address a sine and cosine table of 4-bit signed values:

.. table:: Carrier table

   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   k    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
   cos  7   6   5   3   0   -3  -5  -6  -7  -6  -5  -3  0   3   5   6
   sin  0   3   5   6   7   6   5   3   0   -3  -5  -6  -7  -6  -5  -3
   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The mixed sample is ``mi = i*cos + q*sin`` and ``mq = q*cos - i*sin``, with
``i`` and ``q`` the port values. With this table each lies in -80 to 80,
well inside the 8-bit signed range.

4.2 Code NCO and C/A code
-------------------------

The code phase ``ph`` is a 32-bit fraction of a chip, and ``chip`` is the
prompt chip number, 0 to 1022. At enable, ``chip`` is ``CODE_START.CHIP``
and ``ph`` is ``CODE_START.PHASE`` x 2^16. After each accepted sample, ``ph``
advances by ``CODE_FREQ``; a carry out of bit 31 advances ``chip`` by one,
from 1022 to 0. The sample uses the state before the advance.

An epoch ends at the sample whose advance takes ``chip`` from 1022 to 0.
That sample is the last of the epoch.

The C/A code of the channel's PRN (``CH_CTRL.PRN`` + 1, 1 to 32) is the
standard GPS L1 C/A Gold code, G1 xor the delayed G2, with chip 0 the chip
at which G1 and G2 both hold all ones. Chip value ``c(n)`` is +1 for code bit
0 and -1 for code bit 1.

4.3 Correlator taps
-------------------

A channel has twelve taps, 0 to 11. Tap ``t`` has a signed 13-bit offset
``o(t)`` in units of 1/2048 chip. For a sample at prompt chip ``chip`` and
phase ``ph``, the tap position is ``p = ph[31:21] + o(t)`` (in 1/2048 chip,
with ``ph[31:21]`` read as 0 to 2047) and the tap's replica chip is
``c((chip + floor(p / 2048)) mod 1023)``. Offsets from -4096 to 4095 are
accepted; -2048 to 2048 (one chip either way) is the intended range.

Each tap adds ``r*mi`` to its 24-bit I sum and ``r*mq`` to its Q sum, where
``r`` is its replica chip. Sums wrap modulo 2^24.

At the end of each epoch the twelve I and Q sums, including the epoch's last
sample, are copied to the dump registers, and the sums restart from zero
with the next sample. The copy is skipped, and ``DUMP_SKIP`` counted, while
the previous dump record is still unsent, or, while ratio records are
enabled, not yet released by the metric unit after its last ratio. Every
dump copy raises a dump record and, when ``METRIC_CTRL.ENABLE`` is 1, a
ratio record, unless ENABLE is cleared before that record is complete.

4.4 Data sign
-------------

At the end of every epoch, whether or not the dump copy is made, the sign of
the finished I sum of the prompt tap (``METRIC_CTRL.PROMPT``) is stored,
whether or not ratio records are enabled. A sum of zero, and a prompt tap
number of 12 to 15, count as positive. The binned sample is ``mi`` or ``mq``
negated when that stored sign is negative. It is positive after enable. The first epoch after a navigation data bit
change is therefore binned with the old sign.

4.5 Chip-shape bins
-------------------

A sample is binned when its nearest chip boundary is a code transition. With
``h = ph[31:25]`` (0 to 127):

- for ``h`` below 64 the nearest boundary lies between chips ``chip`` - 1 and
  ``chip``, and the bin is ``h + 64``;
- otherwise it lies between ``chip`` and ``chip`` + 1, and the bin is
  ``h - 64``.

Chip numbers wrap at 1023, so the boundary between chip 1022 and chip 0
counts. The boundary is a transition when the two chips differ. Its polarity
is rising (0) when the later chip is +1 and falling (1) when it is -1.

A binned sample adds its signed in-phase value to word
``{polarity, 0, bin}`` and its quadrature value to word
``{polarity, 1, bin}`` of the channel's bin memory (512 words, address
bits 8, 7 and 6..0). A sample that is not binned changes no sum.

4.6 Intervals
-------------

Bins are collected over intervals of ``CH_CTRL.INTERVAL`` + 1 epochs (1 to
256). The first interval starts when the channel is enabled and numbered 0.
An interval ends at the end of its last epoch. Its bins are then drained and
sent as one bin record, while the next interval collects.

Each sample is counted in exactly one interval: the one open when the sample
is taken, or, when its word has not yet been drained at that time, the
interval being drained. Its total over all bin records equals its total over
the samples.

When an interval ends while the previous one is still draining, binning
stops: samples are still correlated, but not binned, and every accepted
sample is counted in ``BIN_DROP``. The ended interval keeps its sums. When
the running drain finishes, the ended interval is drained, the next interval
opens, and binning resumes. An interval that opens in the middle of an
epoch counts that partial epoch as its first. No bin word ever holds samples of more than two intervals.

4.7 Enable and disable
----------------------

Writing ``CH_CTRL.ENABLE`` from 0 to 1 clears the channel's counters, its
epoch and interval numbers and its tap sums, loads the NCOs, and starts a
scrub of its bin memory, which takes 512 clocks. Samples are ignored until
the scrub ends. When a drain of the channel is running, the scrub waits for
it to finish. SCRUBBING is 1 from the enable until the scrub ends, also
while it waits for the drain. An enable that arrives while the scrub after
core reset still runs stops that scrub and starts its own at word 0, so the
channel takes its first sample 512 clocks or more after the enable in every
case.

Writing ``CH_CTRL.ENABLE`` to 0 stops the channel. Samples already accepted
finish their bin updates, and no later sample is taken. The open interval
and epoch are discarded, and so is a closed interval whose drain has not
started. A drain that is running finishes and its record is sent. A dump record that is waiting is sent once. Other settings of a
disabled channel may be written at any time and take effect at enable.

5 Stream
========

5.1 Handshake
-------------

A word is transferred at each rising edge of ``core_clk`` at which
``dump_valid`` and ``dump_ready`` are both 1. While ``dump_valid`` is 1 and
``dump_ready`` is 0, the word and its flags hold. ``dump_ready`` may change
at any edge. During core reset ``dump_valid`` is 0.

5.2 Records
-----------

A record is one header word followed by its payload. ``dump_first`` is 1 on
the header and ``dump_last`` on the last payload word. Records are never
interleaved. The header is laid out as follows.

.. table:: Header word

   ======  ==========  ==================================================
   Bits    Field       Meaning
   ======  ==========  ==================================================
   31:30   TYPE        0 dump, 1 ratio, 2 bin
   29:26   CHANNEL     Channel number
   25:16   LENGTH      Payload words: 24 dump, 7 ratio, 512 bin
   15:0    NUMBER      Epoch number (dump, ratio) or interval number (bin)
   ======  ==========  ==================================================

The epoch number of a dump is the count of epochs ended since enable, less
one, modulo 2^16: the first dump carries 0. The interval number is modulo
2^16.

The payload words of each record type are listed below. Every sum is
sign-extended to 32 bits.

.. table:: Payloads

   ======  ===========  ===========================================================
   Type    Word         Content
   ======  ===========  ===========================================================
   dump    1 + 2t       I sum of tap t (24 bits), t = 0 to 11
   dump    2 + 2t       Q sum of tap t (24 bits)
   ratio   1            I sum of the prompt tap (24 bits)
   ratio   2 + k        Pair k, k = 0 to 4: bits 31:16 difference ratio, 15:0 sum ratio
   ratio   7            Flags
   bin     1 + a        Word a of the bin memory, a = 0 to 511: its sum (26 bits)
   ======  ===========  ===========================================================

A bin word whose sum belongs to another interval than the record's is sent as
zero.

5.3 Order
---------

Records of one channel are sent in the order in which they were raised, by
type: each ratio record after its dump record, bin records in interval order.
Among waiting records, a dump is sent first, then a ratio record, then a bin
record. Among channels with records of the same type, the order is free
(round robin in this design). A sink may not rely on it.

5.4 Reset of the stream
-----------------------

A core reset may end a record before its last word. A sink must discard an
open record when it sees ``dump_first``, or when the number of words up to
``dump_last`` disagrees with LENGTH. After a core reset, the first word sent
is a header.

6 Ratio tests
=============

At each dump record of a channel, while ``METRIC_CTRL.ENABLE`` is 1, the
metric unit reads the I sums of the prompt tap ``P`` and of each enabled pair
k (early tap ``E``, late tap ``L``) and forms two values in Q2.14 (16 bits,
-2 to 2 - 2^-14):

- difference ratio ``D = trunc((E - L) * 2^14 / P)``;
- sum ratio ``S = trunc((E + L) * 2^13 / P)``.

``trunc`` rounds toward zero. A value below -32768 or above 32767 is
saturated to that end and its saturation flag is set. A test fails when
``|value - EXPECT| > THRESH``, with the saturated value.

When ``|P|`` is less than ``METRIC_MIN_PROMPT`` or ``P`` is 0, only the
low-prompt flag is set, and every ratio is sent as zero. Word 1 still
carries ``P``. A disabled pair
sends zero values and no flag.

.. table:: Flag word

   ======  ===========================================
   Bits    Meaning
   ======  ===========================================
   4:0     Difference test failed, pair 4 to 0
   9:5     Sum test failed, pair 4 to 0
   14:10   Difference ratio saturated, pair 4 to 0
   19:15   Sum ratio saturated, pair 4 to 0
   20      Prompt below the minimum
   31:21   0
   ======  ===========================================

7 APB port
==========

7.1 Transfers
-------------

The port is an APB4 completer. Addresses are byte addresses of 32-bit
registers; ``apb_paddr[1:0]`` is ignored. Writes honour ``apb_pstrb`` byte by
byte. ``apb_pprot`` is ignored. A transfer waits in its access phase with
``apb_pready`` at 0 until the core domain has made it, then completes with
one cycle of ``apb_pready`` at 1. At 50 MHz ``pclk`` and 104 MHz ``core_clk``
an isolated transfer takes 8 ``pclk`` cycles from its setup phase to its
completion (9 in ``heze_sqm12``), and one that starts right after another
takes up to 9 (10). ``pclk`` may run at any frequency up to 50 MHz and may
stop between transfers.

A transfer completes with ``apb_pslverr`` at 1, and no effect, when its
address is not mapped, when it writes a read-only register whatever
``apb_pstrb``, or when the core is in reset (section 8). A read with an
error returns zero. Reads have no side effects. A write takes effect in the
core domain before the transfer completes, and is used from the next
accepted sample on.

7.2 Registers
-------------

Every register resets to 0, and every field not listed reads 0. Global
registers are listed first.

.. table:: Global registers

   =======  ==================  ====  =========================================
   Address  Name                Type  Fields
   =======  ==================  ====  =========================================
   0x000    ID                  RO    31:16 0x5351, 7:0 ``NUM_CHANNELS``
   0x004    SAMPLE_SKIP         RO    15:0 samples ignored for early arrival,
                                      saturates at 0xFFFF, cleared by core
                                      reset only
   0x010    METRIC_CTRL         RW    0 ENABLE, 11:8 PROMPT tap
   0x014    METRIC_MIN_PROMPT   RW    23:0 minimum prompt magnitude
   0x020    PAIR0_TAPS          RW    3:0 early tap, 11:8 late tap, 31 ENABLE
   0x024    PAIR0_DIFF          RW    15:0 EXPECT (Q2.14, signed), 31:16 THRESH
   0x028    PAIR0_SUM           RW    15:0 EXPECT (Q2.14, signed), 31:16 THRESH
   0x030+   PAIR1 to PAIR4      RW    as pair 0, at 0x10 steps
   =======  ==================  ====  =========================================

Pair k lies at 0x020 + 0x10 k, for k
from 0 to 4. THRESH is unsigned. Tap numbers 12 to 15 select no tap and read
as a zero sum.

Channel c has its registers at 0x400 + 0x40 c.

.. table:: Channel registers

   ======  ==============  ====  =====================================================
   Offset  Name            Type  Fields
   ======  ==============  ====  =====================================================
   0x00    CH_CTRL         RW    0 ENABLE, 12:8 PRN - 1, 23:16 INTERVAL (epochs - 1)
   0x04    CARR_FREQ       RW    31:0 carrier phase step per sample
   0x08    CODE_FREQ       RW    31:0 code phase step per sample, in 2^-32 chip
   0x0C    CODE_START      RW    9:0 CHIP (0 to 1022), 31:16 PHASE
   0x10    TAP01           RW    12:0 offset of tap 0, 28:16 offset of tap 1
   0x14    TAP23           RW    taps 2 and 3, as above
   0x18    TAP45           RW    taps 4 and 5
   0x1C    TAP67           RW    taps 6 and 7
   0x20    TAP89           RW    taps 8 and 9
   0x24    TAP1011         RW    taps 10 and 11
   0x28    STATUS          RO    0 enabled, 1 scrubbing, 2 draining, 3 drain overdue,
                                 21:16 open interval number (6 bits), kept after
                                 disable until the next enable
   0x2C    EPOCH           RO    15:0 epochs ended since enable, modulo 2^16
   0x30    DUMP_SKIP       RO    15:0 dump copies skipped
   0x34    BIN_DROP        RO    15:0 samples not binned while a drain was overdue
   ======  ==============  ====  =====================================================

DUMP_SKIP and BIN_DROP saturate at 0xFFFF and clear at enable. A CHIP above
1022 is taken as 1022 and reads back as written. Channel addresses beyond
``NUM_CHANNELS`` are not mapped.

8 Resets
========

8.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``core_clk``. While it is asserted, and for the two core
clocks of its release (three in ``heze_sqm12``):

- every register of the core domain returns to its reset value, so every
  channel is disabled and the metric unit is off;
- ``dump_valid`` is 0, and a record being sent is cut short;
- samples are ignored.

After release, each bin memory is scrubbed once (512 clocks).

On the APB side, the core reset window starts at the third rising edge of
``pclk`` after ``core_rst_n`` falls and lasts up to the fourth rising edge of
``pclk`` after it rises. A transfer whose setup phase is sampled in that
window (``apb_psel`` at 1 and ``apb_penable`` at 0 at that edge) completes in
its first access cycle with ``apb_pslverr`` at 1 and has no effect. A
transfer whose setup phase is sampled at or after the fifth rising edge of
``pclk`` after ``core_rst_n`` rises, that is one that starts in the first
cycle after the window, is made normally. A transfer that was waiting when
the core reset arrived, or whose setup phase is sampled at the first or
second rising edge of ``pclk`` after ``core_rst_n`` falls, also completes
with ``apb_pslverr`` at 1. A waiting transfer whose ``apb_pready`` at 1 is
sampled at or before the third rising edge of ``pclk`` after the fall
completes normally instead, its access made before the reset. Whether its
write took effect is not defined, and the reset clears it in any case.
Where ``core_rst_n`` changes within the setup and hold window of a ``pclk``
edge, each of these edges can come one edge later.

8.2 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-stage
synchronizer on ``pclk``. While it is asserted, and up to the second rising
edge of ``pclk`` after it rises, ``apb_pready`` and ``apb_pslverr`` are 0 and
no transfer is accepted. The core domain keeps running with its registers
unchanged, except for at most one write: a write whose request had reached
the core domain before the reset is made. A transfer that is waiting when
the window ends, and one whose setup phase is sampled at or after the third
rising edge of ``pclk`` after ``presetn`` rises, is made normally. While
the core reset window holds, a transfer whose setup phase is sampled at the
third or fourth rising edge of ``pclk`` after ``presetn`` rises completes
with ``apb_pslverr`` at 1 by its third access cycle; it is made normally if
``core_rst_n`` rose before the first rising edge of ``pclk`` after
``presetn`` rose.

9 Test mode
===========

``test_mode`` and ``scan_en`` are 0 in operation. With ``test_mode`` at 1 the
reset synchronizers are bypassed, so the resets come straight from their
ports; the APB side's core reset window (section 8.1) then runs from the
third rising edge of ``pclk`` after ``core_rst_n`` falls up to the second
after it rises, both SRAM ports are deselected, and clock gates pass the
clock while ``scan_en`` is 1. Shift runs at 25 MHz on both clocks. Chains 0
to 22 hold core_clk flip-flops and chain 23 holds pclk flip-flops.

10 Outcomes of meeting requests
===============================

The following cases meet on one register, word or resource. Each outcome is
part of the interface.

.. table:: Meeting requests

   ===========================================  =============================================================
   Case                                         Outcome
   ===========================================  =============================================================
   APB write to CARR_FREQ, CODE_FREQ or a tap   The sample in the pipeline uses the old value, every later
   offset while the channel runs                sample the new one. An epoch in progress mixes both.
   APB write to INTERVAL while the channel      The interval in progress ends at once when its epoch
   runs                                         count already reaches or passes the new length, else
                                                at the epoch end at which it reaches it.
   APB write to CODE_START or PRN while the     No effect until the next enable.
   channel runs
   Bin update and drain read of one word in     The update decides: if the drain has read the word, the old
   one interval change                          sum belongs to the drained interval and the sample starts the
                                                new one; if not, the sample is added for the drained interval.
                                                At most five words (six in ``heze_sqm12``) have been read by
                                                the drain and not yet taken at the port, and a drain finishes
                                                no later than the clock in which its last word is taken.
   Drain read and update write of one word at   The drain waits one clock.
   one edge
   Refresh and update                           They never meet: the refresh takes only windows of samples
                                                that are not binned.
   Enable while the channel's drain runs        The scrub waits for the drain, which finishes and is sent.
   Enable while the scrub after core reset      That scrub stops, and the enable's scrub starts again at word
   runs                                         0 and takes all 512 clocks; SCRUBBING stays 1 until it ends.
   Disable while a dump record waits            The record is sent once.
   Dump copy while the last dump is unsent      The copy is skipped and DUMP_SKIP counted; the data sign is
                                                still stored.
   Interval end while the last drain runs       Binning stops and BIN_DROP counts, until the drain finishes.
   Records of several channels or types         Dump, then ratio, then bin; round robin among channels.
   APB write to a metric setting other than     The record may use the old value for some steps and the new
   ENABLE while a ratio record is computed      one for later steps. The unit reads PROMPT and
                                                METRIC_MIN_PROMPT at the start, then for pairs 0 to 4 in turn
                                                the pair's ENABLE and early tap, its late tap, its DIFF fields
                                                and its SUM fields.
   METRIC_CTRL.ENABLE cleared while a ratio     The record is dropped, and every pending ratio of the other
   record is computed                           channels with it. Records that are complete and wait for the
                                                stream are each sent once, while ENABLE is 0 or after it is
                                                set again.
   ===========================================  =============================================================
