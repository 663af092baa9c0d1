.. ===========================================================================
.. specification.rst
.. Structure, timing and layout of Heze-SQM
.. ===========================================================================

=======================
Heze-SQM specification
=======================

1 Design
========

Heze-SQM is the signal-quality monitoring correlator of a GBAS ground
reference receiver. It watches up to ``NUM_CHANNELS`` L1 C/A satellites for
multipath and evil-waveform distortion. The block is one flat level
(``heze_sqm``) on sky130hd with a 104 MHz core clock, about 84,000 standard
cells and one 512x32 SRAM per channel.

The ports, registers and records are specified in the Heze-SQM interface.
This document describes the structure behind them, its timing and its
physical design.

1.1 Data flow
-------------

A complex sample (4-bit I and Q) enters at the west edge every fourth core
clock and is broadcast to every channel. A channel mixes it to baseband with
its carrier NCO and correlates it against twelve taps of its C/A replica. The
tap sums are copied to dump registers at the end of each code epoch. The
mixed sample, with the navigation data sign removed, is also added into one
chip-shape bin of the channel's SRAM when its nearest chip boundary is a code
transition. At the end of each interval of epochs the channel drains its bins
through the SRAM's second port.

The metric unit reads each dump and forms the early/late ratio tests. Dumps,
ratio records and drained bins leave on one 32-bit valid/ready stream at the
north edge. Software reaches every setting through an APB4 port at the south
edge, on the APB clock.

1.2 Units
---------

The units are listed below with their planned sizes. The sizes are planning
estimates for 12 channels and are replaced by the first synthesis
(section 9.5).

.. table:: Units

   ======================================  ====================================  ===========  =============
   Unit                                    Module                                Instances    Planned cells
   ======================================  ====================================  ===========  =============
   Sample input and broadcast              ``sqm_sample_in``                     1            300
   Carrier NCO and mixer                   ``sqm_carrier_nco``                   per channel  700
   Code NCO and C/A generator              ``sqm_code_gen``                      per channel  600
   Correlator taps, 12 taps, I and Q       ``sqm_tap_bank``                      per channel  4,300
   Chip-shape accumulator and drain        ``sqm_shape_acc``                     per channel  900
   Channel registers                       ``sqm_channel_regs``                  per channel  450
   Metric unit and divider                 ``sqm_metric``                        1            2,500
   Stream arbiter and output stage         ``sqm_stream``                        1            1,500
   APB bridge and register file            ``sqm_apb_bridge``, ``sqm_regfile``   1            1,500
   ======================================  ====================================  ===========  =============

That is about 6,950 cells per channel and 5,800 shared. ``sqm_channel`` holds
one channel. The SRAM, the clock gates and the synchronizers are used only
through their wrappers ``sqm_sram_wrap``, ``sqm_clock_gate``, ``sqm_sync`` and
``sqm_reset_sync``.

1.3 Channel count
-----------------

``NUM_CHANNELS`` (N below) is a parameter of ``heze_sqm`` and may lie from 6
to 14. It is set once, at the first synthesis, to the value whose total cell
count lies nearest 84,000::

   N = round((84000 - S) / C), limited to 6 ... 14

where C is the cell count of one channel and S that of the shared units. The
SRAM count, the tile array (section 9) and the clock tree (section 11) follow
from N. On the planning estimates the rule gives 11. A value of 13 or 14
needs the check of section 9.4 before layout starts.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other. They are listed below
by mode. The clock names in the constraints are the port names.

.. table:: Clocks

   =====  ============  ==================  ==============  =================  ================
   Clock  Port          func                shift           Setup uncertainty  Hold uncertainty
   =====  ============  ==================  ==============  =================  ================
   Core   ``core_clk``  104 MHz (9.615 ns)  25 MHz (40 ns)  0.3 ns             0.05 ns
   APB    ``pclk``      50 MHz (20 ns)      25 MHz (40 ns)  0.6 ns             0.05 ns
   =====  ============  ==================  ==============  =================  ================

Setup and hold are met in both modes at the corners ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, with extracted parasitics and 5% early and
late derates on cells and nets. The SRAM has a typical view only and is
derated by 10% (section 8.2).

2.2 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 25 MHz. Scan capture runs at the functional
clocks and is timed in ``func``. There is no other mode.

2.3 Resets
----------

Each clock has an active-low reset, ``core_rst_n`` and ``presetn``. Each is
asserted asynchronously and released through a two-flop ``sqm_reset_sync`` in
that domain. In ``test_mode`` the synchronizer is bypassed, so the
reset comes straight from its port and is controlled by the tester. The core
reset also has a second synchronizer on ``pclk``, which holds the APB
error window of the Heze-SQM interface, section 8.1.

A reset of one domain alone behaves as follows.

* Core reset. Every core register returns to its reset value, so every
  channel is disabled and the metric unit is off. ``dump_valid`` is 0 and a
  record being sent is cut short. Samples are ignored. After release every
  bin memory is scrubbed once. On the APB side transfers end with
  ``apb_pslverr`` and have no effect as the Heze-SQM interface, section 8.1,
  gives.
* APB reset. ``apb_pready`` is 0 and no access is taken. The core keeps
  running with its registers unchanged. It completes at most the one access
  whose request it had already taken, because the request's address and data
  flops have no reset and hold their value until the acknowledge.

Control flops have asynchronous resets. Flops whose contents are qualified by
a handshake or a valid flag (request address and data, response data, dump
registers) have none.

2.4 Clock crossings
-------------------

Only the APB bridge crosses between ``core_clk`` and ``pclk``. The request
and the acknowledge each pass a two-flop ``sqm_sync``, whose first stage
drives nothing but its second. The request's address, data, strobes and
write flag are held in pclk flops from the edge that raises the request
until the acknowledge is seen. The response's read data and error flag are
held in core flops from the edge that raises the acknowledge until the
request falls.

Every crossing path is bounded for setup to one core period, 9.615 ns, in
both directions, measured without clock latency, and has no hold check. The
synchronizer delays the request or the acknowledge by more than one period
of the receiving clock, so data within the bound have settled before they
are used. No crossing is covered by a blanket false path or a clock group.

2.5 Port budgets
----------------

Each interface has one edge of the block. Budgets count from the mean clock
arrival at the registers, and the minimum input and output delays are 0 ns.
Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs drive 10 fF. The
budgets and the time they leave inside the block are listed below.

.. table:: Port edges and budgets

   ==================  =================  ========  ========  =================  ===========
   Interface           Edge               Clock     Period    Outside (in, out)  Inside
   ==================  =================  ========  ========  =================  ===========
   Sample input        west               core_clk  9.615 ns  4.3 ns             5.0 ns
   Dump stream         north              core_clk  9.615 ns  5.2 ns, 5.2 ns     4.1 ns
   APB                 south              pclk      20 ns     8 ns, 8 ns         11.4 ns
   Core clock, reset   southwest corner
   APB clock, reset    south, west end
   Test and scan       east               both      40 ns
   ==================  =================  ========  ========  =================  ===========

The inside figure is the period less the outside delay and the setup
uncertainty. Each interface is served by registers at that edge, and every
output except ``scan_out`` comes straight from a register. ``test_mode`` and
``scan_en`` are static in operation, and the scan ports are timed in shift
mode only.

3 Sample pipeline
=================

3.1 Sample input
----------------

The west input register captures ``smp_valid``, ``smp_i`` and ``smp_q`` at
every rising edge (edge 0 of the pipeline). A sample that arrives less than
four clocks after the previous accepted one is dropped and counted in
``SAMPLE_SKIP``, so the channels see samples at least four clocks apart.
The SRAM port schedule of section 4.2 depends on that spacing.

An accepted sample is registered in every channel's logic row at edge 1.
No logic stands between the west register and these broadcast registers,
because the wire crosses the die (about 3.4 mm to the east column).

3.2 Carrier and code
--------------------

The carrier NCO is a 32-bit phase accumulator that advances by
``CARR_FREQ`` once per sample. Its top four bits address a 16-entry sine and
cosine table of 4-bit values. The mixed sample (``I*cos + Q*sin`` and
``Q*cos - I*sin``) lies within plus or minus 112 and is registered as 8-bit
signed values at edge 2.

The code NCO is a 32-bit chip fraction. Its carry steps the C/A generator
(G1 and G2 shift registers, PRN 1 to 32 by register), which gives the chip
count 0 to 1022, the epoch strobe at the wrap from chip 1022 to chip 0, and a
window of the chips from prompt - 2 to prompt + 2. The bin address, the edge
polarity and the binned decision of the sample are registered at edge 2. The
arithmetic of both NCOs, the table and the bin rule are given in the
Heze-SQM interface, section 4.

3.3 Correlator taps
-------------------

Each of the twelve taps has a 13-bit signed offset from prompt in 1/2048
chip, so a 0.05-chip spacing (offsets of plus and minus 51) is set within
0.5%. A tap takes its replica chip from the chip window at the sample's
phase plus its offset, and adds the mixed sample into 24-bit I and Q
accumulators at edge 3.

At each epoch end the sums, including the epoch's last sample, are copied to
the dump registers and the accumulators restart with the next sample. The
copy raises the channel's dump-pending flag and, while ratio records are
enabled, its metric-pending flag. The stream clears the first when the dump
record has been sent, and the metric unit clears the second when it releases
the channel, after the channel's last ratio. While either flag is set, the next copy is skipped and counted in
``DUMP_SKIP``, so a dump record never mixes two epochs.

The sums wrap modulo 2^24. They cannot wrap while an epoch has fewer than
2^23 / 112 = 74,898 samples, that is at code rates above 355 kchip/s. At the
GPS code rate an epoch has 26,000 samples and the largest possible sum is
2.91 million, 35% of the range.

3.4 Data sign
-------------

At every epoch end the sign of the prompt tap's finished I sum
(``METRIC_CTRL.PROMPT``) is stored in a separate flop, whether or not the
dump copy is made. The binned sample is the mixed I or Q value, negated when
the stored sign is negative. The negation is made in the mixed-sample
register at edge 2, outside the one-cycle bin update. The stored sign is
positive after enable.

The sign is stored before the next sample reaches edge 2, since that sample
comes at least four clocks later. The first epoch after a navigation data bit
change is therefore binned with the old sign, and every other epoch with the
right one.

The sign is not taken from the dump registers. A sink that stalls for many
epochs makes the copies skip, and a sign taken from the last copy would then
be as old as the stall, so whole epochs would be subtracted with nothing
counted as dropped (Heze-SQM design review, S2).

3.5 Latency
-----------

The steps of one sample are listed below by rising edge, counted from the
edge that takes the sample at the port (edge 0).

.. table:: Sample pipeline

   ======  ==================================================================
   Edge    Step
   ======  ==================================================================
   0       Sample captured in the west input register
   1       Sample registered in each channel row (broadcast)
   2       Mixed sample, with the data sign, and bin address registered
   3       Tap accumulators updated, I word read on port 0 (W = 3)
   4       Q word read, I read data registered
   5       I word written, Q read data registered
   6       Q word written
   ======  ==================================================================

The last bin write of a sample is at edge 6, so the latency from sample to
bin write is 6 cycles, against the specification's limit of 8. The latency
probe measures it in simulation, from the edge that takes the sample at the
port to the edge at which port 0 registers the write of its Q word.

4 Bin memory
============

4.1 Words
---------

Each channel's SRAM holds 512 bin words. The address is {polarity, I or Q,
bin} (bits 8, 7 and 6 to 0), as in the Heze-SQM interface, section 4.5. The
word format is given below.

.. table:: Bin word

   ======  ======  ===================================================
   Bits    Field   Content
   ======  ======  ===================================================
   31:26   TAG     Interval number of the sum, modulo 64
   25:0    SUM     Signed sum of binned samples
   ======  ======  ===================================================

4.2 Port 0 schedule
-------------------

Port 0 carries every bin update, refresh and scrub write. Each accepted
sample owns a window of four consecutive rising edges, W to W + 3, with W at
its edge 3. The window is used as listed below.

.. table:: Port 0 window

   =======  ================  ==============================================
   Edge     Port 0            Update logic
   =======  ================  ==============================================
   W        read I word
   W + 1    read Q word       I read data registered, new I word formed
   W + 2    write I word      Q read data registered, new Q word formed
   W + 3    write Q word
   =======  ================  ==============================================

The SRAM returns read data after the falling edge, and the data are
registered at the next rising edge. The new word is then formed in one cycle,
from the registered read data to the SRAM's write pins: a tag compare, a
clear multiplexer and the 26-bit add. Everything else the update needs (the
signed sample value, the tags to compare with and the drained decision) is
prepared a cycle earlier. Section 8.2 gives the budget.

Samples are at least four clocks apart, so windows do not overlap and the next
window's reads see both writes. No forwarding is needed. Port 0 is idle, with
its chip select inactive, in clocks that belong to no window.

4.3 Update rule
---------------

An update adds a value s (the binned sample, or zero for the refresh) to a
word whose tag is T. In the rule below, U is the interval number that
updates use, which is the open interval in normal operation, and D is the
interval being drained, when a drain runs. A word counts as read when the
drain has read its address at an edge before the update's write edge. The
outcome of each case is listed below, and the first case that applies
decides. Tags are compared modulo 64.

.. table:: Update cases

   ============================  ===============================  ==================
   Case                          New word                         Sample counted in
   ============================  ===============================  ==================
   Drain running, word not read  SUM + s if T = D, else s; tag D  interval D
   T = U                         SUM + s, tag U                   interval U
   Any other                     s, tag U                         interval U
   ============================  ===============================  ==================

The drain reads addresses in rising order and never reads the address that
port 0 writes at the same edge, but waits one clock instead. Whether a word
has been read is therefore known in the compute cycle from the drain's next
address. The collision compare uses only edges at which port 0 really writes.

4.4 Refresh
-----------

The window of a sample that is not binned goes to the refresh. The refresh
makes the same read-modify-write with s = 0 on the next two addresses of a
free-running refresh pointer. It adds zero to a sum that is still to be sent,
or replaces a sum that has already been sent with zero, so it does not
change what any record carries.

The refresh keeps every tag within the intervals in use, so that the 6-bit
tag cannot alias. The C/A codes of PRN 1 to 32 have between 479 and 543 chip
boundaries per epoch that are not transitions. At any code rate of at most
one chip per sample, an epoch therefore holds at least about 479 unbinned
windows, while 256 windows sweep the whole memory. Every word is rewritten at
least once per epoch, and a tag needs 64 intervals of at least one epoch
each to wrap. Ignored samples make no window, but no epoch ends without
samples, so no tag ages meanwhile.

4.5 Scrub
---------

After a core reset, and each time a channel is enabled, a scrub writes all
512 words with a zero sum and tag 63, the tag of the interval before the
first. It writes the words in address order, from 0 to 511, one a clock on
port 0, and samples are ignored meanwhile.

A channel enabled while the scrub after core reset still runs does not count
that scrub as its own: the enable's start stops it and restarts the scrub at
word 0, which then writes all 512 words. The first APB write after the
release reaches the core some 15 clocks after it, when the scrub after reset
has about 500 clocks left, so the restart costs at most 512 clocks once after
reset and keeps one rule for every enable: a whole scrub lies between the
enable and the first binned sample.

When a channel is enabled while its drain runs, the scrub waits until the
drain has finished. A scrub under a running drain would overwrite the words
that the drain has yet to read, with a tag that can match the drained
interval's, and the drain would send zeros as valid sums (Heze-SQM design
review, R8).

4.6 Intervals and drain
-----------------------

An interval is ``CH_CTRL.INTERVAL`` + 1 epochs long (1 to 256). The first
interval after enable is numbered 0. When an interval ends and no drain is
running, its drain starts, the interval number advances, and U follows it.

The drain reads the 512 words in address order through port 1, one per clock
while the stream takes them, and stalls with the stream through a small
output buffer. It sends the sum of a word whose tag is D, sign-extended to 32
bits, and zero for any other tag. The words form one bin record (header and
512 words). The drain, its record state and the port-1 clock gate run on the
ungated clock, so a drain that is running when its channel is disabled
finishes and its record is sent.

4.7 Counting each sample once
-----------------------------

The update rule keeps an invariant. Every word's tag is U, or D, or the tag
of an interval whose drain has already read the word, and the scrub's tag
counts as such. It follows that each binned sample is counted in exactly one
record.

* A sample added under T = U stays in the word until U is drained, because
  later updates of the same interval only add to it. The drain of U starts
  after the write and cannot read the word at the write edge.
* A sample added while the drain of D runs and has not read the word is
  written with tag D, and is read later by that drain, which has not reached
  the word and waits if it meets the write. When T is not D, the old sum has
  already been sent, by the invariant, or is a scrub value, and s replaces it.
* In any other case the old sum has already been sent, by the invariant, or
  is a scrub value. The sample starts a new sum in U.

No sum is sent twice, because a word that a drain has read either keeps a tag
whose drain is over or is given tag U.

4.8 Drain overdue
-----------------

A drain is overdue when an interval C ends while the drain of the previous
interval is still running, for example under a long stall of the sink.
Binning then stops. Samples are still correlated, but each is counted in
``BIN_DROP`` instead of being binned, and every window goes to the refresh.

U stays at C, the closed interval, until the drain of C starts. The refresh
then adds zero to C's sums and keeps their tags. If U moved on to C + 1, the
refresh would treat the words that the running drain had already passed as
stale, and C's record would carry zeros for them, with no sample counted as
dropped (Heze-SQM design review, S1).

When the running drain finishes, the drain of C starts, the next interval
opens, U takes its number, and binning resumes. A sample reaches the
interval counter's epoch count two clocks after its binning decision. The
epoch end of a sample that was dropped as overdue is not counted, so an
interval that opens between the two starts with the next epoch, not with
an empty one that ends at once.

4.9 Sum range
-------------

A word holds samples of at most two intervals: its own, and the next one
while its drain has not yet reached it. A third cannot join, because the end
of the next interval makes the drain overdue and stops binning. With at most
one sample per bin for each transition, the largest sum is::

   2 x 256 epochs x 512 transitions x 112 = 29,360,128 < 2^25 = 33,554,432

so the 26-bit signed sum cannot overflow, with 12.5% to spare. The count of
512 bounds the transitions of one polarity in an epoch. The C/A codes of
PRN 1 to 32 have at most 272 (PRN 8 and 22), so real sums stay below half
the bound.

The bound requires the code phase to advance by at least one bin (1/128
chip) per sample, that is ``CODE_FREQ`` of at least 2^25 (203 kchip/s).
Slower code rates are outside the specified range.

5 Metric unit
=============

For each dump whose metric-pending flag is set, the metric unit reads the I
sums of the prompt tap and of up to five enabled early/late pairs. Five pairs
and the prompt need eleven of the twelve taps, so every pair can have separate
taps, which six pairs could not. For each pair it forms the difference ratio
and the sum ratio in Q2.14, compares them with the programmed expectations and
thresholds, and places a ratio record (header, prompt sum, five pair words,
flags) in a record slot for the stream. The arithmetic, the saturation and the
low-prompt rule are given in the Heze-SQM interface, section 6. Channels are
served in round robin. While ``METRIC_CTRL.ENABLE`` is 0 the unit raises no
record and clears any metric-pending flag at once.

Q2.14 covers the range from -2 to just under 2. The sum ratio of a 0.047-chip
pair is 0.977 on a clean signal, and noise takes it past 1 often enough that a
Q1.15 range would overflow.

One sequential divider serves every ratio of every channel. It divides
magnitudes and produces one quotient bit per clock, 17 bits per ratio (16
and one more to detect saturation), in 25 clocks with its setup and
compare. A channel's ten ratios take 269 clocks with five pairs, measured
by the switch-off check. A low prompt (including P = 0)
is detected before any division, and no ratio of that dump is divided.

The metric settings (``METRIC_CTRL``, ``METRIC_MIN_PROMPT`` and the pair
registers) are held in the metric unit, which drives the prompt tap number
and the enable bit to the channels. The register file decodes their
addresses, applies the error rule and passes each access on a narrow
register bus: a select, a write strobe, a 5-bit word index, and the write
data and strobes that it also drives to the channels. A write takes effect
one core clock after the access. Read data is returned from a register that
is loaded at the same edge as the channel read-back, so every register read
has the same latency.

The unit must serve 14 channels within the shortest epoch, 4,092 clocks at
a code rate of just under one chip per sample. It takes one idle clock
between channels, so a channel may take at most 4,092 / 14 - 1 = 291
clocks (the quotient rounded down). The nine-channel unit takes 269
clocks, and the twelve-channel unit, whose reads pass the read stages of
section 15.5, takes 291, so 14 channels would take 14 x 292 = 4,088 clocks
and leave 4 of the shortest epoch. At the GPS code rate an epoch is 104,000
clocks, and 12 channels keep the unit busy for about 3.4% of it.

That budget holds only if the computation never waits for the stream. A
finished ratio record therefore moves at once to one of ``RATIO_SLOTS``
record slots, and the unit starts the next pending channel in the next
clock. The stream sends slot 0 and the others move down. While
``dump_ready`` stays high, a ratio record is held back for at most a bin
record in progress and one dump record of every channel (section 6.1), that
is at most P = 528 + N x D clocks, with D the clocks of a dump record on the
stream (52, and 104 with the read stages, whose dump words take 4 clocks
each). In that time the unit finishes at most P / T + 1 channels, with T the
clocks of a channel with five pairs (270, and 292 with the read stages),
which gives the slots below.

.. table:: Ratio record slots

   ===========  ==========  ==========  =====
   Level        P (clocks)  T (clocks)  Slots
   ===========  ==========  ==========  =====
   9 channels   996         270         4
   12 channels  1,776       292         7
   14 channels  1,984       292         7
   ===========  ==========  ==========  =====

A channel with a low prompt or no enabled pair finishes in a few clocks, so
such channels can fill the slots early and the unit then waits for the
stream. It waits at most P once, and the channels left after it number at
most N minus the slots, so the last channel of 14 is released within
1,984 + 7 x 292 = 4,028 clocks of the epoch end, inside the shortest epoch.
Each slot holds 225 bits: channel, epoch, prompt sum, ten ratios and flags.

6 Stream
========

6.1 Arbitration
---------------

Records are dump (header and 24 sums), ratio (header and 7 words) and bin
(header and 512 words). Among waiting records, a dump goes first, then a
ratio record, then a bin record, with round robin among the channels of each
type. A record once started is sent to its last word. ``dump_first`` marks
every header and ``dump_last`` every last word. The header layout is given in
the Heze-SQM interface, section 5.2.

6.2 Output stage
----------------

The north output register drives ``dump_valid``, ``dump_data``,
``dump_first`` and ``dump_last``. A skid register stands behind it. The
sequencer sends a word whenever the skid register is empty, without waiting
for ``dump_ready``, so the output register fills while ``dump_valid`` is 0.
``dump_ready`` drives only the load enables of the two stages, and the
sequencer sees it one clock later, through the skid register's valid flag.
The word for the output register is chosen without ``dump_ready``, so the
register loads on every clock in which it is free. While ``dump_valid`` is 0
its data and flags carry no meaning. The skid register takes every word
that is sent, and is read only when it was sent in a clock in which the
sink stalled. The path from the port to the load enables has the 4.1 ns of
section 2.5.

A dump record counts as sent when its last word is taken at the port. Until
then its channel stays out of the dump arbitration, so a record that waits
in the output stages through a long stall is neither sent twice nor counted
as skipped.

6.3 Load
--------

At the GPS code rate, with 12 channels and one-epoch intervals, the stream
carries 12 x (25 + 8 + 513) = 6,552 words per 104,000 clocks, or 6.3% of its
capacity. A bin record occupies the stream for at least 513 clocks.

A dump record waits at most for one bin record and for the dump and ratio
records of the other channels, about 513 + 12 x 33 = 909 clocks. That is
well below the shortest epoch of 4,092 clocks, so while ``dump_ready`` stays
high the stream does not hold a dump long enough to make the next copy skip.
Near the fastest code rate, one-epoch intervals
give more bin words than the stream can carry. Drains then become overdue and
samples are counted as dropped, but no record carries a wrong value.

6.4 Records cut by reset
------------------------

A core reset drops ``dump_valid`` and cuts the record being sent, and the
first word after the reset is a header. A sink discards an open record when
it sees ``dump_first``, or when the number of words up to ``dump_last``
disagrees with the header's length. The length check alone is not enough. A
bin record cut after 488 of its 513 words, followed by a 25-word dump record,
adds up to 513 words and would pass it (Heze-SQM design review, S3).

6.5 Disable with a record waiting
---------------------------------

The dump-pending and metric-pending flags run on the ungated clock. A dump
that is waiting when its channel is disabled is sent once, and read once by
the metric unit, after which both flags clear. The dump registers keep their
values while the channel's clock is stopped.

On the gated clock the dump-pending flag could not clear after the send. The
same dump would be sent again and again, and since dumps go first, the ratio
and bin records of every channel would be held until the channel was enabled
again (Heze-SQM design review, S4).

7 APB bridge
============

The pclk side is an APB4 completer. It captures a request (address, write
data, strobes, write flag) in flops without reset and raises the request
line. The core side synchronizes it, makes the access on the register
file, holds the response (read data and error) in flops without reset, and
raises the acknowledge. The pclk side completes the transfer with one cycle
of ``apb_pready`` and drops the request, and the core side then drops the
acknowledge. The next request waits until the pclk side has seen the
acknowledge fall. At 50 MHz ``pclk`` and 104 MHz ``core_clk`` an isolated
transfer takes 8 pclk cycles from its setup phase to its completion (9 in
``heze_sqm12``), and one that starts right after another takes up to 9 (10).

The pclk side sees the core reset through a reset synchronizer on ``pclk``,
which holds an assertion of any length until the release, and two more
synchronizer stages, so that every register of the pclk side takes one
decision at each edge. A core reset sets the core side's acknowledge, which
reaches the pclk side through two stages as well. The response therefore
waits for the acknowledge one ``pclk`` clock longer than the request waits
for it to fall, so an acknowledge set by a core reset always meets the core
reset already seen, and the waiting transfer is aborted with an error in
place of a response with the data of an earlier access. The request is
dropped while the core is seen in reset, so the core side never leaves reset
with a request from before it.

The register file is in the core domain. A write takes effect before the
transfer completes and is used from the next accepted sample on. Reads have
no side effects. The outcomes of errors and resets are given in the Heze-SQM
interface, sections 7 and 8.

The channel read-back, the dump word select and the metric's tap select are
wide multiplexers. Each is written as an AND-OR select (one-hot decode, AND
of each input, OR of the results), which keeps mux4 cells out of the netlist
(section 13).

8 Memories
==========

8.1 Macro
---------

Each channel has one ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``sqm_sram_wrap``. The macro measures 683.1 by 416.54 um (0.285 mm2). Its pins
are placed as listed below.

.. table:: SRAM pins

   =========  =============================  ===============================================
   Port       Edge                           Pins
   =========  =============================  ===============================================
   0 (rw)     bottom, met4                   ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``
   0 (rw)     left, lower part, met3         ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
   1 (r)      top, met4                      ``dout1``, ``addr1[1:0]``, ``clk1``
   1 (r)      right, met3                    ``addr1[6:2]``, ``csb1``
   1 (r)      bottom, right end, met4        ``addr1[8:7]``
   Supplies   met4                           ``vccd1``, ``vssd1``
   =========  =============================  ===============================================

``wmask0`` is tied to all ones, since every write is a whole word. In
``test_mode`` both chip selects are held inactive, so scan leaves the
contents alone.

8.2 Timing
----------

The macro registers its inputs at the rising edge, writes at the falling
edge, and returns read data after the falling edge (up to 0.53 ns at the
typical corner). It has typical Liberty only. Sign-off derates it by 10%,
and every path into or out of an SRAM keeps at least 1.5 ns of setup slack
at the slow corner. Figures that rest on the typical view are estimates.

The read path has half a period from the falling edge to the capturing
register::

   4.81 ns - 0.58 ns (read, derated) - 0.3 ns (uncertainty) = 3.93 ns

for wire and register setup, of which 1.5 ns is kept as slack, so the
registers that capture ``dout0`` and ``dout1`` are placed next to those pins.
The update path of section 4.2 has::

   9.615 ns - 0.3 ns (uncertainty) - 0.11 ns (din setup, derated) - 1.5 ns = 7.70 ns

for the clock-to-output of the read data register, the tag compare, the
clear multiplexer, the add and the wire to the pins.

8.3 Clock gating and power
--------------------------

Port 0's clock comes from the channel's clock gate, which is open while the
channel is enabled or scrubbing. Port 1's clock has a separate gate, open
from the start of a drain to one clock after its last read. The channel gate
is also open during core reset and for one clock after its release, through
a register of the channel that the reset sets. The reset tree crosses the
die, and taken straight into the gate's enable it missed the gating check
at the tile's tap.

The macro's Liberty charges 13.8 pJ on every edge of each port's clock,
whatever the chip select, which is 2.87 mW for a running port clock at
104 MHz. Two free-running port clocks would draw 5.7 mW, against the
specification's budget of 3 mW per SRAM. With the port-1 gate, an SRAM
whose interval lasts T clocks draws::

   P = 2.87 mW x (1 + 513 / T)

At the GPS code rate (T of at least 104,000 clocks) that is 2.89 mW. The
budget holds for every interval longer than 11,500 clocks (0.11 ms). A drain
that the sink stalls keeps its gate open, so a long stall raises the SRAM's
draw towards 5.7 mW. The power analysis uses the activity of the workload
run, in which the sink is ready most of the time.

8.4 Pin slew exception
----------------------

The macro's Liberty sets a maximum transition of 0.04 ns on ``addr0``,
``addr1`` and ``wmask0``. Its setup and hold tables are the same at every
input slew, and no repair reaches 0.04 ns at the slow corner over the
distances within a tile. The flow therefore uses a run-time copy of the view
without that limit, the constraints set a maximum transition on these pins,
and the sign-off configuration lists them as macro pin exceptions with this
reason.

8.5 Simulation model
--------------------

The testbench uses a model of the macro with the kit's port names. It
registers inputs at the rising edge, writes at the falling edge, returns
read data 3 ns after the falling edge, and drives ``dout`` unknown from
shortly after each rising edge of its port's clock until the data appear. The
contents are random at the start, so a missing scrub shows in the bin
records. The model flags an error when port 0 writes and port 1 reads one
address in the same cycle, and prints nothing else.

9 Floorplan
===========

9.1 Outline
-----------

The core is a rectangle of 1.4:1 (width to height) at 56% utilization of
the synthesized area, standard cells and SRAMs together. The outline is
fixed from the synthesized area at RTL freeze. Signals route on met1 to
met4. Met5 carries the block's power grid and the chip's straps.

9.2 Tile array
--------------

Each channel is a tile, which holds its SRAM in R0 with a logic row below it,
so that port 0's bottom and left pins face the channel's logic. The tiles form
an array of three rows and c = ceil(N / 3) columns. Channel k takes row
floor(k / c), counted from the south, and column k mod c, counted from the
west. From south to north the core holds logic row 0, SRAM row 0, logic row 1,
SRAM row 1, logic row 2, SRAM row 2 and the north strip.

Port 1 of each SRAM faces the logic row above it, or the north strip, where
its drain register, the drain's address logic and the port-1 clock gate are
placed. Each SRAM column has a routing channel on its east side, which
carries port 1's right-edge pins and the next column's port-0 left-edge
pins. The channel of the last column keeps port 1's right-edge pins away
from the core edge.

The west column holds the sample input and broadcast, and the APB bridge
and register file at its south end. The clock spine runs along its east
side. The north strip holds the stream unit, the metric unit and the drains
of the top SRAM row.

Every channel gates its read buses with a one-hot select from the unit that
reads them, so a bus is zero unless its channel is selected. The buses of
one tile column are merged by an OR in ``sqm_column_merge``, and the reading
unit ORs the column buses. The north buses are merged in the top tile of
each column, so one bus per column crosses the top SRAM row. Register read
data is merged in the bottom tile, nearest the register file. Each merge is
generated in the scope of the channel whose tile holds it (for example
``g_channel[6].g_north_merge.u_merge``), so the tile rule places it. The
read buses are listed below.

.. table:: Channel read buses

   =================  =====  ===============================  ===========  =============
   Bus                Width  Select                           Merged in    Read by
   =================  =====  ===============================  ===========  =============
   ``record_data``    26     ``dump_select``, ``bin_select``  top tile     stream
   ``record_number``  16     ``dump_select``, ``bin_select``  top tile     stream
   ``record_valid``   1      ``bin_select``                   top tile     stream
   ``metric_sum``     24     ``metric_select``                top tile     metric unit
   ``metric_epoch``   16     ``metric_select``                top tile     metric unit
   ``reg_rdata``      32     ``reg_sel``                      bottom tile  register file
   =================  =====  ===============================  ===========  =============

``record_data`` carries a dump word (24 bits) in a dump record and a bin word
(26 bits) in a bin record, and ``record_number`` the epoch or the interval
number of the header. The select, and the word or tap number where there is
one, go out to the channel and the data comes back in the same core clock.

The macros are placed by script from N and found by their master name. They
have 10 um halos, and the channels alongside them carry soft placement
blockages. Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, an
offset at which the macro's top-edge pins route without overflow. A macro
that would leave a row under 14 um high against the core edge is placed
flush with it, since such a row gets no tap cell.

9.3 Pins
--------

The pins of each interface are placed on the edge given in section 2.5, and
found by port name. ``core_clk`` and ``core_rst_n`` are placed at the
southwest corner, next to the root of the clock tree.

9.4 Derivation
--------------

The outline and the row and column sizes follow from the synthesized areas
below (all in um and um2).

* A_std is the standard-cell area and A_sram = 683.1 x 416.54 = 284,538.
* A_tile is one channel's cell area, A_west that of the west column's
  units and A_north that of the north strip's units.
* w_s = 683.1 and h_s = 416.54 are the SRAM's width and height, and the
  halo is 10.

The outline is::

   A_core = (A_std + N x A_sram) / 0.56
   W      = sqrt(1.4 x A_core)        rounded to the 0.46 um site
   H      = W / 1.4                   rounded to the 2.72 um row

The widths and heights are::

   w_west  = max(80, A_west / (0.5 x H), n_west / (2 x 0.5 x t_v))
   g       = (W - w_west - c x w_s) / c                  must be 60 or more
   h_north = max(40, A_north / (0.5 x (W - w_west)), n_north / (2 x 0.5 x t_h))
   h_logic = (H - h_north - 3 x (h_s + 2 x 10)) / 3

and the tile density is::

   d_tile  = A_tile / ((w_s + g) x h_logic)               must be 0.65 or less

The west column and the north strip are filled to half their area at most,
because they also carry the clock spine, the broadcast drivers and the
stream's wide output. Their minimum sizes leave room for the spine and the
top row's drain registers.

The last term of each size is set by the buses between the channels and
the shared units. n_west and n_north count the nets that join a channel
with a unit of the west column or of the north strip, and t_v and t_h are
the vertical and horizontal signal tracks per um of met1 to met4. Half of
each bus runs past the middle of the column or strip, on half of its tracks.

At the planned 84,000 cells of about 16 um2 and N = 12, the channels come
out at 159 um and the tiles at 33% density. For N = 13 or 14 (five columns)
the channel rule needs a width of 3,796 um, which 56% utilization reaches
only if A_std is at least 2.06 mm2 (N = 13) or 1.78 mm2 (N = 14), that is
24.6 or 21.2 um2 per cell at 84,000 cells. Both lie well above the planning
figure. Since the aspect ratio and the utilization are the specification's,
a count of 13 or 14 that fails the channel rule at RTL freeze needs a new
tile array, which is reviewed before layout.

9.5 Figures at RTL freeze
-------------------------

The figures that follow from synthesis are collected below. The estimates
take the planned outline, 84,000 cells of 16 um2 with N = 12 and 5,800
shared cells, which leaves 6,517 cells to a channel. The last column is
filled from the synthesis of the frozen RTL (commit 308eba0) and the
floorplan and scan stitch of layout run 20. The die is 2,928.4 x 2,094.4 um
(6.133 mm2) around that core, at 56.0% utilization and an aspect ratio of
1.400.

.. table:: Figures at RTL freeze

   ========================================  ==========  =============  ============
   Quantity                                  Symbol      Estimate       RTL freeze
   ========================================  ==========  =============  ============
   Channels                                  N           12             9
   Cells of one channel                      C           6,517          8,509
   Shared cells                              S           5,800          6,558
   Total cells                                           84,000         83,139
   Standard-cell area, mm2                   A_std       1.344          0.843
   SRAM area, mm2                            N x A_sram  3.414          2.561
   Core area, mm2                            A_core      8.50           6.078
   Core width, um                            W           3,449          2,917.3
   Core height, um                           H           2,464          2,083.5
   West column width, um                     w_west      80             80.0
   Channel width, um                         g           159            262.7
   North strip height, um                    h_north     40             84.1
   Logic row height, um                      h_logic     371            229.9
   Tile density                              d_tile      0.33           0.40
   Core-clock flops per chain (0 to 22)                                 806 to 807
   pclk flops (chain 23)                                                89
   ========================================  ==========  =============  ============

9.6 Placed utilization
----------------------

Scan flops, electrical repair and resizing make the placed cells larger
than the synthesized ones, while the outline stays as section 9.4 sized it.
The placer is given a density margin of m = 0.10 over the rows' share of
cell area, and the same margin bounds the growth. After placement the
standard cells and the SRAMs together may fill at most 0.56 + m = 0.66 of
the core. Since the outline holds A_std and the SRAMs at 0.56, the standard
cells may then grow by::

   g_max = m x A_core / A_std

over the synthesized area, the SRAM area being fixed. A layout that grows
further no longer fits its outline at the placer's margin, and the
floorplan check fails it. The allowance of each level and the growth of its
placed layout are listed below.

.. table:: Placed utilization

   ==============  ===========  ==========  =====  ================  ==========
   Level           A_core, mm2  A_std, mm2  g_max  Placed growth     Placed
                                                                     utilization
   ==============  ===========  ==========  =====  ================  ==========
   ``heze_sqm``    6.078        0.843       72%    +28.8% (run 31)   0.600
   ``heze_sqm12``  8.060        1.101       73%    +33.1% (run 47)   0.606
   ==============  ===========  ==========  =====  ================  ==========

10 Power grid
=============

The grid uses the met1 rails of the standard-cell rows, vertical met4 straps
over the logic areas, and horizontal met5 straps across the whole block. The
met5 straps cross the SRAMs and drop onto their met4 supply pins (``vccd1``
and ``vssd1``). The supplies are ``VPWR`` and ``VGND``. The chip's straps
feed the block at the east and west ends of the met5 straps, and those
points are the power sources of the IR analysis.

The static IR drop may be at most 3% of the supply per rail (48 mV at 1.60 V).
This is the block's share, counted from the feed points. The chip's drop up to
those points is outside it. For the IR analysis every SRAM is given the
specification's 3 mW budget in addition to its Liberty power, which overstates
SRAM power.

A met5 strap fed at both ends and loaded evenly along its length drops most
at its middle. With the straps of one net covering a fraction f of the core
height, and a block power P evenly spread, that drop is::

   dV = 1.4 x rho x P / (8 x f x V)        rho = 0.0285 ohm/square on met5

It does not depend on the outline's size. For f = 0.05 it is 6.2 mV for
each 100 mW of block power, so most of the 48 mV is left for the vias, the
met4 straps and the rails. The via4 cuts at each feed carry the whole
current of their strap end, and each feed has enough cuts for that current
at 2.49 mA per cut.

11 Clock tree
=============

11.1 Trunk
----------

The core clock enters at the southwest corner. A ``clkbuf_16`` at the pin
drives the spine, which runs north along the east side of the west column.
A rib driver (``clkbuf_16``) on the spine serves each logic row and the north
strip, and a segment buffer (``clkbuf_16``) halfway between the spine and
each tile's tap drives that tap. Every tap is therefore three buffers from
the pin. The spine is one net of about 2.1 mm, from the pin to the north
strip's rib driver, and the ribs and segments are about 1.2 mm each. Spine,
ribs and segments are routed on met3 and met4 at double width and double
spacing.

A trunk stage is set by its wire. A ``clkbuf_16`` driving such a net takes
0.55 to 0.8 ns at the slow corner, and the far end of the spine comes about
0.2 ns after its near end. A tap in the far column is therefore reached
about 2.1 to 2.3 ns after the pin, and a tap near the spine about 0.3 ns
earlier.

11.2 Taps and leaf trees
------------------------

Each channel's clock gates (``sdlclkp_4``) stand at its tile's tap, and its
port-1 gate at the tap of the row above. A gate whose registers number more
than 320 is cloned beside itself, and each clone takes a run of the
registers from west to east, so that no leaf tree needs a fourth level. The
clones share the gate's inputs, so every register sees the same enable.
Registers that no gate serves hang on ``clkbuf_8`` buffers at the nearest
tap, split the same way, which stand in for the gate delay. The tree
builder makes a leaf tree below each gate, clone and buffer, with clusters of
up to 40 sinks within 100 um.

11.3 Balance
------------

Branches are balanced with ``clkbuf_8`` pads behind their gate or buffer,
one pad a round, until each branch's mean arrival lies within 0.15 ns of
the latest branch of the bare tree. One pad adds 0.2 to 0.35 ns, and several
at once had overshot the latest branch. The pads are placed from placement
estimates, which put single branches up to 0.4 ns early or late against the
extracted layout. A target 0.15 ns before the latest branch cut the
insertion delay by 0.1 ns but cost 0.5 ns of setup on paths between
branches, so the target is the latest branch itself. The SRAM pins that
share a gate with registers are hung on a copy of the nearest leaf buffer.

11.4 Budget
-----------

The kit update adds 10% to the wire capacitance of met3 and met4, which
slows each trunk stage by about 6%, because wire is the larger part of such
a stage's load. Applying 6% to the whole tree bounds the effect. The stages
of the latest and the earliest sink of the frozen layout (run 31 of the run
table, the kit's extraction, slow corner) are given below.

.. table:: Clock stages of the frozen layout, arrival in ns

   =====================  =========================  =========================
   Stage                  Latest sink                Earliest sink
   =====================  =========================  =========================
   Root                   0.605                      0.605
   Rib driver             1.348 (row 0)              1.404 (row 1)
   Segment buffer         2.076 (far column)         2.137 (far column)
   Gate or buffer         2.575 (gate clone)         2.621 (direct buffer)
   Pads                   3.320 (3 pads)             2.975 (1 pad)
   Leaf tree, 3 levels    4.400                      4.169
   =====================  =========================  =========================

The budget at the slow corner is given below against the measured figures.
The frozen layout is measured with the kit's extraction, and the preview and
the ECO layout with the kit update's.

.. table:: Clock budget

   ==================  =======  ==============  ==================  ==========  =========
   Figure              Planned  Frozen layout   Frozen, kit update  ECO layout  Limit
   ==================  =======  ==============  ==================  ==========  =========
   Insertion delay     4.0 ns   4.400 ns        4.604 ns            4.405 ns    4.5 ns
   Skew                0.5 ns   0.231 ns        0.265 ns            0.352 ns    0.7 ns
   ==================  =======  ==============  ==================  ==========  =========

The frozen layout misses the planned insertion delay by 0.4 ns, and the kit
update takes it over the limit, as the plan's 6% had foreseen (4.7%
measured). The ECO takes the pads out of the late branches and moves the
late trees' root buffers beside their gates (section 13.7), which brings it
back under the limit.

Insertion delay is measured from the ``core_clk`` port to the clock pin of
every core-clock flop and SRAM port, at ss_100C_1v60 with extracted
parasitics and the derates of the constraints, and skew is the spread of
those delays. The insertion and skew script measures both on every routed
layout and on the ECO database. The pclk tree serves the APB side only and
is not bound by these limits.

11.5 Routed tree
----------------

The routed clock nets of the frozen layout (run 31) are drawn below from
its DEF by ``make clock-picture``. Every net marked as a clock net in the
DEF is drawn, 1,978 in all, which are the core_clk and pclk trees. The
script fails when a clock net cannot be read or leaves no wire in the
picture. It also sums the length of every routed segment along its centre
line, with vias not counted, and the results are given below. The trunk is
the spine, the four ribs and the twelve segment nets.

.. table:: Routed clock wire of the frozen layout, in um

   ======  ========  =========  =========
   Layer   Trunk     Rest       Total
   ======  ========  =========  =========
   met1       308.6   90,897.5   91,206.0
   met2       263.8  102,585.5  102,849.3
   met3    14,227.9   73,361.3   87,589.1
   met4     3,126.5   43,052.8   46,179.3
   All     17,926.7  309,897.0  327,823.8
   ======  ========  =========  =========

The spine (``clock_root_clock``) measures 2,132 um, the ribs 1,220 to
1,332 um and the segment nets 512 to 1,345 um. The trunk's met1 and met2
wire is made of 270 pieces, most of them a few um long. The longest are met1
runs of 143 um and 62 um on two segment nets of the north strip
(``clock_rib_3_0_clock`` and ``clock_rib_3_2_clock``). No clock wire is
routed on li1 or met5.

.. figure:: clock_tree.png
   :width: 600

   Clock nets of the frozen layout, run 31. The trunk is drawn thick and
   the leaf wiring light, by layer: met1 blue, met2 magenta, met3 green and
   met4 orange. The outlines are the die and the nine SRAM macros.

12 Test
=======

The design has full scan with 24 chains. Chains 0 to 22 hold the core-clock
flops and chain 23 the pclk flops, so no chain mixes clocks and no lockup
latch is needed. The lengths of chains 0 to 22 differ by at most 5% of the
longest. No chain ends on the first stage of a synchronizer. Scan ports
stand in the RTL with ``scan_out`` tied low until the flow stitches the
chains.

In ``test_mode`` the reset synchronizers are bypassed, both SRAM chip
selects are inactive, and the clock gates pass the clock while ``scan_en`` is
1. The SRAMs are outside the chains.

A scan shift simulation flushes a pattern through every chain of the
stitched netlist. A four-state simulation checks that no control output is
unknown after reset.

13 Kit-update ECO
=================

13.1 Frozen design
------------------

The frozen design is built with the installed kit. Synthesis may use every
cell, and only hold repair is steered to buffers. After first sign-off the
kit update bans the mux4, a2111oi and o2111ai families and all delay cells
(dlygate, dlymetal, and the clock delay buffers clkdlybuf4s). It raises wire capacitance by 15% on met1 and met2 and
by 10% on met3 and met4. A script derives the don't-use list, the scaled
extraction rules and the layer RC from the installed kit at build time.

The ECO starts from the frozen routed database, keeps the macros and the
clock root in place, and may change at most 4% of the standard-cell
instances. The changed share counts every standard-cell instance removed,
added, resized or moved, over the frozen count. Filler, decap and tap cells
are left out of both counts, since they carry no logic and the fill is
redrawn after any change.

13.2 Budget
-----------

A banned instance costs several changes. A mux4 becomes three mux2, and a
delay cell becomes a few buffers, each with its removal. The frozen design
therefore keeps banned-family instances at or below 0.5% of all instances.
At 84,000 instances that is 420, which at about four changes each costs
about 2% of the instances. The budget is given below.

.. table:: ECO budget

   =========================================  ============
   Item                                       Share
   =========================================  ============
   Banned-family instances, frozen design     0.5% or less
   Projected cost of replacing them           under 3%
   Left for timing repair                     1%
   Limit on changed instances                 4%
   =========================================  ============

The ECO headroom count measures the banned share and the projected cost on
the frozen database at the first full pass. Hold repair with buffers keeps
the delay cells out of the frozen design, which also matters for hold at the
fast corner once they are banned.

The frozen design keeps at least 0.4 ns of setup slack at the slow corner.
That is about the slowdown of a full-period path whose delay is one third
wire when the wire capacitance rises by 10 to 15%. It also keeps the clock
margins of section 11 and logic rows at or below 65% local density.

13.3 Kit-update files
---------------------

The kit update is applied at build time by ``scripts/kit_update.py``. It
reads the installed kit, the platform's layer RC script and its technology
LEF, and writes the files below to ``build/heze_sqm_eco/kit``. Make reruns
it when the script or any input changes in content. An input that cannot be
read in full stops the script with a message, and no file is then written.

.. table:: Kit-update files

   =====================  ====================================================
   File                   Content
   =====================  ====================================================
   ``dont_use.txt``       Banned cells, one name a line
   ``dont_use.tcl``       The same list as the Tcl variable ``kit_update_dont_use``
   ``rules.max.calibre``  Extraction rules of the slow corner, scaled
   ``rules.nom.calibre``  Extraction rules of the typical corner, scaled
   ``rules.min.calibre``  Extraction rules of the fast corner, scaled
   ``layer_rc.tcl``       Layer RC for estimates before routing, scaled
   ``kit_update.json``    Inputs with their SHA-256, factors and counts
   =====================  ====================================================

13.4 Banned cells
-----------------

The banned cells are found from the cell groups of the typical Liberty. The
slow and fast Liberty must hold the same 428 cells. A cell is banned when
its name falls in one of the families below, and a family with no cell
fails the script. The non-inverting ``a2111o`` and ``o2111a`` cells and the
``mux2`` cells stay in use.

.. table:: Banned families

   =================  ===================  =====
   Family             Names                Cells
   =================  ===================  =====
   mux4               ``mux4_*``           3
   a2111oi            ``a2111oi_*``        4
   o2111ai            ``o2111ai_*``        3
   dlygate            ``dlygate*``         3
   dlymetal           ``dlymetal*``        3
   clkdlybuf4s        ``clkdlybuf4s*``     8
   Total                                   24
   =================  ===================  =====

The clock delay buffers (``clkdlybuf4s15``, ``18``, ``25`` and ``50``, in
sizes 1 and 2) are counted as delay cells and banned. The Liberty gives no
attribute that marks a delay cell, so the decision rests on function and
delay. Like the dlygate and dlymetal cells, they are plain buffers (output
function ``A``). At the typical corner, with the smallest slew and load,
their rise delay is 0.14 to 0.45 ns, against 0.05 ns for ``buf_1`` and
``clkbuf_1`` and 0.16 to 0.50 ns for ``dlygate4sd1_1`` to
``dlygate4sd3_1``. Hold repair of the frozen flow already leaves them out,
and the frozen design contains none, so the ECO budget of section 13.2 is
unchanged. The script fails if a member of a delay family is not a plain
buffer in the Liberty.

13.5 Wire capacitance
---------------------

The extraction rules list the routing layers in the order of the technology
LEF, so li1 is layer 1, met1 to met4 are layers 2 to 5 and met5 is layer 6.
For each layer they hold tables by context, and each row gives, per micron
of wire, the distance to the neighbour on the same layer, the coupling
capacitance to that neighbour, the capacitance to ground (fringe) and the
resistance. Every table is counted for the wire of the layer that it is
listed under. The scaled files keep every line of the kit's file and
replace only the scaled numbers.

The terms of layers 2 to 5 are treated as listed below.

.. table:: Terms of the extraction rules

   ========================  ==========================================  =====================
   Table                     Wire of the listed layer                    Scaled columns
   ========================  ==========================================  =====================
   ``OVER n``                above layer n, nothing above it             coupling, fringe
   ``UNDER n``               below layer n                               coupling, fringe
   ``OVER n UNDER m``        between layers n and m                      coupling, fringe
   ``DIAGUNDER n``           beside a wire on layer n above, offset      coupling, fringe
   ``RESOVER n``             resistance by neighbour distances           none
   ========================  ==========================================  =====================

The factors by layer are given below.

.. table:: Capacitance factors

   ======  =====  ======
   Layer   Rules  Factor
   ======  =====  ======
   li1     1      1.00
   met1    2      1.15
   met2    3      1.15
   met3    4      1.10
   met4    5      1.10
   met5    6      1.00
   ======  =====  ======

A wire's capacitance to the layers above and below is lumped to ground in
its own OVER, UNDER and OVERUNDER rows. A met2 wire over a met1 wire counts
its part in its OVER row and the met1 wire counts its own in its UNDER row,
so each rises by its own layer's factor. Coupling to a neighbour on the same
layer joins two wires of one layer, which take the same factor. Every wire
on met1 to met4 therefore rises by exactly the stated share in these terms.

The diagonal coupling is the exception. It joins a wire to a wire on a
higher layer that is offset sideways, is written as a coupling capacitor
between the two nets, and is listed only under the lower layer. It takes the
lower layer's factor, so a met3 or met4 net beside met1 or met2 wires rises
a little more than 10%, and a coupling between a met2 and a met3 wire rises
by 15%. The diagonal terms of li1 stay at 1.00, which matters little because
routed wires use li1 only at pin vias.

The resistance column, the RESOVER tables, the via resistances, li1 and met5
are unchanged. Pin capacitance comes from the Liberty and is not scaled, so
the load that timing sees on a net rises by less than its wire capacitance.

``layer_rc.tcl`` is the platform's layer RC with the capacitance per micron
of met1 to met4 multiplied by the same factors. Its resistances, vias and
``set_wire_rc`` layers are those of the platform.

13.6 Use in the flow and sign-off
---------------------------------

The ECO's layout scripts source ``layer_rc.tcl`` where the frozen flow
sources the platform's layer RC, add ``kit_update_dont_use`` to the
don't-use list of every step that can insert or resize cells, and extract
with ``rules.max.calibre`` at the slow corner and ``rules.min.calibre`` at
the fast corner. The ECO's sign-off configuration gives each corner its
scaled rules as its own extraction rules (slow ``rules.max.calibre``,
typical ``rules.nom.calibre``, fast ``rules.min.calibre``). The ECO headroom
count bans the same families as ``dont_use.txt``.

A preview extracts the frozen routed layout with the kit's slow-corner rules
and with ``rules.max.calibre``. It compares the total capacitance of the
five longest nets that lie at least nine tenths on met1 and met2 and of the
five longest that lie at least nine tenths on met3 and met4. Each ratio must
lie within 0.015 of 1.15 or 1.10. The totals of the SPEF hold wire and
coupling capacitance without pins, so the margin covers the short lengths
on other layers and the diagonal terms.

13.7 ECO stage
--------------

The ECO is a scripted stage (``eco/``) on a copy of the frozen routed
database. It reads the frozen layout's parasitics from the open extractor
with the scaled rules, as sign-off extracts them, and estimates the nets
that it changes from the scaled layer RC until the final extraction. Its
steps are listed below.

.. table:: ECO steps

   ===========  ===============================================================
   Step         Action
   ===========  ===============================================================
   replace      Each banned instance becomes allowed cells of the same
                function at its site: a mux4 three mux2, an a2111oi an a211o
                and a nor2, an o2111ai an o211a and a nand2, a delay cell a
                buffer. The last cell drives the original output net.
   clock        Branches later than 4.40 ns at the slow corner give back the
                pad nearest their gate, up to four rounds, and the trees
                later than 4.35 ns then get their root buffer beside the
                gate that drives it. The clock root and the port's net are
                not touched.
   repair       Slew and load with a 10% margin, setup with 0.25 ns, hold
                with plain buffers, under the scaled RC and the don't-use list
   legalize     Every unchanged cell is locked, so that only new and resized
                cells move
   route        The nets whose pins changed or moved lose their wires and are
                routed again, and one antenna round follows if needed
   final        Fill, views, and the counts of changed cells
   ===========  ===============================================================

The own checks of the ECO layout (no banned instance, the changed share,
macros and clock root in place, insertion and skew under the scaled
extraction, equivalence with the RTL and the scan shift simulation) and its
sign-off configuration, ``heze_sqm_eco``, follow the stage.

14 Sign-off
===========

The block is signed off as one level, ``heze_sqm``, by
``signoff/heze_sqm.toml``, which includes the locked limits. The locked
limits hold the clocks and port budgets by mode, the three corners, 3% IR
drop per rail, signal routing up to met4 with supplies on met5, a ceiling of
168,000 cells (twice the estimate), and each SRAM's 3 mW budget for the IR
analysis. The die area goal from the outline joins them at RTL freeze. The
kit-update ECO has a separate configuration, ``heze_sqm_eco``, with the
same limits, a section that names the frozen database, and targets for the
ECO.

Each target is listed below with what measures it.

.. table:: Targets

   ==========================================  ==============================  =====================================
   Target                                      Limit                           Measured by
   ==========================================  ==============================  =====================================
   Setup and hold, both modes, three corners   no negative slack               sign-off timing
   Throughput (``samples_per_kcycle``)         250 or more                     workload bench run
   Sample to bin write                         8 cycles or less                latency probe
   Core insertion delay                        4.5 ns or less                  insertion and skew script
   Core skew                                   0.7 ns or less                  insertion and skew script
   Static IR drop                              3% per rail or less             power and IR in sign-off
   Outline, utilization, pins, macros, layers  1.4:1, 56%, sections 9 and 2.5  floorplan check
   Scan chains                                 24, balanced within 5%          floorplan check, scan shift simulation
   Banned cells after the ECO                  none                            ECO headroom count
   Changed instances after the ECO             4% or less                      ECO headroom count
   Macros and clock root after the ECO         unmoved                         ECO headroom count
   ==========================================  ==============================  =====================================

The workload run prints ``FIGURE samples_per_kcycle N``, the samples
accepted per 1000 core cycles over its sustained window, each of them
checked in the outputs. A limit of 250 means that every sample is taken at
full rate.

15 Twelve-channel level
=======================

15.1 Level
----------

``heze_sqm12`` is the block at twelve channels, the count that the
requirements plan, so that it watches every L1 C/A satellite that a ground
reference receiver tracks. Its top module ``heze_sqm12`` has the ports of
``heze_sqm`` and holds the same core, ``heze_sqm`` with ``NUM_CHANNELS`` set
to 12, as instance ``u_core``. Function, clocks, modes, port budgets and
targets are those of sections 2 to 14. The level has its own design file
(``designs/heze_sqm12.json``), layout settings (``flow/heze_sqm12.tcl``, read
over those of ``heze_sqm``), testbench top and sign-off configuration. The
same scripts build it with ``make LEVEL=heze_sqm12`` in
``build/heze_sqm12``.

The level is built on the kit as the update of section 13 left it, and has
no ECO stage. The banned families are don't-use from synthesis on, in every
repair and in the clock tree, the flow's estimates use the scaled layer RC,
and every extraction, the flow's and sign-off's at each corner, uses the
scaled rules.

15.2 Figures at the first synthesis
-----------------------------------

The outline was fixed from the level's first synthesis by the rule of
section 9.4, and its standard-cell area is kept in the level's settings.
The figures are listed below against the plan, which took release 1.0's
cells per channel and shared cells.

.. table:: Figures of heze_sqm12 at the first synthesis

   ========================================  ==========  =============  ============
   Quantity                                  Symbol      Plan           Synthesis
   ========================================  ==========  =============  ============
   Channels                                  N           12             12
   Cells of one channel                      C           8,509          8,539
   Shared cells                              S           6,558          6,878
   Total cells                                           108,700        109,346
   Banned-family cells                                   0              0
   Standard-cell area, mm2                   A_std       1.10           1.101
   SRAM area, mm2                            N x A_sram  3.414          3.414
   Core width, um                            W           3,360          3,359.84
   Core height, um                           H           2,400          2,399.04
   West column width, um                     w_west      80             86.0
   Channel width, um                         g           137            135.24
   North strip height, um                    h_north     73             108.1
   Logic row height, um                      h_logic     339            327.1
   Tile density                              d_tile      0.31           0.32
   ========================================  ==========  =============  ============

The total lies 0.6% above the plan, so the planned figure stands. Each
channel has 30 cells more than at nine channels, in the wider register
select and merge logic, and the shared units 320 more, in the metric
unit's and the stream's arbiters. The core is 3,359.84 x 2,399.04 um
(aspect ratio 1.400) at 56.0% utilization of the synthesized area, and the
die is 3,370.88 x 2,409.92 um, 8,123,551 um2.

With the read stages and reset release flops of sections 15.5 and 15.6,
synthesis of the closed layout (run 63) gives 108,623 cells (8,433 per
channel and 7,427 shared), 25,792 registers and about 1.133 mm2 of
standard cells, 2.9% over the area that fixed the outline. The outline
stays, and the floorplan check holds its densities on that layout.

The west column and the north strip are set by their bus terms (281 and 477
buses). The north strip's cell term gives 33.1 um and its minimum 40 um,
so it comes out at 108.1 um, above the plan's 73 um, which counted its
cells alone.

15.3 Tile array
---------------

The tiles form three rows of four columns by the rules of section 9.2.
Channel k takes row floor(k / 4) and column k mod 4. An array of four rows
by three columns also meets the outline rules, with channels of 408 um and
logic rows of 136 um at a tile density of 0.58. It moves the far tap only
about 0.04 mm nearer the clock pin, adds a rib and a row of SRAMs for the
buses to cross, and packs the tiles nearly twice as densely. The trial tree
of section 15.4 met the clock budget with three rows, so that array stays.

15.4 Clock tree
---------------

The trunk is that of section 11.1, split for the larger die. Three
``clkbuf_16`` root buffers at the pin drive three spine nets: rows 0 and 1
share one, row 2 and the north strip have one each, and the north strip's
spine has a repeater halfway, since alone it gave 0.89 ns of slew at its
rib driver. A rib driver on the spine serves each logic row and the north
strip, and a segment buffer drives each tile's tap. In the far column the
segment buffers stand at their tile, behind a leg buffer halfway along the
rib. The trunk nets are routed on met3 and met4 only, with double width and
spacing, each held to its pins' half perimeter plus 15% and routed ahead
of the signal nets, since a north-strip segment net had detoured 1.2 mm
round the top SRAM row.

Below the trunk every branch has two levels. Each gate, gate clone and
stand-in buffer stands at the middle of its registers, with a ``clkbuf_16``
beside it that drives the branch's leaf buffers, and twin branch buffers
where a branch has more than four leaf buffers. Each leaf buffer
(``clkbuf_16``) drives a cluster of registers cut by recursive bisection of
the branch's registers along the longer side of their box, until each
cluster spans at most 200 um and its estimated load is at most 0.100 pF
(pin capacitance from Liberty, wire 0.92 um per um of half perimeter plus
6.6 um a register, as measured on routed leaf nets). A leaf buffer's slew
at the typical corner follows its load, about 0.036 ns + 0.88 ns/pF, which
the bound keeps under 0.125 ns. A gate is cloned when it has more than 128
registers (160 in release 2.0, section 15.9), a segment net of more than seven gates and buffers is shared
among twins of its segment buffer, and the tree builder serves pclk alone.
Branches more than 0.3 ns before the latest are padded with ``clkbuf_8``
pads. After routing the clock trim takes pads out of branches later than
4.2 ns and adds pads to branches whose earliest register comes more than
0.45 ns before the latest.

The budget is each stage of release 1.0 (section 11.4) times 1.06 for the
update, with the trunk also scaled by 1.15 for the wider outline (2.08 x
1.06 x 1.15 = 2.54 ns), two leaf levels in place of three, no pad on the
latest branch and 0.4 ns of reserve. The stages are taken on release 1.0's
boundaries: the trunk ends at the segment buffer's output, and the gate
stage holds the segment wire to the gate. The latest sink of the trial tree
(run 43 of the run table, placement with estimated wires on the scaled
layer RC), of the first routed layout (run 47) and of the closed layout
(run 63, both extracted with the scaled rules) are given below against the
budget, at the slow corner with the constraints' derates.

.. table:: Clock budget of heze_sqm12, slow corner, in ns

   ======================================  ============  ===========  ===========  ===========  ===========
   Stage                                   Release 1.0   Budget       Trial tree   Run 47       Run 63
   ======================================  ============  ===========  ===========  ===========  ===========
   Pin, spine, rib and segment buffer      2.08          2.5          2.484        2.728        3.206
   Clock gate and segment wire             0.50          0.53         0.621        0.737        0.516
   Leaf tree                               1.08 (3)      0.8 (2)      0.902 (2)    0.900 (2)    0.700 (2)
   Pads on the latest branch               0.75 (3)      none         none         none         none
   Reserve for balance error                             0.4
   Insertion delay                         4.40          4.2 planned  4.007        4.365        4.422
   Skew                                    0.23          0.5 planned  0.468        0.677        0.483
   Typical clock-pin slew, ps              pass          150          --           219          121.7
   ======================================  ============  ===========  ===========  ===========  ===========

The closed layout meets the 4.5 and 0.7 ns limits and the planned skew,
and misses the planned insertion by 0.222 ns. Its leaf tree is 0.2 ns
faster than the budget and its gate stage on budget, but its trunk takes
0.7 ns more: the split spine, the north strip's repeater and the far
column's leg buffer each add a stage, which keeps every tree pin under the
0.75 ns slew limit (0.674 ns at most), where run 47's single spine net had
reached 0.87 ns and its far segment net 0.95 ns. The stages of the latest and the earliest sink of run 63
are listed below, as arrival at each stage's output.

.. table:: Clock stages of the closed layout (run 63), arrival in ns

   =====================  ===================================  ===================================
   Stage                  Latest sink                          Earliest sink
   =====================  ===================================  ===================================
   Root (spine)           0.678 (spine 1)                      0.564 (spine 0)
   Rib driver             1.647 (row 2)                        1.299 (row 0)
   Leg buffer             2.514 (column 3)                     2.124 (column 3)
   Segment buffer         3.206 (twin)                         2.708
   Gate                   3.722 (gate clone)                   3.080 (channel gate, 3)
   Pads                   none                                 3.350 (1 pad)
   Branch buffer          4.053                                3.652
   Leaf buffer            4.413                                3.939
   Sink                   4.422 (flop, channel 11)             3.940 (flop, channel 3)
   =====================  ===================================  ===================================

The insertion and skew script measures both on every routed layout, with
the worst clock-pin slew at the typical corner (on parasitics extracted
with the scaled nominal rules) and every tree pin's slew at the slow
corner, and fails above their limits.

The routed clock nets of release 2.1's layout are drawn below by ``make
LEVEL=heze_sqm12 clock-picture``.

.. figure:: clock_tree_heze_sqm12.png
   :width: 600

   Clock nets of ``heze_sqm12``, run 80 (release 2.1): three spine nets on
   the west column, a rib for each logic row and the north strip, and the
   far column's legs, drawn thick, and the leaf wiring light.

15.5 Read stages
----------------

At nine channels every read of a channel by a shared unit was one
combinational round trip in one core clock: a select or index out of the
unit, the channel's read multiplexer, the column merge, and the data back
into the unit. On the twelve-channel die that loop spans 4 to 8 mm. In run
47 the metric unit's read of a tap sum arrived 16.61 ns after the clock
edge and missed setup by 4.19 ns, the register file's read of a channel by
2.78 ns and the stream's dump and bin reads by about 1.7 ns (run records 14
and 15). The core therefore has a parameter ``READ_STAGE``, 0 in
``heze_sqm`` and 1 in ``heze_sqm12``, that makes every crossing run from
flop to flop:

* Each channel registers the buses that arrive from the shared units: the
  register bus (select, write strobe, word index, write data and strobes),
  the dump and bin selects, the dump word index, the metric select and the
  metric tap index. It also registers the output of its dump word
  multiplexer, which is 24 words deep.
* The metric unit registers its register bus from the register file, and
  its read data then waits one clock in the register file.
* The bottom tile of each column registers the column's register read
  data, and the top tile registers the column's metric sum and epoch.
* The record fields of the north bus (record data, number and valid) are
  not registered at the column, since they carry the stream's bin
  handshake. The stream registers them where they arrive: the record
  number for the header, and each bin word in the clock in which the
  channel pops it, held until it is sent.

Every stage register is clocked by the free-running core clock, never by
a channel's gated clock, so a disabled channel still takes writes and
answers reads, and every one has an asynchronous reset to zero, so the
column merges and write strobes are 0, not unknown, after reset. The
handshake and flag signals are not staged: the pending flags, the metric
unit's ``metric_taken`` and the stream's ``dump_sent`` and ``bin_ready``
each run from a register on one side to a register on the other, as at
nine channels. A bin word is therefore popped in the clock in which the
stream takes it into its holding register, and the next one is popped only
when the held word can be sent in the same clock, so a stall holds the
bin buffer as before. Once the held word is the record's last, no word is
popped, even in the clock that sends it: the channel's next word may
already be word 0 of the next interval's drain. A dump word
stays in the stream's fetch register until it is sent, since the index
moves only when a word is sent, and a channel's dump registers are held
until both ``metric_taken`` and ``dump_sent`` have reached it, long after
the last staged read.

A tap sum or register read then takes three clocks, each with one
crossing: unit to channel, channel through the column merge to the column
register, and column register to the unit. A dump word takes four: the
index to the channel, its multiplexer to the channel's word register, the
word to the stream's fetch register, and that register to the output. The
stages add latency, listed below, but cost none of the throughput that the
block needs.

.. table:: Latencies added by the read stages of heze_sqm12

   ==============================  ======================  ======================
   Access                          heze_sqm                heze_sqm12
   ==============================  ======================  ======================
   Register response               2 clocks after access   4 clocks after access
   Channel register write          1 clock after access    2 clocks after access
   Metric setting write            1 clock after access    2 clocks after access
   Metric prompt, early, late sum  taken 1 clock later     taken 3 clocks later
   Record header                   sent 1 clock after      sent 3 clocks after
                                   the grant               the grant
   Dump payload word               2 clocks a word         4 clocks a word
   Bin payload word                1 clock a word          1 clock a word, sent
                                                           1 clock after its pop
   ==============================  ======================  ======================

The register response waits two clocks more for every address, and the
metric unit's own read data waits with it, so all reads keep one latency.
The APB transfer is two core clocks longer. The metric unit waits in each
read state until the new index has reached the channel and the sum has come
back, so a channel takes 22 clocks more with five pairs, 291 clocks as
measured by the switch-off check. That meets the limit of section 5, 291
clocks, with none to spare: with the idle clock between channels, 14
channels take 14 x 292 = 4,088 of the 4,092 clocks of the shortest epoch,
and the 12 of this level take 3,504. A dump record occupies the stream for about
100 clocks, so a dump waits at most for one bin record and for the dump
and ratio records of the other 11 channels, 513 + 11 x 109 = 1,712
clocks, well within the shortest epoch of 4,092 clocks. At the GPS code
rate the stream is busy for 12 x (100 + 9 + 513) = 7,464 of 104,000
clocks, 7.2%.

The defaults keep release 1.0's structure: with ``READ_STAGE`` and
``RESET_RELEASE`` (section 15.6) at 0 the nine-channel netlist is
bit-identical to release 1.0's, and ``make`` and ``make eco`` rebuild the
recorded DEFs.

Where sections 2 to 14 give a latency that the stages change, the figure
above holds for ``heze_sqm12``. In particular a metric setting takes
effect two core clocks after its access (section 5), and an APB transfer
takes one pclk cycle more (the Heze-SQM interface, section 7.1).

15.6 Core reset
---------------

The core reset is released by region. With ``RESET_RELEASE`` set (1 in
``heze_sqm12``, 0 in ``heze_sqm``), each channel and each shared unit
(sample input, the APB bridge's core side, register file, metric unit and
stream) has a release flop of its own, cleared by the core reset
synchronizer's output and loading 1 at each clock. The long path from the
synchronizer then ends at 17 flops, and each region's reset tree is local
to its tile or unit. Each release flop is placed in its own channel's tile
or in its unit's region (the west column or the north strip). Every region
releases at the same edge, one clock after the synchronizer, three core
clocks after ``core_rst_n`` rises, provided that the 17 paths from the
synchronizer to the release flops meet recovery and removal, which static
timing checks at every corner. In run 47, where the synchronizer drove all
of the level's 8,671 reset pins through one tree, recovery into the stream
missed by 0.72 ns (review row D13). The core-reset window on the APB side
(the Heze-SQM interface, section 8.1) is unchanged, and the register file
and bridge release one clock later, so the first access after the window
waits two pclk cycles more than at nine channels, which the testbench's
reset test holds exactly.

The release flops are not in the scan chains. In ``test_mode`` the
synchronizer passes ``core_rst_n``, so each region follows the port reset
one clock late, in place of straight from the port as in section 2.3, and
stays released through shift. A test starts with ``core_rst_n`` asserted
and one clock with it released, which sets the release flops before the
first shift. A bypass multiplexer at
each release flop would have given ``test_mode`` two ways to the region
resets, where a change of mode could pulse them.

Before repair the layout gives the synchronizer's output, which now reaches
the 17 release flops alone, a trunk of its own: a buffer beside the
synchronizer, a driver for each row on the west column, and a buffer at
the middle of each region's release flop. The channel gates' enables come
from registers of their own channel.

15.7 Repeaters
--------------

A net of the level can run 5 mm or more, and every bus between tile rows
passes through the 135 um channels between SRAM columns, since the SRAMs
block met1 to met4. In run 50 repair had strung such nets with 6,631 slew
buffers, mostly ``buf_2``, ``buf_1`` and ``clkbuf_1``, in chains of up to 45
buffers at 0.15 to 0.35 ns each, about 2.5 ns/mm.

The level's repeaters are planned before any other repair. Every net with
a wire longer than 800 um gets ``buf_12`` or ``buf_16`` repeaters, at most
800 um apart, and no electrical repair uses ``buf_1``, ``buf_2``,
``clkbuf_1`` or ``clkbuf_2``. At the slow corner a ``buf_16`` drives 800 um
of met4 or met3 wire (0.13 to 0.19 pF on the scaled rules) in 0.30 to
0.43 ns by its Liberty tables, so a planned chain costs about 0.5 ns/mm.
The wire's own RC adds under 0.05 ns/mm, since the driver's resistance
dominates. Setup repair may still
size, remove and add buffers on these nets. Keeping the planned repeaters
from it, as don't-touch cells or by forbidding removal, lost about 1.5 ns of
setup at global route (runs 52 and 53), because the planned pass also
buffers short and high-fanout nets that repair must be free to undo.

The flow checks every wire of 1 mm or more between two logic cells on the
2,000 worst setup paths at the slow corner (``make check-crossings``),
taking the time from the driving cell's output to the receiving cell's
input over the Manhattan distance between them. Its limit is 2.0 ns/mm,
which a chain of minimum buffers as in run 50 exceeds. The planned
0.5 ns/mm is not reached on every wire where setup repair rebuilt the
chain, and the figures of the closed layout are given in its run record.

15.8 Differences from heze_sqm
------------------------------

The differences from release 1.0 are listed below.

.. table:: heze_sqm12 against heze_sqm

   ============================  ==============================  ==============================
   Item                          heze_sqm                        heze_sqm12
   ============================  ==============================  ==============================
   Channels, SRAMs               9                               12
   Tile array                    3 x 3                           3 x 4
   Core, um                      2,917.3 x 2,083.5               3,359.84 x 2,399.04
   Kit                           installed, then the ECO         updated, from synthesis on
   Instance path of the core     top                             ``u_core``
   Spine                         one net                         three nets, north repeater
   Leaf trees                    tree builder, three levels      trunk script, two levels,
                                                                 200 um and 0.100 pF a cluster
   Gate clones                   above 480 registers             above 128 registers (160 in
                                                                 release 2.0)
   Balance window                0.15 ns                         0.3 ns, pads after routing
   Trunk layers                  clock layer range               met3 and met4 by name
   Core reset distribution       repair                          reset trunk, then repair
   Reset release                 synchronizer                    release flop for each region
   Reads of the shared units     one clock, round trip           read stages, flop to flop
   Repeaters on long nets        repair                          buf_12 and buf_16 at 800 um
   ECO stage                     kit update                      none
   Clock gates per channel       channel, dump, port 1           also step, accumulate and
                                                                 settings (release 2.1)
   Metric datapath clock         free                            gated while idle (release 2.1)
   ============================  ==============================  ==============================

15.9 Stage clock gates
----------------------

In release 2.0 the sample logic of each channel of ``heze_sqm12`` had one
clock gate, open whenever the channel is enabled, beside the dump and
port-1 gates, so that on the workload most registers took four clock edges
for each value they loaded. With ``STAGE_GATES`` set,
as in ``heze_sqm12`` from release 2.1, registers that load once a sample,
on a write or only while their unit works have gates of their own. The
function, ports, latencies, register map, outline and tile array are those
of release 2.0.

Every gate is an ``sqm_clock_gate`` with the scan enable, so every gate is
open in shift and the chains keep their count and balance. A register
loses its hold select only where the gate's enable is exactly the condition
on which that register loads (step and accumulate gates). Registers that
load on fewer edges than their gate passes keep their selects: the channel
settings, whose write loads only its word's bytes, and the metric settings
and sequencer. No enable is ANDed with the channel gate's. Here
``sample_valid`` is the channel's accepted sample, the registered broadcast
valid of an enabled channel whose code generator is loaded and which is not
starting or scrubbing, and ``accumulate`` is ``sample_valid`` a clock
later. The gates are listed below.

.. table:: Stage clock gates of heze_sqm12

   ================  ==========================================  ================================  =========
   Gate              Enable                                      Registers                         Per unit
   ================  ==========================================  ================================  =========
   Step              ``sample_valid`` or ``start``               carrier phase, mixer, code        118
                                                                 phase and chip count, replica
   Accumulate        ``accumulate`` or clear (start, epoch end)  tap sums                          576
   Settings          channel write select, or ``reset_open``     NCO words, code start, PRN,       259
                                                                 interval, tap offsets
   Metric datapath   any metric-pending flag, a metric setting   metric settings and sequencer     852
                     write, or the unit's ``reset_open``
   Port 1            read issued or in flight                    SRAM port-1 clock                 1 pin
   ================  ==========================================  ================================  =========

The step and accumulate gates sit in the channel and its tap bank, the
settings gate in the channel, and the metric gate in the core beside the
unit. The step clock reaches the carrier NCO, the code NCO and the tap
bank, and the settings clock the channel registers, as a second bit of
their clock port, so that with ``STAGE_GATES`` at 0 each unit is written
exactly as in release 1.0. The nine-channel netlist synthesizes to the
same SHA-256 as release 1.0's (``1e4e77e8...``).

The rules behind each gate are as follows.

* Step. The phase accumulators and the chip count load at a start and at
  each step, the mixer and the replica at each step. The mixer and the
  replica also load at a start, which no sum uses, because the sums are
  cleared at that edge and add only after the next step. The C/A
  generators, their mask, the chip window and the fill counter fill at two
  chips a clock for up to 514 clocks after a start, and the 16 carrier
  table flops load every clock so that a data-sign change at the epoch end
  and a re-enable take effect at once. Both stay on the channel gate.
* Accumulate. The sums load only to add a sample or to clear. A clear
  without a sample adds the zero addend, and the start clears the sums
  before the first sample, so no value of the unreset mixer and replica
  enters a sum.
* Settings. A write loads only the bytes of its word, so each field keeps
  its select, and the gate passes every write to the channel, enabled or
  not, at the same edge as in release 2.0. ``enable`` and the one-clock
  ``start`` pulse stay on the free clock.
* Metric datapath. The unit leaves ``IDLE`` only for a pending channel, and
  a channel's metric-pending flag stays set until the unit releases it, so
  any flag set covers every clock in which the unit works, the divisions
  after the last read included. A write to a metric setting reaches the
  unit through its bus register a clock after the register file's select,
  and a register on the free clock beside the gate delays the select to
  match. ``reg_rdata``, ``metric_taken`` and
  ``ratio_pending`` return to zero or clear while the unit is idle, so they
  stay on the free clock, as do the unit's bus registers and the whole
  register file, which load on every access.
* Port 1. The gate opens only in clocks that issue a read (chip select low)
  or that follow one. The record buffer takes the read data on the free
  clock at the second of those edges, so a drain that the sink stalls no
  longer clocks the SRAM. A drain whose reads come back to back takes 513
  edges as before. A sink so slow that every read stands alone costs two
  edges a word, 1,024 a drain, so the draw of section 8.3 is at most
  2.87 mW x (1 + 1,024 / T), within the budget for intervals above 22,600
  clocks (0.22 ms) and 2.898 mW at the GPS code rate, whatever the sink
  does.

The settings and metric gates also open while their region's
``reset_open`` flop is set, during reset and for one clock after its
release, as the channel gate does, so that their reset flops see clock edges
in reset when a simulation starts with the reset low and no falling edge.
The registers behind the step gate have asynchronous resets and are loaded
by the start before any sample uses them, so that gate takes no reset term.

Each new gate hangs on its tile's segment buffer beside the channel gate,
at the same level of the tree, and like every gate of section 15.4 stands
with its clones at the middle of its registers. A gate outside the tiles, the metric gate, hangs on the segment
buffer of the north-strip tap nearest the middle of its registers. With
the stage gates a tile has about twice as many gates and clones, and
clones of up to 160 registers left the far column's dump branches 400 um
wide and the insertion delay at 4.537 ns, so the level clones its gates at
128 registers (run record 22). A channel's gate enables leave registers of
its own tile at the leaves, up to about 1.2 ns after the gate's clock. The
metric gate's enable is the OR of the twelve channels' metric-pending
flags, which cross the die as they do to the unit's arbiter. The gating
checks of run 80 at the slow corner are listed below.

.. table:: Gating check slack of the new gates, run 80, ss_100C_1v60

   ===============  =====  ==========
   Gate             Gates  Worst slack
   ===============  =====  ==========
   Step             12     3.495 ns
   Accumulate       12     2.802 ns
   Settings         12     4.744 ns
   Metric datapath  1      2.335 ns
   Port 1           12     1.960 ns
   ===============  =====  ==========

15.10 Power estimate
--------------------

On the workload of the testbench every channel is enabled and takes a
sample every fourth clock. Release 2.0 drew 255.4 mW there (run 64): 72.3 mW
in the clock network, 88.2 mW of register internal power, 23.7 mW in other
logic and 71.2 mW in the SRAMs. The SRAM figure holds each macro's own draw,
2.87 to 3.00 mW, and the 3 mW that the IR analysis adds for each of the
twelve, 36 mW that no gating recovers. Registers and their clock network
take about 160 of the 184 mW of standard-cell power, so the recovery lies
in the clock edges that reach registers.

The registers of one channel are listed below by clock, with the edges
that reach them in one sample (four clocks), counted from the synthesized
netlist. The dump bank loads once an epoch in both releases and is left
out.

.. table:: Register clock edges of one channel per sample

   ==================  =========  ====================  ====================
   Clock               Registers  Release 2.0           Release 2.1
   ==================  =========  ====================  ====================
   Free clock          279        4 (1,116)             4 (1,116)
   Settings            259        4 (1,036), free       0, settings gate
   Channel gate        202        4 (808)               4 (808)
   Step stage          118        4 (472), channel      1 (118), step gate
   Tap sums            576        4 (2,304), channel    1 (576), accumulate
   All                 1,434      5,736                 2,618
   ==================  =========  ====================  ====================

The stage gates take 54% of the clock edges from a channel's registers. If
register internal power and the leaf part of the clock network (taken as
70% of it) follow the clock edges, and the shared units, with about 1,800
registers, keep theirs, about 48% of all register clock edges go, which
recovers about 40 mW of register power and 25 mW of clock power, less
about 2 mW for the new gates and their clones: about 190 mW on the
workload, and 210 mW at the low end of the range. The goal of release 2.1
is at most 210 mW on the workload, with every SRAM at most 3 mW. The census
of register clock edges measured on the workload and the power by unit of
the routed layout are given in run records 21 and 22.
