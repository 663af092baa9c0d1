// ============================================================================
// sqm_tb_pkg.svh
// Reference model and bench classes of Heze-SQM
// ============================================================================

package sqm_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int ID_ADDR          = 'h000;
  localparam int SAMPLE_SKIP_ADDR = 'h004;
  localparam int METRIC_CTRL_ADDR = 'h010;
  localparam int MIN_PROMPT_ADDR  = 'h014;
  localparam int PAIR_BASE        = 'h020;
  localparam int PAIR_STRIDE      = 'h010;
  localparam int CHANNEL_BASE     = 'h400;
  localparam int CHANNEL_STRIDE   = 'h040;

  localparam int CH_CTRL          = 'h00;
  localparam int CARR_FREQ        = 'h04;
  localparam int CODE_FREQ        = 'h08;
  localparam int CODE_START       = 'h0C;
  localparam int TAP01            = 'h10;
  localparam int STATUS           = 'h28;
  localparam int EPOCH            = 'h2C;
  localparam int DUMP_SKIP        = 'h30;
  localparam int BIN_DROP         = 'h34;

  localparam int MAX_CHANNELS     = 16;
  localparam int TAPS             = 12;
  localparam int PAIRS            = 5;
  localparam int CODE_LENGTH      = 1023;
  localparam int BIN_WORDS        = 512;

  localparam int TYPE_DUMP        = 0;
  localparam int TYPE_RATIO       = 1;
  localparam int TYPE_BIN         = 2;
  localparam int DUMP_LENGTH      = 24;
  localparam int RATIO_LENGTH     = 7;
  localparam int BIN_LENGTH       = 512;

  typedef enum int {REG_UNMAPPED, REG_RO, REG_RW} reg_kind_e;

  function automatic int channel_addr(int channel, int offset);
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset;
  endfunction

  function automatic int pair_addr(int pair, int offset);
    return PAIR_BASE + PAIR_STRIDE * pair + offset;
  endfunction

  // Decode one byte address into its kind and the mask of its fields.
  function automatic reg_kind_e reg_kind(int addr, int num_channels, output logic [31:0] mask);
    int word;
    int offset;
    int channel;
    word = addr & 'hFFC;
    mask = '0;
    if (word == ID_ADDR || word == SAMPLE_SKIP_ADDR)
      return REG_RO;
    if (word == METRIC_CTRL_ADDR) begin
      mask = 32'h0000_0F01;
      return REG_RW;
    end
    if (word == MIN_PROMPT_ADDR) begin
      mask = 32'h00FF_FFFF;
      return REG_RW;
    end
    if (word >= PAIR_BASE && word < PAIR_BASE + PAIRS * PAIR_STRIDE) begin
      offset = (word - PAIR_BASE) % PAIR_STRIDE;
      if (offset == 'h0) begin
        mask = 32'h8000_0F0F;
        return REG_RW;
      end
      if (offset == 'h4 || offset == 'h8) begin
        mask = 32'hFFFF_FFFF;
        return REG_RW;
      end
      return REG_UNMAPPED;
    end
    if (word < CHANNEL_BASE)
      return REG_UNMAPPED;
    channel = (word - CHANNEL_BASE) / CHANNEL_STRIDE;
    offset  = (word - CHANNEL_BASE) % CHANNEL_STRIDE;
    if (channel >= num_channels)
      return REG_UNMAPPED;
    case (offset)
      CH_CTRL:                  mask = 32'h00FF_1F01;
      CARR_FREQ, CODE_FREQ:     mask = 32'hFFFF_FFFF;
      CODE_START:               mask = 32'hFFFF_03FF;
      'h10, 'h14, 'h18, 'h1C,
      'h20, 'h24:               mask = 32'h1FFF_1FFF;
      STATUS, EPOCH, DUMP_SKIP,
      BIN_DROP:                 return REG_RO;
      default:                  return REG_UNMAPPED;
    endcase
    return REG_RW;
  endfunction

  // ==========================================================================
  // Carrier table and C/A code
  // ==========================================================================

  function automatic int carrier_cos(int k);
    int table_cos[16] = '{7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6};
    return table_cos[k & 15];
  endfunction

  function automatic int carrier_sin(int k);
    int table_sin[16] = '{0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3};
    return table_sin[k & 15];
  endfunction

  // G2 phase selector taps of PRN 1 to 32 (IS-GPS-200, table 3-Ia)
  function automatic void g2_taps(int prn, output int first, output int second);
    int tap_first[32]  = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                           1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
    int tap_second[32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                           4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};
    first  = tap_first[prn - 1];
    second = tap_second[prn - 1];
  endfunction

  // Bit n of the result is code bit n. Chip 0 is the all-ones state of G1 and G2.
  function automatic logic [CODE_LENGTH-1:0] ca_code(int prn);
    logic [10:1] g1;
    logic [10:1] g2;
    logic        g1_feedback;
    logic        g2_feedback;
    int          first;
    int          second;
    logic [CODE_LENGTH-1:0] code;
    g2_taps(prn, first, second);
    g1 = '1;
    g2 = '1;
    for (int n = 0; n < CODE_LENGTH; n++) begin
      code[n] = g1[10] ^ g2[first] ^ g2[second];
      g1_feedback = g1[3] ^ g1[10];
      g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], g1_feedback};
      g2 = {g2[9:1], g2_feedback};
    end
    return code;
  endfunction

  // First ten chips of PRN 1 to 32 in octal (IS-GPS-200, table 3-Ia)
  function automatic int ca_first_chips(int prn);
    int octal[32] = '{'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
                      'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
                      'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
                      'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};
    return octal[prn - 1];
  endfunction

  function automatic int chip_value(logic [CODE_LENGTH-1:0] code, int chip);
    return code[chip] ? -1 : 1;
  endfunction

  function automatic int wrap_chip(int chip);
    return ((chip % CODE_LENGTH) + CODE_LENGTH) % CODE_LENGTH;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int sext24(int value);
    return (value << 8) >>> 8;
  endfunction

  function automatic int sext13(int value);
    return (value << 19) >>> 19;
  endfunction

  // ==========================================================================
  // Ratio tests
  // ==========================================================================

  typedef struct packed {
    logic [31:0] control;
    logic [31:0] min_prompt;
    logic [PAIRS-1:0][31:0] taps;
    logic [PAIRS-1:0][31:0] diff;
    logic [PAIRS-1:0][31:0] sum;
  } metric_config_t;

  function automatic int tap_sum(logic [TAPS-1:0][23:0] sums, int tap);
    if (tap >= TAPS)
      return 0;
    return sext24(int'(sums[tap]));
  endfunction

  function automatic void saturate(longint value, output int result, output bit saturated);
    saturated = value > 32767 || value < -32768;
    if (value > 32767)
      result = 32767;
    else if (value < -32768)
      result = -32768;
    else
      result = int'(value);
  endfunction

  function automatic bit test_fails(int value, logic [31:0] setting);
    int expect_value;
    int thresh;
    int distance;
    expect_value = int'($signed(setting[15:0]));
    thresh       = int'(setting[31:16]);
    distance     = value - expect_value;
    if (distance < 0)
      distance = -distance;
    return distance > thresh;
  endfunction

  // Payload of one ratio record: P, five pair words and the flags.
  function automatic void ratio_payload(logic [TAPS-1:0][23:0] sums, metric_config_t config_now,
                                        output logic [RATIO_LENGTH-1:0][31:0] payload);
    longint prompt;
    longint early;
    longint late;
    longint magnitude;
    int     diff_value;
    int     sum_value;
    bit     diff_saturated;
    bit     sum_saturated;
    logic [31:0] flags;
    prompt    = tap_sum(sums, int'(config_now.control[11:8]));
    magnitude = prompt < 0 ? -prompt : prompt;
    payload   = '0;
    flags     = '0;
    payload[0] = 32'(prompt);
    if (prompt == 0 || magnitude < longint'(config_now.min_prompt[23:0])) begin
      flags[20]  = 1'b1;
      payload[6] = flags;
      return;
    end
    for (int k = 0; k < PAIRS; k++) begin
      if (!config_now.taps[k][31])
        continue;
      early = tap_sum(sums, int'(config_now.taps[k][3:0]));
      late  = tap_sum(sums, int'(config_now.taps[k][11:8]));
      saturate(((early - late) * 16384) / prompt, diff_value, diff_saturated);
      saturate(((early + late) * 8192) / prompt, sum_value, sum_saturated);
      payload[1 + k] = {16'(diff_value), 16'(sum_value)};
      flags[k]       = test_fails(diff_value, config_now.diff[k]);
      flags[5 + k]   = test_fails(sum_value, config_now.sum[k]);
      flags[10 + k]  = diff_saturated;
      flags[15 + k]  = sum_saturated;
    end
    payload[6] = flags;
  endfunction

  // ==========================================================================
  // Channel reference
  // ==========================================================================

  typedef logic [TAPS-1:0][23:0] tap_sums_t;

  class bin_record;
    int          number;
    longint      done_cycle;
    int          samples_at_done;
    logic [31:0] word  [BIN_WORDS];
    int          limit [BIN_WORDS];
  endclass

  // One channel from one enable to its disable or reset.
  class channel_ref;
    int     channel;
    int     serial;
    int     prn;
    logic [CODE_LENGTH-1:0] code;
    longint enable_cycle;

    // live settings
    logic [31:0] carr_freq;
    logic [31:0] code_freq;
    int          offset [TAPS];
    int          interval_epochs;

    // NCO and tap state
    logic [31:0] carrier_phase;
    logic [31:0] code_phase;
    int          chip;
    tap_sums_t   sum_i;
    tap_sums_t   sum_q;
    bit          sign_negative;

    // progress
    bit     scrubbing;
    bit     running;
    bit     stopped;
    bit     cut_by_reset;
    int     samples;
    int     first_sample;
    int     epochs;
    int     open_epochs;
    int     intervals;
    bit     intervals_held;
    bit     last_binned;

    // reference results, by epoch and by interval
    tap_sums_t dump_i [$];
    tap_sums_t dump_q [$];
    int        epoch_end_sample [$];
    longint    epoch_end_cycle  [$];
    bit        epoch_metric_on  [$];
    int        interval_end_sample [$];
    longint    interval_end_cycle  [$];
    int        word_sample [BIN_WORDS][$];
    int        word_value  [BIN_WORDS][$];
    int        drop_first [$];
    int        drop_count [$];

    // Two stops of binning around one epoch end. BIN_DROP gives only their sum, so the count of
    // the first stays open between two values, and the bin records settle it.
    bit        split_open;
    int        split_first;
    int        split_earliest;
    int        split_latest;
    int        split_end;
    int        split_drop     [$];
    int        split_least    [$];
    int        split_most     [$];
    int        split_dropped  [$];
    int        split_epoch    [$];
    int        split_interval [$];

    // records received
    longint     dump_done_cycle  [$];
    longint     ratio_done_cycle [$];
    bit         dump_matched     [$];
    int         last_dump_epoch;
    int         last_ratio_epoch;
    int         dumps_received;
    int         dumps_skipped;
    bin_record  bin_records [$];
    int         overdue_interval [$];
    int         bin_drop_read;
    bit         bins_checked;

    function new(int channel, int serial, int prn, logic [31:0] code_start);
      int start_chip;
      this.channel          = channel;
      this.serial           = serial;
      this.prn              = prn;
      this.code             = ca_code(prn);
      start_chip            = int'(code_start[9:0]);
      this.chip             = start_chip > 1022 ? 1022 : start_chip;
      this.code_phase       = {code_start[31:16], 16'h0000};
      this.carrier_phase    = '0;
      this.carr_freq        = '0;
      this.code_freq        = '0;
      this.interval_epochs  = 1;
      this.sum_i            = '0;
      this.sum_q            = '0;
      this.sign_negative    = 1'b0;
      this.enable_cycle     = 0;
      this.scrubbing        = 1'b1;
      this.running          = 1'b0;
      this.stopped          = 1'b0;
      this.cut_by_reset     = 1'b0;
      this.samples          = 0;
      this.first_sample     = 0;
      this.epochs           = 0;
      this.open_epochs      = 0;
      this.intervals        = 0;
      this.intervals_held   = 1'b0;
      this.last_binned      = 1'b0;
      this.split_open       = 1'b0;
      this.split_first      = 0;
      this.split_earliest   = 0;
      this.split_latest     = 0;
      this.split_end        = 0;
      this.last_dump_epoch  = -1;
      this.last_ratio_epoch = -1;
      this.dumps_received   = 0;
      this.dumps_skipped    = 0;
      this.bin_drop_read    = 0;
      this.bins_checked     = 1'b0;
      foreach (offset[t])
        offset[t] = 0;
    endfunction

    // One accepted sample; returns 1 at an epoch end and sets interval_end at an interval end.
    function bit take(int i, int q, int prompt_tap, bit metric_on, longint cycle,
                      output bit interval_end);
      int     k;
      int     mixed_i;
      int     mixed_q;
      int     position;
      int     replica;
      int     half;
      int     bin;
      int     earlier;
      int     later;
      int     polarity;
      int     sign;
      int     index;
      logic [32:0] advanced;
      bit     epoch_end;

      k       = int'(carrier_phase[31:28]);
      mixed_i = i * carrier_cos(k) + q * carrier_sin(k);
      mixed_q = q * carrier_cos(k) - i * carrier_sin(k);

      // taps
      for (int t = 0; t < TAPS; t++) begin
        position = int'(code_phase[31:21]) + offset[t];
        replica  = code[wrap_chip(chip + (position >>> 11))] ? -1 : 1;
        sum_i[t] = 24'(int'(sum_i[t]) + replica * mixed_i);
        sum_q[t] = 24'(int'(sum_q[t]) + replica * mixed_q);
      end

      // chip-shape bin
      half = int'(code_phase[31:25]);
      if (half < 64) begin
        earlier = wrap_chip(chip - 1);
        later   = chip;
        bin     = half + 64;
      end else begin
        earlier = chip;
        later   = wrap_chip(chip + 1);
        bin     = half - 64;
      end
      last_binned = code[earlier] != code[later];
      if (last_binned) begin
        polarity = int'(code[later]);
        sign     = sign_negative ? -1 : 1;
        index    = samples;
        word_sample[polarity * 256 + bin].push_back(index);
        word_value [polarity * 256 + bin].push_back(sign * mixed_i);
        word_sample[polarity * 256 + 128 + bin].push_back(index);
        word_value [polarity * 256 + 128 + bin].push_back(sign * mixed_q);
      end

      // NCO advance
      carrier_phase = carrier_phase + carr_freq;
      advanced      = {1'b0, code_phase} + {1'b0, code_freq};
      code_phase    = advanced[31:0];
      epoch_end     = 1'b0;
      if (advanced[32]) begin
        if (chip == 1022) begin
          chip      = 0;
          epoch_end = 1'b1;
        end else begin
          chip = chip + 1;
        end
      end
      samples++;

      interval_end = 1'b0;
      if (epoch_end) begin
        dump_i.push_back(sum_i);
        dump_q.push_back(sum_q);
        epoch_end_sample.push_back(samples - 1);
        epoch_end_cycle.push_back(cycle);
        epoch_metric_on.push_back(metric_on);
        dump_done_cycle.push_back(-1);
        ratio_done_cycle.push_back(-1);
        dump_matched.push_back(1'b0);
        sign_negative = prompt_tap < TAPS && sum_i[prompt_tap][23];
        sum_i = '0;
        sum_q = '0;
        epochs++;

        // While binning may be stopped the epoch is counted later, from the resumed sample on.
        if (!intervals_held) begin
          open_epochs++;
          if (open_epochs >= interval_epochs) begin
            interval_end_sample.push_back(samples - 1);
            interval_end_cycle.push_back(cycle);
            intervals++;
            open_epochs  = 0;
            interval_end = 1'b1;
          end
        end
      end
      return epoch_end;
    endfunction

    // The epoch in which a sample lies
    function int epoch_at(int index);
      foreach (epoch_end_sample[e])
        if (epoch_end_sample[e] >= index)
          return e;
      return epoch_end_sample.size();
    endfunction

    // The epoch end at which an interval that opens at the given sample ends, or -1 if that
    // end has not been reached. An interval that opens inside an epoch counts it as its first.
    function int interval_end_from(int index);
      int count;
      count = 0;
      for (int e = epoch_at(index); e < epoch_end_sample.size(); e++) begin
        count++;
        if (count >= interval_epochs)
          return e;
      end
      return -1;
    endfunction

    function bit dropped(int index);
      for (int d = 0; d < drop_first.size(); d++)
        if (index >= drop_first[d] && index < drop_first[d] + drop_count[d])
          return 1'b1;
      return 1'b0;
    endfunction

    // A copy of the settings and running state, with no results, for looking ahead.
    function channel_ref clone_state();
      channel_ref copy;
      copy = new(channel, -1, prn, '0);
      copy.carr_freq       = carr_freq;
      copy.code_freq       = code_freq;
      copy.offset          = offset;
      copy.interval_epochs = interval_epochs;
      copy.carrier_phase   = carrier_phase;
      copy.code_phase      = code_phase;
      copy.chip            = chip;
      copy.sum_i           = sum_i;
      copy.sum_q           = sum_q;
      copy.sign_negative   = sign_negative;
      copy.open_epochs     = open_epochs;
      copy.scrubbing       = 1'b0;
      copy.running         = 1'b1;
      return copy;
    endfunction

    function string name();
      return $sformatf("channel %0d (enable %0d)", channel, serial);
    endfunction
  endclass

  `include "sqm_tb_driver.svh"
  `include "sqm_tb_scoreboard.svh"
  `include "sqm_tb_tests.svh"

endpackage
