// ============================================================================
// metric_off_tb.sv
// Metric unit switched off during a ratio computation
// ============================================================================

`timescale 1ns/1ps

// Level under test
`ifndef SQM_TOP
  `define SQM_TOP heze_sqm
`endif
`ifndef SQM_CORE
  `define SQM_CORE dut
`endif
`ifndef SQM_CHANNELS
  `define SQM_CHANNELS 9
`endif
`ifndef SQM_READ_STAGE
  `define SQM_READ_STAGE 0
`endif

module metric_off_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD = 9.615;
  localparam realtime PCLK_PERIOD = 20.0;

  localparam int CHANNELS = `SQM_CHANNELS;
  localparam int TAPS     = 12;
  localparam int PAIRS    = 5;

  // 0.851 chip a sample, so an epoch is about 1,202 samples or 4,808 clocks
  localparam logic [31:0] CODE_FREQ   = 32'hD9E3_1A57;
  localparam int          EPOCH_EDGES = 4808;

  // Odd channels start half a code period later, so the two groups of
  // channels end their epochs about 2,400 clocks apart
  localparam logic [9:0] LATE_START_CHIP = 10'd512;

  // Channels 2 and 3 track a PRN that is not in the signal, so most of their
  // records have a low prompt. They alone have two-epoch intervals and send
  // bin records, which keep the stream busy enough for a ratio record to wait.
  localparam int         NOISE_CHANNEL_EVEN = 2;
  localparam int         NOISE_CHANNEL_ODD  = 3;
  localparam logic [7:0] SHORT_INTERVAL     = 8'd1;
  localparam logic [7:0] LONG_INTERVAL      = 8'd255;

  // Channel 6 starts 0.75 chip ahead of the signal. Its prompt sees a
  // quarter of the correlation and tap 9 all of it, so pairs 3 and 4
  // saturate.
  localparam int          SKEWED_CHANNEL = 6;
  localparam logic [15:0] SKEWED_PHASE   = 16'hC000;

  // Clocks from the access to the change of a metric setting
  localparam int METRIC_EDGES = 1 + `SQM_READ_STAGE;

  // "At once" is taken as before the unit could start another computation
  localparam int CLEAR_LIMIT = 4;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_SAMPLE_SKIP = 12'h004;
  localparam logic [11:0] ADDR_METRIC_CTRL = 12'h010;
  localparam logic [11:0] ADDR_MIN_PROMPT  = 12'h014;
  localparam logic [11:0] ADDR_PAIR_BASE   = 12'h020;
  localparam logic [11:0] ADDR_CHANNEL     = 12'h400;

  // Channel register offsets
  localparam logic [5:0] OFFSET_CH_CTRL    = 6'h00;
  localparam logic [5:0] OFFSET_CODE_FREQ  = 6'h08;
  localparam logic [5:0] OFFSET_CODE_START = 6'h0C;
  localparam logic [5:0] OFFSET_TAP01      = 6'h10;
  localparam logic [5:0] OFFSET_STATUS     = 6'h28;
  localparam logic [5:0] OFFSET_DUMP_SKIP  = 6'h30;
  localparam logic [5:0] OFFSET_BIN_DROP   = 6'h34;

  localparam logic [1:0] TYPE_DUMP  = 2'd0;
  localparam logic [1:0] TYPE_RATIO = 2'd1;
  localparam logic [1:0] TYPE_BIN   = 2'd2;

  // Tap offsets in 1/2048 chip. Tap 0 is the prompt.
  localparam int TAP_OFFSET [TAPS] = '{0, -51, 51, -205, 205, -512, 512, -1024, 1024, -1536, 1536, 2047};

  // Verdicts on a dump's ratio record
  localparam int NEED = 0;
  localparam int NONE = 1;
  localparam int OPEN = 2;

  // ==========================================================================
  // Clocks, ports and dut
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        smp_valid   = 1'b0;
  logic [3:0]  smp_i       = '0;
  logic [3:0]  smp_q       = '0;
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_first;
  logic        dump_last;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [23:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // pclk is offset so that the two clocks never share an edge
  initial begin
    #(7.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  `SQM_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .dump_valid  (dump_valid),
    .dump_data   (dump_data),
    .dump_first  (dump_first),
    .dump_last   (dump_last),
    .dump_ready  (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;
  bit expect_record_after_off;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("METRICOFF FAIL %s", message);
  endfunction

  initial begin
    #(3ms);
    $display("METRICOFF FAIL watchdog expired");
    $error("metric switch-off check did not finish");
    $finish;
  end

  // ==========================================================================
  // Core clock count
  // ==========================================================================

  // Every monitor samples at the falling edge, so it sees the values that
  // rising edge number cycle has just loaded.
  int cycle;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  task automatic apb_transfer(input logic write, input logic [11:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? 4'hF : 4'h0;

    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03h ended with pslverr", write ? "write" : "read", addr));

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, 32'd0, data);
  endtask

  function automatic logic [11:0] channel_addr(int channel, logic [5:0] offset);
    return ADDR_CHANNEL + 12'(channel * 'h40) + 12'(offset);
  endfunction

  // ==========================================================================
  // C/A codes
  // ==========================================================================

  // G2 output taps of PRN 1 to 4
  function automatic logic [1022:0] make_code(int prn);
    int            first_tap [4] = '{2, 3, 4, 5};
    int            second_tap [4] = '{6, 7, 8, 9};
    logic [10:1]   g1 = '1;
    logic [10:1]   g2 = '1;
    logic [1022:0] bits;
    for (int n = 0; n < 1023; n++) begin
      bits[n] = g1[10] ^ g2[first_tap[prn - 1]] ^ g2[second_tap[prn - 1]];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return bits;
  endfunction

  logic [1022:0] code_prn1;
  logic [1022:0] code_prn2;

  // ==========================================================================
  // Channel plan
  // ==========================================================================

  function automatic bit noise_channel(int channel);
    return channel == NOISE_CHANNEL_EVEN || channel == NOISE_CHANNEL_ODD;
  endfunction

  // Field value, PRN - 1
  function automatic logic [4:0] channel_prn(int channel);
    if (channel == NOISE_CHANNEL_EVEN)
      return 5'd2;
    if (channel == NOISE_CHANNEL_ODD)
      return 5'd3;
    return (channel % 2 == 0) ? 5'd0 : 5'd1;
  endfunction

  function automatic logic [9:0] channel_start(int channel);
    return (channel % 2 == 0) ? 10'd0 : LATE_START_CHIP;
  endfunction

  function automatic logic [15:0] channel_phase(int channel);
    return channel == SKEWED_CHANNEL ? SKEWED_PHASE : 16'd0;
  endfunction

  // Switch-offs are timed on channels whose computation has a fixed length
  function automatic bit regular_channel(int channel);
    return !noise_channel(channel) && channel != SKEWED_CHANNEL;
  endfunction

  function automatic logic [7:0] channel_interval(int channel);
    return noise_channel(channel) ? SHORT_INTERVAL : LONG_INTERVAL;
  endfunction

  // ==========================================================================
  // Samples every fourth clock
  // ==========================================================================

  // PRN 1 at chip 0 and PRN 2 at chip 512, both with phase 0 at the first
  // sample, plus a little noise. No channel takes a sample before the
  // first one sent, so every channel's code NCO runs in step with this one.
  bit sampling;

  initial begin
    logic [15:0] noise;
    logic [31:0] phase;
    int          chip;
    logic        carry;
    int          prn1_part;
    int          prn2_part;
    int          value_i;
    int          value_q;

    noise = 16'hACE1;
    phase = '0;
    chip  = 0;
    forever begin
      @(negedge core_clk);
      if (sampling) begin
        noise     = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        prn1_part = code_prn1[chip] ? -3 : 3;
        prn2_part = code_prn2[(chip + int'(LATE_START_CHIP)) % 1023] ? -3 : 3;
        value_i   = prn1_part + prn2_part + (noise[1:0] == 2'd0 ? -1 : noise[1:0] == 2'd3 ? 1 : 0);
        value_q   = int'(noise[4:2]) % 5 - 2;
        smp_valid = 1'b1;
        smp_i     = 4'(value_i);
        smp_q     = 4'(value_q);

        {carry, phase} = {1'b0, phase} + {1'b0, CODE_FREQ};
        if (carry)
          chip = (chip + 1) % 1023;

        @(negedge core_clk);
        smp_valid = 1'b0;
        repeat (2) @(negedge core_clk);
      end
    end
  end

  // ==========================================================================
  // Metric settings and the expected ratio record
  // ==========================================================================

  typedef struct {
    logic [3:0]       prompt_tap;
    logic [23:0]      min_prompt;
    logic [4:0]       pair_on;
    logic [4:0][3:0]  early_tap;
    logic [4:0][3:0]  late_tap;
    logic [4:0][15:0] diff_expect;
    logic [4:0][15:0] diff_thresh;
    logic [4:0][15:0] sum_expect;
    logic [4:0][15:0] sum_thresh;
  } settings_t;

  settings_t settings;
  settings_t settings_list [$];

  function automatic longint tap_sum(logic [11:0][23:0] sums, logic [3:0] tap);
    if (tap > 4'd11)
      return 0;
    return longint'($signed(sums[tap]));
  endfunction

  function automatic void saturate(inout longint value, output bit saturated);
    saturated = 1'b0;
    if (value > 32767) begin
      value     = 32767;
      saturated = 1'b1;
    end else if (value < -32768) begin
      value     = -32768;
      saturated = 1'b1;
    end
  endfunction

  function automatic bit test_failed(longint value, logic [15:0] expected, logic [15:0] threshold);
    longint deviation;
    deviation = value - longint'($signed(expected));
    if (deviation < 0)
      deviation = -deviation;
    return deviation > longint'(threshold);
  endfunction

  // Words 1 to 7 of the ratio record for a dump's I sums
  function automatic logic [7:1][31:0] ratio_words(settings_t s, logic [11:0][23:0] sums);
    logic [7:1][31:0] words;
    logic [31:0]      flags;
    longint           prompt;
    longint           magnitude;
    longint           early;
    longint           late;
    longint           difference;
    longint           total;
    bit               difference_saturated;
    bit               total_saturated;

    words     = '0;
    flags     = '0;
    prompt    = tap_sum(sums, s.prompt_tap);
    magnitude = prompt < 0 ? -prompt : prompt;
    words[1]  = 32'(prompt);

    if (prompt == 0 || magnitude < longint'(s.min_prompt)) begin
      flags[20] = 1'b1;
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        if (s.pair_on[k]) begin
          early      = tap_sum(sums, s.early_tap[k]);
          late       = tap_sum(sums, s.late_tap[k]);
          difference = ((early - late) * 16384) / prompt;
          total      = ((early + late) * 8192) / prompt;
          saturate(difference, difference_saturated);
          saturate(total, total_saturated);
          words[2 + k]  = {16'(difference), 16'(total)};
          flags[k]      = test_failed(difference, s.diff_expect[k], s.diff_thresh[k]);
          flags[5 + k]  = test_failed(total, s.sum_expect[k], s.sum_thresh[k]);
          flags[10 + k] = difference_saturated;
          flags[15 + k] = total_saturated;
        end
      end
    end
    words[7] = flags;
    return words;
  endfunction

  // Settings writes, which the check makes only while the unit is off
  task automatic write_pair(int k);
    apb_write(ADDR_PAIR_BASE + 12'(16 * k),
              {settings.pair_on[k], 19'd0, settings.late_tap[k], 4'd0, settings.early_tap[k]});
    apb_write(ADDR_PAIR_BASE + 12'(16 * k + 4), {settings.diff_thresh[k], settings.diff_expect[k]});
    apb_write(ADDR_PAIR_BASE + 12'(16 * k + 8), {settings.sum_thresh[k], settings.sum_expect[k]});
  endtask

  function automatic logic [31:0] metric_ctrl(bit enable);
    return {20'd0, settings.prompt_tap, 7'd0, enable};
  endfunction

  // ==========================================================================
  // Dumps and their ratio records
  // ==========================================================================

  // One entry for each dump copy, in copy order. The dump record and the
  // ratio record that follow it on the stream are attached to it.
  typedef struct {
    int                channel;
    int                copy_edge;
    bit                enabled;
    bit                raised;
    int                raise_edge;
    int                settings_index;
    bit                dump_seen;
    int                dump_edge;
    int                number;
    logic [11:0][23:0] sums;
    bit                ratio_started;
    bit                ratio_seen;
    int                ratio_edge;
    int                verdict;
    int                case_tag;
    int                cause;
  } copy_t;

  // Causes of a verdict
  localparam int CAUSE_NONE    = 0;
  localparam int CAUSE_CUT     = 1;
  localparam int CAUSE_PENDING = 2;
  localparam int CAUSE_QUEUED  = 3;
  localparam int CAUSE_OFF     = 4;

  copy_t copy_list [$];
  int    latest_copy [CHANNELS];

  function automatic string cause_text(int cause);
    case (cause)
      CAUSE_CUT:     return "cut mid-computation";
      CAUSE_PENDING: return "pending at the switch-off";
      CAUSE_QUEUED:  return "queued at the switch-off";
      CAUSE_OFF:     return "copied while off";
      default:       return "normal";
    endcase
  endfunction

  function automatic string entry_text(int index);
    return $sformatf("channel %0d epoch %0d (copy at edge %0d, %s)", copy_list[index].channel,
                     copy_list[index].number, copy_list[index].copy_edge, cause_text(copy_list[index].cause));
  endfunction

  // ==========================================================================
  // Switch-off bookkeeping
  // ==========================================================================

  typedef struct {
    int          off_edge;
    int          on_edge;
    int          access_edge;
    string       state_name;
    int          cut_channel;
    int          cut_entry;
    int          offset;
    logic [15:0] pending;
    bit          queued;
    int          queued_entry;
    int          clear_edges;
    int          case_tag;
  } off_t;

  off_t off_list [$];
  int   case_number;

  // ==========================================================================
  // Stream sink
  // ==========================================================================

  bit                sink_open;
  logic [1:0]        sink_type;
  int                sink_channel;
  int                sink_length;
  int                sink_number;
  int                sink_words;
  int                sink_header_edge;
  logic [31:0]       sink_payload [$];
  int                last_dump_number [CHANNELS];
  int                last_bin_number [CHANNELS];
  int                dump_records;
  int                ratio_records;
  int                bin_records;
  int                ratio_while_off;
  bit                metric_off;
  int                low_prompt_records;
  int                saturated_records;
  int                failed_records;

  function automatic int sink_remaining();
    return sink_open ? sink_length - sink_words : 0;
  endfunction

  function automatic int find_dump(int channel, int number);
    for (int n = copy_list.size() - 1; n >= 0; n--)
      if (copy_list[n].channel == channel && copy_list[n].dump_seen && copy_list[n].number == number)
        return n;
    return -1;
  endfunction

  function automatic void sink_header(logic [31:0] word, int word_edge);
    int index;

    sink_type        = word[31:30];
    sink_channel     = int'(word[29:26]);
    sink_length      = int'(word[25:16]);
    sink_number      = int'(word[15:0]);
    sink_words       = 0;
    sink_header_edge = word_edge;
    sink_payload.delete();
    sink_open        = 1'b1;

    if (sink_type == 2'd3)
      fail($sformatf("header 0x%08h at edge %0d has type 3", word, word_edge));
    if (sink_channel >= CHANNELS)
      fail($sformatf("header 0x%08h at edge %0d names channel %0d", word, word_edge, sink_channel));
    if ((sink_type == TYPE_DUMP && sink_length != 24) || (sink_type == TYPE_RATIO && sink_length != 7)
        || (sink_type == TYPE_BIN && sink_length != 512))
      fail($sformatf("header 0x%08h at edge %0d has length %0d for type %0d", word, word_edge, sink_length, sink_type));

    // A ratio header marks its dump as started, for the queued case
    if (sink_type == TYPE_RATIO && sink_channel < CHANNELS) begin
      index = find_dump(sink_channel, sink_number);
      if (index < 0)
        fail($sformatf("ratio header of channel %0d epoch %0d at edge %0d comes before any dump record of that epoch",
                       sink_channel, sink_number, word_edge));
      else
        copy_list[index].ratio_started = 1'b1;
      if (metric_off)
        ratio_while_off++;
    end
  endfunction

  function automatic void dump_record();
    int                index;
    logic [11:0][23:0] sums;

    dump_records++;
    for (int t = 0; t < TAPS; t++) begin
      sums[t] = sink_payload[2 * t][23:0];
      if (sink_payload[2 * t] !== {{8{sink_payload[2 * t][23]}}, sink_payload[2 * t][23:0]}
          || sink_payload[2 * t + 1] !== {{8{sink_payload[2 * t + 1][23]}}, sink_payload[2 * t + 1][23:0]})
        fail($sformatf("dump of channel %0d epoch %0d: tap %0d sums 0x%08h 0x%08h are not sign-extended",
                       sink_channel, sink_number, t, sink_payload[2 * t], sink_payload[2 * t + 1]));
    end

    // Consecutive numbers, so no copy was skipped
    if (sink_number != ((last_dump_number[sink_channel] + 1) & 16'hFFFF))
      fail($sformatf("dump of channel %0d carries epoch %0d after epoch %0d", sink_channel, sink_number,
                     last_dump_number[sink_channel]));
    last_dump_number[sink_channel] = sink_number;

    index = -1;
    for (int n = 0; n < copy_list.size() && index < 0; n++)
      if (copy_list[n].channel == sink_channel && !copy_list[n].dump_seen)
        index = n;
    if (index < 0) begin
      fail($sformatf("dump of channel %0d epoch %0d at edge %0d has no copy", sink_channel, sink_number,
                     sink_header_edge));
      return;
    end
    copy_list[index].dump_seen = 1'b1;
    copy_list[index].dump_edge = sink_header_edge;
    copy_list[index].number    = sink_number;
    copy_list[index].sums      = sums;
  endfunction

  function automatic void ratio_record();
    int               index;
    logic [7:1][31:0] expected;

    ratio_records++;
    index = find_dump(sink_channel, sink_number);
    if (index < 0)
      return;

    if (copy_list[index].ratio_seen) begin
      fail($sformatf("second ratio record for %s", entry_text(index)));
      return;
    end
    copy_list[index].ratio_seen = 1'b1;
    copy_list[index].ratio_edge = sink_header_edge;

    if (copy_list[index].verdict == NONE) begin
      fail($sformatf("ratio record at edge %0d for %s", sink_header_edge, entry_text(index)));
      return;
    end
    if (!copy_list[index].raised) begin
      fail($sformatf("ratio record at edge %0d for %s, which the unit never queued", sink_header_edge,
                     entry_text(index)));
      return;
    end

    expected = ratio_words(settings_list[copy_list[index].settings_index], copy_list[index].sums);
    low_prompt_records += int'(expected[7][20]);
    saturated_records  += int'(expected[7][19:10] != '0);
    failed_records     += int'(expected[7][9:0] != '0);
    for (int w = 1; w <= 7; w++)
      if (sink_payload[w - 1] !== expected[w])
        fail($sformatf("ratio record of %s: word %0d is 0x%08h, expected 0x%08h", entry_text(index), w,
                       sink_payload[w - 1], expected[w]));
  endfunction

  function automatic void bin_record();
    bin_records++;
    if (sink_number != ((last_bin_number[sink_channel] + 1) & 16'hFFFF))
      fail($sformatf("bin record of channel %0d carries interval %0d after interval %0d", sink_channel,
                     sink_number, last_bin_number[sink_channel]));
    last_bin_number[sink_channel] = sink_number;
    foreach (sink_payload[a])
      if (sink_payload[a] !== {{6{sink_payload[a][25]}}, sink_payload[a][25:0]}) begin
        fail($sformatf("bin record of channel %0d interval %0d: word %0d is 0x%08h, not sign-extended",
                       sink_channel, sink_number, a, sink_payload[a]));
        break;
      end
  endfunction

  // dump_ready is held at 1, so a word valid after an edge is taken at the next
  function automatic void sink_word();
    int word_edge;

    word_edge = cycle + 1;
    if ($isunknown({dump_valid, dump_first, dump_last})) begin
      fail($sformatf("stream flags unknown at edge %0d", word_edge));
      return;
    end
    if (!dump_valid)
      return;
    if ($isunknown(dump_data))
      fail($sformatf("stream word unknown at edge %0d", word_edge));

    if (dump_first) begin
      if (sink_open)
        fail($sformatf("header at edge %0d cuts a record of type %0d channel %0d after %0d of %0d words",
                       word_edge, sink_type, sink_channel, sink_words, sink_length));
      sink_header(dump_data, word_edge);
      if (dump_last) begin
        fail($sformatf("header at edge %0d is also marked last", word_edge));
        sink_open = 1'b0;
      end
      return;
    end

    if (!sink_open) begin
      fail($sformatf("word 0x%08h at edge %0d lies outside any record", dump_data, word_edge));
      return;
    end
    sink_payload.push_back(dump_data);
    sink_words++;

    if (dump_last != (sink_words == sink_length)) begin
      fail($sformatf("record of type %0d channel %0d: dump_last %0b at word %0d of %0d", sink_type,
                     sink_channel, dump_last, sink_words, sink_length));
      sink_open = 1'b0;
      return;
    end
    if (!dump_last)
      return;

    sink_open = 1'b0;
    case (sink_type)
      TYPE_DUMP:  dump_record();
      TYPE_RATIO: ratio_record();
      TYPE_BIN:   bin_record();
      default:    ;
    endcase
  endfunction

  // ==========================================================================
  // Core probes
  // ==========================================================================

  // Read only to time the switch-off and to tell which dump it met: the
  // dump-pending and metric-pending flags, the register file's access, and
  // the metric unit's enable, state, select, record slot store and the flag
  // of records waiting in the slots.
  logic [CHANNELS-1:0] dump_pending_flags;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_probe
    assign dump_pending_flags[k] = `SQM_CORE.g_channel[k].u_channel.dump_pending;
  end

  function automatic int select_index(logic [CHANNELS-1:0] select);
    for (int c = 0; c < CHANNELS; c++)
      if (select[c])
        return c;
    return -1;
  endfunction

  // Computations, from the first read state to the queued record
  typedef struct {
    int channel;
    int start_edge;
    int others_pending;
  } start_t;

  start_t start_list [$];
  int     raise_count;

  // Division flags of the last whole computation of a regular channel, one
  // a clock
  int     current_states [$];
  int     timeline [$];
  bit     timeline_valid;
  int     current_start;
  int     current_channel;

  bit                  enable_before;
  logic [CHANNELS-1:0] dump_pending_before;
  bit                  busy_before;
  bit                  store_before;
  int                  access_edge;
  int                  off_open;

  always @(negedge core_clk) begin
    bit                  enable_now;
    string               state_name;
    bit                  busy_now;
    bit                  queued_now;
    logic [CHANNELS-1:0] pending_now;
    int                  selected;
    copy_t               entry;
    off_t                off;

    sink_word();

    if (core_rst_n !== 1'b1) begin
      enable_before       = 1'b0;
      dump_pending_before = '0;
      busy_before         = 1'b0;
      store_before        = 1'b0;
      access_edge         = -1;
    end else begin
      enable_now  = `SQM_CORE.u_metric.metric_enable;
      state_name  = `SQM_CORE.u_metric.state.name();
      busy_now    = state_name != "IDLE";
      queued_now  = `SQM_CORE.u_metric.ratio_pending;
      pending_now = `SQM_CORE.u_metric.metric_pending;
      selected    = select_index(`SQM_CORE.u_metric.metric_select);

      // The access is made at the next edge
      if (`SQM_CORE.u_regfile.access === 1'b1)
        access_edge = cycle + 1;

      // Copies. The flag is raised when the enable was 1 before the edge.
      for (int c = 0; c < CHANNELS; c++) begin
        if (dump_pending_flags[c] === 1'b1 && dump_pending_before[c] !== 1'b1) begin
          entry                = '{default: 0};
          entry.channel        = c;
          entry.copy_edge      = cycle;
          entry.enabled        = enable_before;
          entry.raise_edge     = -1;
          entry.number         = -1;
          entry.verdict        = enable_before ? NEED : NONE;
          entry.cause          = enable_before ? CAUSE_NONE : CAUSE_OFF;
          entry.case_tag       = enable_before ? -1 : case_number;
          entry.settings_index = -1;
          copy_list.push_back(entry);
          latest_copy[c] = copy_list.size() - 1;
          if (pending_now[c] !== enable_before)
            fail($sformatf("copy of channel %0d at edge %0d left metric-pending at %0b with ENABLE %0b",
                           c, cycle, pending_now[c], enable_before));
        end
      end

      // Computation start
      if (!busy_before && busy_now) begin
        current_start   = cycle;
        current_channel = selected;
        current_states.delete();
        start_list.push_back('{selected, cycle, $countones(pending_now) - 1});
      end
      if (busy_now)
        current_states.push_back(state_name == "DIVIDE");

      // Record queued at the last edge, into a record slot
      if (store_before) begin
        raise_count++;
        if (!enable_before)
          fail($sformatf("ratio record of channel %0d queued at edge %0d while METRIC_CTRL.ENABLE was 0",
                         selected, cycle));
        if (selected < 0 || latest_copy[selected] < 0) begin
          fail($sformatf("ratio record queued at edge %0d with no dump", cycle));
        end else if (!copy_list[latest_copy[selected]].enabled || copy_list[latest_copy[selected]].raised) begin
          fail($sformatf("ratio record queued at edge %0d for %s, which had no pending flag", cycle,
                         entry_text(latest_copy[selected])));
        end else begin
          copy_list[latest_copy[selected]].raised         = 1'b1;
          copy_list[latest_copy[selected]].raise_edge     = cycle;
          copy_list[latest_copy[selected]].settings_index = settings_list.size() - 1;
        end
        if (selected == current_channel && regular_channel(selected)) begin
          timeline       = current_states;
          timeline_valid = 1'b1;
        end
      end

      // Switch-off. A dump whose record is not queued by this edge is
      // served no more.
      if (enable_before && !enable_now) begin
        off.off_edge     = cycle;
        off.on_edge      = -1;
        off.access_edge  = access_edge;
        off.state_name   = state_name;
        off.cut_channel  = busy_now ? selected : -1;
        off.cut_entry    = -1;
        off.offset       = cycle - current_start;
        off.pending      = 16'(pending_now);
        off.queued       = queued_now;
        off.queued_entry = -1;
        off.clear_edges  = -1;
        off.case_tag     = case_number;

        if (access_edge < 0 || cycle != access_edge + METRIC_EDGES)
          fail($sformatf("METRIC_CTRL.ENABLE fell at edge %0d, %0d edges after the access at edge %0d, expected %0d",
                         cycle, cycle - access_edge, access_edge, METRIC_EDGES));

        for (int c = 0; c < CHANNELS; c++) begin
          int index;
          index = latest_copy[c];
          if (index >= 0 && copy_list[index].enabled && copy_list[index].verdict == NEED) begin
            if (!copy_list[index].raised) begin
              copy_list[index].case_tag = case_number;
              if (c == off.cut_channel) begin
                copy_list[index].cause   = CAUSE_CUT;
                copy_list[index].verdict = expect_record_after_off ? NEED : NONE;
                off.cut_entry            = index;
              end else begin
                copy_list[index].cause   = CAUSE_PENDING;
                copy_list[index].verdict = NONE;
              end
              if (pending_now[c] !== 1'b1)
                fail($sformatf("%s has no metric-pending flag at the switch-off", entry_text(index)));
            end else if (!copy_list[index].ratio_started) begin
              copy_list[index].case_tag = case_number;
              copy_list[index].cause    = CAUSE_QUEUED;
              copy_list[index].verdict  = OPEN;
              off.queued_entry          = index;
            end
          end
        end
        off_list.push_back(off);
        off_open   = off_list.size() - 1;
        metric_off = 1'b1;
      end

      // Flags cleared
      if (off_open >= 0 && off_list[off_open].clear_edges < 0 && pending_now == '0) begin
        off_list[off_open].clear_edges = cycle - off_list[off_open].off_edge;
        if (off_list[off_open].clear_edges > CLEAR_LIMIT)
          fail($sformatf("metric-pending flags cleared %0d edges after the switch-off at edge %0d, limit %0d",
                         off_list[off_open].clear_edges, off_list[off_open].off_edge, CLEAR_LIMIT));
      end

      // Switch-on
      if (!enable_before && enable_now) begin
        if (access_edge < 0 || cycle != access_edge + METRIC_EDGES)
          fail($sformatf("METRIC_CTRL.ENABLE rose at edge %0d, %0d edges after the access at edge %0d, expected %0d",
                         cycle, cycle - access_edge, access_edge, METRIC_EDGES));
        if (off_open >= 0) begin
          off_list[off_open].on_edge = cycle;
          if (off_list[off_open].clear_edges < 0)
            fail($sformatf("metric-pending flags 0x%0h still set when the unit was switched on at edge %0d",
                           pending_now, cycle));
        end
        off_open   = -1;
        metric_off = 1'b0;
      end

      enable_before       = enable_now;
      dump_pending_before = dump_pending_flags;
      busy_before         = busy_now;
      store_before        = `SQM_CORE.u_metric.store;
    end
  end

  // ==========================================================================
  // Switch-off and switch-on
  // ==========================================================================

  // Edges from the call of a METRIC_CTRL write to its change, set by the
  // calibration writes
  int write_edges;

  task automatic switch_metric(bit enable);
    int count;
    count = off_list.size();
    apb_write(ADDR_METRIC_CTRL, metric_ctrl(enable));
    if (!enable)
      wait (off_list.size() > count);
    else
      wait (metric_off == 1'b0);
  endtask

  task automatic wait_edges(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Case checks
  // ==========================================================================

  // Every channel must send dumps through the case and ratio records again
  // after the switch-on.
  task automatic check_case(string name, int first_off, int end_edge, int min_pending);
    int dumps [CHANNELS];
    int resumed [CHANNELS];
    int on_edge;
    int cut;
    int pending;
    int queued;
    int queued_sent;

    on_edge = off_list[off_list.size() - 1].on_edge;
    foreach (copy_list[n]) begin
      if (copy_list[n].dump_seen && copy_list[n].dump_edge > off_list[first_off].off_edge
          && copy_list[n].dump_edge <= end_edge)
        dumps[copy_list[n].channel]++;
      if (copy_list[n].ratio_seen && copy_list[n].copy_edge > on_edge && copy_list[n].ratio_edge <= end_edge)
        resumed[copy_list[n].channel]++;
      if (copy_list[n].case_tag == case_number) begin
        case (copy_list[n].cause)
          CAUSE_CUT:     cut++;
          CAUSE_PENDING: pending++;
          CAUSE_QUEUED: begin
            queued++;
            if (copy_list[n].ratio_seen)
              queued_sent++;
          end
          default: ;
        endcase
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (dumps[c] == 0)
        fail($sformatf("%s: no dump record of channel %0d from the switch-off to edge %0d", name, c, end_edge));
      if (resumed[c] == 0)
        fail($sformatf("%s: no ratio record of channel %0d for a dump after the switch-on at edge %0d",
                       name, c, on_edge));
    end

    if (pending < min_pending)
      fail($sformatf("%s: %0d dumps pending behind the cut one, expected at least %0d", name, pending, min_pending));

    foreach (copy_list[n])
      if (copy_list[n].case_tag == case_number && copy_list[n].verdict == NEED && !copy_list[n].ratio_seen)
        fail($sformatf("%s: no ratio record for %s, expected one%s", name, entry_text(n),
                       expect_record_after_off ? " (+expect_record_after_off)" : ""));

    $display("METRICOFF %s dumps cut %0d pending %0d queued %0d (sent %0d), min dumps %0d, min resumed ratios %0d",
             name, cut, pending, queued, queued_sent, dumps.min()[0], resumed.min()[0]);
  endtask

  function automatic void report_off(string name, off_t off);
    string computation;
    computation = off.cut_channel < 0 ? "no computation"
                  : $sformatf("channel %0d at offset %0d", off.cut_channel, off.offset);
    $display("METRICOFF %s off at edge %0d in state %s, %s, pending 0x%03h, queued %0b, flags clear after %0d edges, on %0d edges later",
             name, off.off_edge, off.state_name, computation, off.pending, off.queued, off.clear_edges,
             off.on_edge - off.off_edge);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Waits for a computation of a regular channel that starts with either no
  // other channel pending or at least three, and switches the unit off at
  // the given offset into it. Returns the switch-off's index.
  task automatic cut_at(string name, bit lone, int offset, output int off_index);
    start_t start;
    int     seen;
    int     call_edge;

    forever begin
      seen = start_list.size();
      wait (start_list.size() > seen);
      start = start_list[$];
      if (regular_channel(start.channel) && (lone ? start.others_pending == 0 : start.others_pending >= 3))
        break;
    end

    call_edge = start.start_edge + offset - write_edges;
    while (cycle < call_edge)
      @(posedge core_clk);
    switch_metric(1'b0);
    off_index = off_list.size() - 1;
  endtask

  // Offset of the middle of the n-th division in the last whole computation
  function automatic int division_middle(int n);
    int run;
    int first;
    run = 0;
    for (int k = 1; k < timeline.size(); k++) begin
      if (timeline[k] == 1 && timeline[k - 1] == 0)
        first = k;
      if (timeline[k] == 0 && timeline[k - 1] == 1) begin
        if (run == n)
          return (first + k) / 2;
        run++;
      end
    end
    return timeline.size() / 2;
  endfunction

  task automatic wait_timeline();
    while (!timeline_valid)
      wait_edges(100);
  endtask

  // Off for an epoch and a half from a given offset into a computation.
  // Retried when the switch-off lands after the record was queued.
  task automatic case_cut(string name, int division, bit late, bit lone, bit change_settings);
    int off_index;
    int offset;
    int first_off;
    int attempt;

    for (attempt = 0; attempt < 4; attempt++) begin
      wait_timeline();
      offset = late ? timeline.size() - 2 : division_middle(division);
      cut_at(name, lone, offset, off_index);
      if (attempt == 0)
        first_off = off_index;
      if (off_list[off_index].cut_entry >= 0)
        break;
      $display("METRICOFF %s attempt %0d landed at offset %0d in state %s, after the record, retrying", name,
               attempt, off_list[off_index].offset, off_list[off_index].state_name);
      switch_metric(1'b1);
      wait_edges(EPOCH_EDGES);
    end
    if (attempt == 4)
      fail($sformatf("%s: no switch-off met a computation", name));

    // Settings changed while the unit is off take effect at the switch-on
    if (change_settings) begin
      settings.pair_on[4]     = 1'b0;
      settings.min_prompt     = 24'd3000;
      settings.sum_thresh[0]  = 16'd60;
      settings.diff_expect[1] = 16'hFF80;
      settings_list.push_back(settings);
      timeline_valid = 1'b0;
      apb_write(ADDR_MIN_PROMPT, {8'd0, settings.min_prompt});
      write_pair(0);
      write_pair(1);
      write_pair(4);
    end

    wait_edges(EPOCH_EDGES * 3 / 2);
    switch_metric(1'b1);
    wait_edges(EPOCH_EDGES * 2);
    report_off(name, off_list[off_index]);
    if (off_list[off_index].cut_channel >= 0)
      $display("METRICOFF %s cut %0d edges before the record, in a computation of %0d edges", name,
               timeline.size() - off_list[off_index].offset, timeline.size());
    check_case(name, first_off, cycle, lone ? 0 : 3);
  endtask

  // Off and straight on again, during a computation with others pending
  task automatic case_quick_computing(string name);
    int off_index;
    wait_timeline();
    cut_at(name, 1'b0, division_middle(3), off_index);
    switch_metric(1'b1);
    wait_edges(EPOCH_EDGES * 2);
    report_off(name, off_list[off_index]);
    check_case(name, off_index, cycle, 3);
  endtask

  // Off while a finished record waits in the unit's buffer behind a bin
  // record, for the given number of edges
  task automatic case_queued(string name, int hold_edges);
    int off_index;
    int first_off;
    int seen;
    int attempt;

    for (attempt = 0; attempt < 6; attempt++) begin
      forever begin
        seen = raise_count;
        wait (raise_count > seen);
        if (sink_open && sink_type == TYPE_BIN && sink_remaining() > write_edges + 16)
          break;
      end
      switch_metric(1'b0);
      off_index = off_list.size() - 1;
      if (attempt == 0)
        first_off = off_index;
      if (off_list[off_index].queued_entry >= 0) begin
        wait_edges(hold_edges);
        switch_metric(1'b1);
        break;
      end
      switch_metric(1'b1);
      $display("METRICOFF %s attempt %0d found no record waiting, retrying", name, attempt);
      wait_edges(EPOCH_EDGES / 2);
    end
    if (attempt == 6)
      fail($sformatf("%s: no switch-off met a waiting record", name));

    wait_edges(EPOCH_EDGES * 2);
    report_off(name, off_list[off_index]);
    if (off_list[off_index].queued_entry >= 0)
      $display("METRICOFF %s waiting record of %s %s", name, entry_text(off_list[off_index].queued_entry),
               !copy_list[off_list[off_index].queued_entry].ratio_seen ? "dropped"
               : copy_list[off_list[off_index].queued_entry].ratio_edge <= off_list[off_index].on_edge
               ? $sformatf("sent at edge %0d, while off", copy_list[off_list[off_index].queued_entry].ratio_edge)
               : $sformatf("sent at edge %0d, after the switch-on", copy_list[off_list[off_index].queued_entry].ratio_edge));
    check_case(name, first_off, cycle, 0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    int          calls [6];
    int          open_sent;
    int          open_dropped;
    int          cut_total;
    int          pending_total;
    int          off_total;

    expect_record_after_off = $test$plusargs("expect_record_after_off");
    code_prn1 = make_code(1);
    code_prn2 = make_code(2);
    for (int c = 0; c < CHANNELS; c++) begin
      latest_copy[c]      = -1;
      last_dump_number[c] = -1;
      last_bin_number[c]  = -1;
    end
    off_open = -1;

    // A count below the core's would leave its last channels unchecked
    if (`SQM_CORE.NUM_CHANNELS != CHANNELS)
      fail($sformatf("the core has %0d channels, the check covers %0d", `SQM_CORE.NUM_CHANNELS, CHANNELS));
    if (`SQM_CORE.READ_STAGE != `SQM_READ_STAGE)
      fail($sformatf("the core has READ_STAGE %0d, the check expects %0d", `SQM_CORE.READ_STAGE, `SQM_READ_STAGE));

    // Reset
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (10) @(posedge pclk);

    apb_read(ADDR_ID, data);
    if (data[31:16] != 16'h5351 || data[7:0] != 8'(CHANNELS))
      fail($sformatf("ID reads 0x%08h", data));

    // Metric settings
    settings.prompt_tap  = 4'd0;
    settings.min_prompt  = 24'd1500;
    settings.pair_on     = 5'b11111;
    settings.early_tap   = {4'd9,     4'd7,     4'd5,     4'd3,     4'd1};
    settings.late_tap    = {4'd15,    4'd8,     4'd6,     4'd4,     4'd2};
    settings.diff_expect = {16'h1000, 16'hFF00, 16'h0100, 16'h0000, 16'h0000};
    settings.diff_thresh = {16'd2000, 16'd500,  16'd400,  16'd300,  16'd200};
    settings.sum_expect  = {16'h0800, 16'h2000, 16'h3000, 16'h3800, 16'h3E00};
    settings.sum_thresh  = {16'd1000, 16'd1000, 16'd800,  16'd600,  16'd150};
    settings_list.push_back(settings);
    apb_write(ADDR_MIN_PROMPT, {8'd0, settings.min_prompt});
    for (int k = 0; k < PAIRS; k++)
      write_pair(k);

    // Calibration of the write's delay, before any dump exists
    for (int n = 0; n < 6; n++) begin
      int call_edge;
      wait_edges(n);
      @(posedge core_clk);
      call_edge = cycle;
      apb_write(ADDR_METRIC_CTRL, metric_ctrl(1'b1));
      wait_edges(METRIC_EDGES + 2);
      calls[n] = access_edge + METRIC_EDGES - call_edge;
    end
    write_edges = calls.min()[0];
    $display("METRICOFF write to change %0d to %0d edges", calls.min()[0], calls.max()[0]);
    if (`SQM_CORE.u_metric.metric_enable !== 1'b1)
      fail("METRIC_CTRL.ENABLE is not 1 after the calibration writes");

    // Channels
    for (int c = 0; c < CHANNELS; c++) begin
      apb_write(channel_addr(c, OFFSET_CODE_FREQ), CODE_FREQ);
      apb_write(channel_addr(c, OFFSET_CODE_START), {channel_phase(c), 6'd0, channel_start(c)});
      for (int t = 0; t < TAPS; t += 2)
        apb_write(channel_addr(c, OFFSET_TAP01 + 6'(2 * t)),
                  {3'd0, 13'(TAP_OFFSET[t + 1]), 3'd0, 13'(TAP_OFFSET[t])});
    end
    for (int c = 0; c < CHANNELS; c++)
      apb_write(channel_addr(c, OFFSET_CH_CTRL), {8'd0, channel_interval(c), 3'd0, channel_prn(c), 7'd0, 1'b1});

    // Samples only once every scrub has ended
    for (int c = 0; c < CHANNELS; c++) begin
      do
        apb_read(channel_addr(c, OFFSET_STATUS), data);
      while (data[1] !== 1'b0);
      if (data[0] !== 1'b1)
        fail($sformatf("channel %0d STATUS reads 0x%08h after its scrub", c, data));
    end
    sampling = 1'b1;

    // Two epochs of normal operation
    wait_edges(EPOCH_EDGES * 2);
    wait_timeline();
    $display("METRICOFF computation of a regular channel %0d edges", timeline.size());

    // Cases
    case_number = 1;
    case_cut("cut_early", 0, 1'b0, 1'b1, 1'b0);
    case_number = 2;
    case_cut("cut_late", 0, 1'b1, 1'b1, 1'b0);
    case_number = 3;
    case_cut("cut_middle", 4, 1'b0, 1'b1, 1'b1);
    case_number = 4;
    case_cut("pending_long", 2, 1'b0, 1'b0, 1'b0);
    case_number = 5;
    case_quick_computing("quick_computing");
    case_number = 6;
    case_queued("quick_queued", 0);
    case_number = 7;
    case_queued("queued_long", EPOCH_EDGES * 3 / 2);
    case_number = 8;

    // Drain
    sampling = 1'b0;
    wait_edges(EPOCH_EDGES);
    for (int n = 0; n < 20 && (sink_open || dump_valid || `SQM_CORE.u_metric.metric_pending != '0
                                || `SQM_CORE.u_metric.ratio_pending); n++)
      wait_edges(500);

    // Counters
    apb_read(ADDR_SAMPLE_SKIP, data);
    if (data[15:0] != 16'd0)
      fail($sformatf("SAMPLE_SKIP reads %0d", data[15:0]));
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_addr(c, OFFSET_DUMP_SKIP), data);
      if (data[15:0] != 16'd0)
        fail($sformatf("channel %0d DUMP_SKIP reads %0d", c, data[15:0]));
      apb_read(channel_addr(c, OFFSET_BIN_DROP), data);
      if (data[15:0] != 16'd0)
        fail($sformatf("channel %0d BIN_DROP reads %0d", c, data[15:0]));
    end

    // Every dump sent, and every kept record seen
    foreach (copy_list[n]) begin
      if (!copy_list[n].dump_seen)
        fail($sformatf("no dump record for the copy of channel %0d at edge %0d", copy_list[n].channel,
                       copy_list[n].copy_edge));
      else if (copy_list[n].verdict == NEED && !copy_list[n].ratio_seen && copy_list[n].case_tag < 0)
        fail($sformatf("no ratio record for %s", entry_text(n)));
      if (copy_list[n].verdict == OPEN) begin
        if (copy_list[n].ratio_seen)
          open_sent++;
        else
          open_dropped++;
      end
      if (copy_list[n].cause == CAUSE_CUT)
        cut_total++;
      if (copy_list[n].cause == CAUSE_PENDING)
        pending_total++;
    end
    if (sink_open)
      fail($sformatf("a record of type %0d channel %0d is still open at the end", sink_type, sink_channel));
    off_total = off_list.size();

    $display("METRICOFF records dump %0d ratio %0d bin %0d, switch-offs %0d, cut %0d, pending dropped %0d, waiting records sent %0d dropped %0d, ratio headers while off %0d",
             dump_records, ratio_records, bin_records, off_total, cut_total, pending_total, open_sent,
             open_dropped, ratio_while_off);
    $display("METRICOFF ratio records with low prompt %0d, a saturated ratio %0d, a failed test %0d",
             low_prompt_records, saturated_records, failed_records);

    if (errors == 0) begin
      $display("METRICOFF PASS %0d cases", case_number - 1);
    end else begin
      $display("METRICOFF FAIL %0d errors", errors);
      $error("metric switch-off check failed");
    end
    $finish;
  end

endmodule
