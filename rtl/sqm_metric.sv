// ============================================================================
// sqm_metric.sv
// Metric settings and early/late ratio tests
// ============================================================================

module sqm_metric #(
  parameter int NUM_CHANNELS = 12,
  parameter int COLUMNS      = 4,
  // Clocks that the read buses take beyond the first
  parameter int READ_DELAY   = 0,
  // Settings and sequencer on a gated clock, clk[1]
  parameter bit STAGE_GATES  = 1'b0,
  // Ratio records held for the stream
  parameter int RECORD_SLOTS = 4
) (
  // clk[0] runs free; with stage gates clk[1] is gated while the unit is idle
  input  logic [STAGE_GATES:0]          clk,
  input  logic                          rst_n,

  // Register bus from the register file
  input  logic                          reg_sel,
  input  logic                          reg_write,
  input  logic [4:0]                    reg_word,
  input  logic [31:0]                   reg_wdata,
  input  logic [3:0]                    reg_wstrb,
  output logic [31:0]                   reg_rdata,

  // Settings used by the channels
  output logic                          metric_enable,
  output logic [3:0]                    prompt_tap,

  // Channel dump registers, read data merged by tile column
  input  logic [NUM_CHANNELS-1:0]       metric_pending,
  output logic [NUM_CHANNELS-1:0]       metric_select,
  output logic [3:0]                    metric_tap,
  input  logic [COLUMNS-1:0][23:0]      metric_sum,
  input  logic [COLUMNS-1:0][15:0]      metric_epoch,
  output logic [NUM_CHANNELS-1:0]       metric_taken,

  // Ratio record to the stream
  output logic                          ratio_pending,
  input  logic [2:0]                    ratio_word,
  output logic [31:0]                   ratio_data,
  input  logic                          ratio_done
);

  localparam logic [1:0]  TYPE_RATIO   = 2'd1;
  localparam logic [9:0]  LENGTH_RATIO = 10'd7;

  // Word indices of the settings (byte address / 4)
  localparam int METRIC_CTRL_WORD = 4;
  localparam int MIN_PROMPT_WORD  = 5;
  localparam int PAIR_BASE_WORD   = 8;

  typedef enum logic [4:0] {
    IDLE,
    READ_PROMPT,
    PROMPT_MAGNITUDE,
    PROMPT_CHECK,
    PAIR_START,
    READ_EARLY,
    READ_LATE,
    FORM,
    MAGNITUDE,
    LOAD,
    CHECK,
    DIVIDE,
    FINISH,
    NEGATE,
    TEST_DEVIATION,
    TEST_COMPARE,
    RELEASE
  } state_t;

  logic [23:0]             min_prompt;
  logic [4:0]              pair_enable;
  logic [4:0][3:0]         pair_early;
  logic [4:0][3:0]         pair_late;
  logic [4:0][15:0]        diff_expect;
  logic [4:0][15:0]        diff_thresh;
  logic [4:0][15:0]        sum_expect;
  logic [4:0][15:0]        sum_thresh;

  logic [31:0]             write_mask;
  logic                    hit_ctrl;
  logic                    hit_min;
  logic [4:0]              hit_taps;
  logic [4:0]              hit_diff;
  logic [4:0]              hit_sum;
  logic [31:0]             read_value;

  state_t                  state;
  logic [NUM_CHANNELS-1:0] last_grant;
  logic [3:0]              channel_index;
  logic [15:0]             limited;
  logic [15:0]             epoch;
  logic signed [23:0]      prompt;
  logic                    low_prompt;
  logic [4:0]              pair;
  logic                    sum_ratio;
  logic signed [23:0]      early_sum;
  logic signed [23:0]      late_sum;
  logic signed [24:0]      numerator;
  logic [24:0]             absolute;
  logic [22:0]             remainder;
  logic [17:0]             quotient;
  logic [4:0]              count;
  logic                    negative;
  logic                    overflow;
  logic signed [15:0]      value;
  logic                    saturated;
  logic signed [17:0]      deviation;

  logic [4:0][15:0]        diff_value;
  logic [4:0][15:0]        sum_value;
  logic [4:0]              diff_failed;
  logic [4:0]              sum_failed;
  logic [4:0]              diff_saturated;
  logic [4:0]              sum_saturated;

  logic [NUM_CHANNELS-1:0] grant;
  logic [NUM_CHANNELS-1:0] metric_request;
  logic [23:0]             selected_sum;
  logic [15:0]             selected_epoch;
  logic [24:0]             magnitude;
  logic [23:0]             prompt_magnitude;
  logic [15:0]             signed_value;
  logic [38:0]             scaled;
  logic [23:0]             partial;
  logic signed [23:0]      trial;
  logic                    pair_on;
  logic [3:0]              early_tap;
  logic [3:0]              late_tap;
  logic signed [15:0]      expect_value;
  logic signed [18:0]      threshold;
  logic signed [24:0]      prompt_wide;
  logic                    failed;
  logic [20:0]             flags;

  typedef struct packed {
    logic [3:0]       channel;
    logic [15:0]      epoch;
    logic [23:0]      prompt;
    logic [4:0][15:0] diff;
    logic [4:0][15:0] sum;
    logic [20:0]      flags;
  } ratio_record_t;

  localparam int FILL_WIDTH = $clog2(RECORD_SLOTS + 1);

  ratio_record_t [RECORD_SLOTS-1:0] slot;
  ratio_record_t                    finished;
  logic [FILL_WIDTH-1:0]            filled;
  logic                             full;
  logic                             store;

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  logic        bus_sel;
  logic        bus_write;
  logic [4:0]  bus_word;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;

  // With read stages the bus from the register file is registered here, so
  // that the read-back decode and multiplexer start from local flops.
  if (READ_DELAY > 0) begin : g_bus_stage
    always_ff @(posedge clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        bus_sel   <= 1'b0;
        bus_write <= 1'b0;
        bus_word  <= '0;
        bus_wdata <= '0;
        bus_wstrb <= '0;
      end else begin
        bus_sel   <= reg_sel;
        bus_write <= reg_write;
        bus_word  <= reg_word;
        bus_wdata <= reg_wdata;
        bus_wstrb <= reg_wstrb;
      end
    end
  end else begin : g_bus_direct
    assign bus_sel   = reg_sel;
    assign bus_write = reg_write;
    assign bus_word  = reg_word;
    assign bus_wdata = reg_wdata;
    assign bus_wstrb = reg_wstrb;
  end

  // ---------------------------------------------------------------------------
  // Settings registers
  // ---------------------------------------------------------------------------

  assign hit_ctrl = bus_sel && bus_word == 5'(METRIC_CTRL_WORD);
  assign hit_min  = bus_sel && bus_word == 5'(MIN_PROMPT_WORD);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      hit_taps[k] = bus_sel && bus_word == 5'(PAIR_BASE_WORD + 4 * k);
      hit_diff[k] = bus_sel && bus_word == 5'(PAIR_BASE_WORD + 4 * k + 1);
      hit_sum[k]  = bus_sel && bus_word == 5'(PAIR_BASE_WORD + 4 * k + 2);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8 * b +: 8] = {8{bus_wstrb[b]}};
    end
  end

  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      metric_enable <= 1'b0;
      prompt_tap    <= '0;
      min_prompt    <= '0;
      pair_enable   <= '0;
      pair_early    <= '0;
      pair_late     <= '0;
      diff_expect   <= '0;
      diff_thresh   <= '0;
      sum_expect    <= '0;
      sum_thresh    <= '0;
    end else if (bus_write) begin
      if (hit_ctrl && bus_wstrb[0]) begin
        metric_enable <= bus_wdata[0];
      end
      if (hit_ctrl && bus_wstrb[1]) begin
        prompt_tap <= bus_wdata[11:8];
      end
      if (hit_min) begin
        min_prompt <= (min_prompt & ~write_mask[23:0]) | (bus_wdata[23:0] & write_mask[23:0]);
      end
      for (int k = 0; k < 5; k++) begin
        if (hit_taps[k] && bus_wstrb[0]) begin
          pair_early[k] <= bus_wdata[3:0];
        end
        if (hit_taps[k] && bus_wstrb[1]) begin
          pair_late[k] <= bus_wdata[11:8];
        end
        if (hit_taps[k] && bus_wstrb[3]) begin
          pair_enable[k] <= bus_wdata[31];
        end
        if (hit_diff[k]) begin
          diff_expect[k] <= (diff_expect[k] & ~write_mask[15:0]) | (bus_wdata[15:0] & write_mask[15:0]);
          diff_thresh[k] <= (diff_thresh[k] & ~write_mask[31:16]) | (bus_wdata[31:16] & write_mask[31:16]);
        end
        if (hit_sum[k]) begin
          sum_expect[k] <= (sum_expect[k] & ~write_mask[15:0]) | (bus_wdata[15:0] & write_mask[15:0]);
          sum_thresh[k] <= (sum_thresh[k] & ~write_mask[31:16]) | (bus_wdata[31:16] & write_mask[31:16]);
        end
      end
    end
  end

  // Read-back
  always_comb begin
    read_value = {32{hit_ctrl}} & {20'h00000, prompt_tap, 7'h00, metric_enable};
    read_value = read_value | ({32{hit_min}} & {8'h00, min_prompt});
    for (int k = 0; k < 5; k++) begin
      read_value = read_value |
                   ({32{hit_taps[k]}} & {pair_enable[k], 19'h00000, pair_late[k], 4'h0, pair_early[k]});
      read_value = read_value | ({32{hit_diff[k]}} & {diff_thresh[k], diff_expect[k]});
      read_value = read_value | ({32{hit_sum[k]}} & {sum_thresh[k], sum_expect[k]});
    end
  end

  // The register file ORs this into its response without a select, so it
  // holds zero in every clock but the one after an access to a setting.
  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin over pending channels
  // ---------------------------------------------------------------------------

  // A channel released in the last clock still shows metric_pending for one
  // more clock, so it is masked here.
  assign metric_request = metric_pending & ~metric_taken;

  // Lowest request above the last grant, else the lowest request. Each grant
  // bit is a separate OR-reduce to keep carry chains out of the path.
  always_comb begin
    logic [NUM_CHANNELS-1:0] above;
    logic [NUM_CHANNELS-1:0] masked;
    logic [NUM_CHANNELS-1:0] first_masked;
    logic [NUM_CHANNELS-1:0] first_any;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      above[c] = |(last_grant & ((NUM_CHANNELS'(1) << c) - NUM_CHANNELS'(1)));
    end
    masked = metric_request & above;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      first_masked[c] = masked[c] && !(|(masked & ((NUM_CHANNELS'(1) << c) - NUM_CHANNELS'(1))));
      first_any[c]    = metric_request[c] &&
                        !(|(metric_request & ((NUM_CHANNELS'(1) << c) - NUM_CHANNELS'(1))));
    end
    grant = masked != '0 ? first_masked : first_any;
  end

  always_comb begin
    channel_index = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_index = channel_index | (4'(c) & {4{metric_select[c]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Dump register read
  // ---------------------------------------------------------------------------

  // The channels gate their buses with metric_select, so the column buses
  // only need an OR.
  always_comb begin
    selected_sum   = '0;
    selected_epoch = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      selected_sum   = selected_sum | metric_sum[j];
      selected_epoch = selected_epoch | metric_epoch[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Read wait
  // ---------------------------------------------------------------------------

  logic read_ready;

  if (READ_DELAY > 0) begin : g_read_wait
    logic [1:0] read_wait;
    logic       reading;

    assign reading    = state == READ_PROMPT || state == READ_EARLY || state == READ_LATE;
    assign read_ready = read_wait == '0;

    // Counts down in each read state, so that the sum is taken once the
    // new tap index has reached the channel and its sum has come back.
    always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
      if (!rst_n) begin
        read_wait <= 2'(READ_DELAY);
      end else if (reading && !read_ready) begin
        read_wait <= read_wait - 2'd1;
      end else begin
        read_wait <= 2'(READ_DELAY);
      end
    end
  end else begin : g_read_now
    assign read_ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Divider datapath
  // ---------------------------------------------------------------------------

  // D = (E - L) 2^14 / P and S = (E + L) 2^13 / P. The dividend magnitude is
  // below 2^39 and the quotient is wanted to 17 bits. The first step compares
  // the top 22 bits with |P| without subtracting: a quotient of 2^17 or more
  // is caught there, and the next 17 steps are plain restoring steps.
  assign scaled    = sum_ratio ? {1'b0, absolute, 13'h0000} : {absolute, 14'h0000};
  assign partial   = {remainder, quotient[17]};

  // The prompt is never negated: a negative P is added instead of subtracted,
  // which keeps one adder between registers. The remainder stays below |P|, so
  // the trial difference lies in [-2^23, 2^23) and fits 24 bits.
  assign prompt_wide = 25'(prompt);
  assign trial       = 24'(prompt[23] ? $signed({1'b0, partial}) + prompt_wide :
                                        $signed({1'b0, partial}) - prompt_wide);

  // ---------------------------------------------------------------------------
  // Negations in two halves
  // ---------------------------------------------------------------------------

  // -x is ~x + 1. The carry into the upper half is 1 only when the lower half
  // of x is zero. Each half is then a short chain of its own, which synthesis
  // cannot merge into one long ripple.
  assign magnitude = numerator[24] ?
                     {~numerator[24:13] + 12'(numerator[12:0] == '0), 13'(-numerator[12:0])} :
                     numerator;

  assign prompt_magnitude = prompt[23] ?
                            {~prompt[23:12] + 12'(prompt[11:0] == '0), 12'(-prompt[11:0])} :
                            prompt;

  assign signed_value = negative ?
                        {~limited[15:8] + 8'(limited[7:0] == '0), 8'(-limited[7:0])} :
                        limited;

  // ---------------------------------------------------------------------------
  // Pair settings, one-hot select
  // ---------------------------------------------------------------------------

  always_comb begin
    pair_on      = 1'b0;
    early_tap    = '0;
    late_tap     = '0;
    expect_value = '0;
    threshold    = '0;
    for (int k = 0; k < 5; k++) begin
      pair_on      = pair_on | (pair_enable[k] & pair[k]);
      early_tap    = early_tap | (pair_early[k] & {4{pair[k]}});
      late_tap     = late_tap | (pair_late[k] & {4{pair[k]}});
      expect_value = expect_value |
                     ((sum_ratio ? sum_expect[k] : diff_expect[k]) & {16{pair[k]}});
      threshold    = threshold |
                     {3'b000, (sum_ratio ? sum_thresh[k] : diff_thresh[k]) & {16{pair[k]}}};
    end
  end

  assign failed = (threshold - 19'(deviation)) < 0 || (threshold + 19'(deviation)) < 0;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The taken pulses change while the unit is idle, so they stay on the
  // free clock.
  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      metric_taken <= '0;
    end else begin
      metric_taken <= '0;

      if (!metric_enable && state != IDLE) begin
      end else begin
        case (state)
          IDLE: begin
            if (!metric_enable) begin
              metric_taken <= metric_pending & ~metric_taken;
            end
          end
          RELEASE: begin
            if (!full) begin
              metric_taken <= metric_select;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      metric_select  <= '0;
      last_grant     <= '0;
      limited        <= '0;
      metric_tap     <= '0;
      epoch          <= '0;
      prompt         <= '0;
      low_prompt     <= 1'b0;
      pair           <= '0;
      sum_ratio      <= 1'b0;
      early_sum      <= '0;
      late_sum       <= '0;
      numerator      <= '0;
      absolute       <= '0;
      remainder      <= '0;
      quotient       <= '0;
      count          <= '0;
      negative       <= 1'b0;
      overflow       <= 1'b0;
      value          <= '0;
      saturated      <= 1'b0;
      deviation      <= '0;
      diff_value     <= '0;
      sum_value      <= '0;
      diff_failed    <= '0;
      sum_failed     <= '0;
      diff_saturated <= '0;
      sum_saturated  <= '0;
    end else begin
      // Switching the unit off drops a ratio in progress. Its channel is then
      // released from IDLE with the other pending channels.
      if (!metric_enable && state != IDLE) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (!metric_enable) begin
            end else if (metric_request != '0) begin
              state          <= READ_PROMPT;
              metric_select  <= grant;
              last_grant     <= grant;
              metric_tap     <= prompt_tap;
              diff_value     <= '0;
              sum_value      <= '0;
              diff_failed    <= '0;
              sum_failed     <= '0;
              diff_saturated <= '0;
              sum_saturated  <= '0;
            end
          end

          READ_PROMPT: begin
            if (read_ready) begin
              prompt <= selected_sum;
              epoch  <= selected_epoch;
              state  <= PROMPT_MAGNITUDE;
            end
          end

          PROMPT_MAGNITUDE: begin
            absolute <= {1'b0, prompt_magnitude};
            state    <= PROMPT_CHECK;
          end

          // |P| below the minimum, P = 0 included
          PROMPT_CHECK: begin
            low_prompt <= absolute < {1'b0, min_prompt} || absolute == '0;
            pair       <= 5'b00001;
            state      <= PAIR_START;
          end

          PAIR_START: begin
            if (pair_on && !low_prompt) begin
              metric_tap <= early_tap;
              state      <= READ_EARLY;
            end else if (pair[4]) begin
              state <= RELEASE;
            end else begin
              pair <= pair << 1;
            end
          end

          READ_EARLY: begin
            if (read_ready) begin
              early_sum  <= selected_sum;
              metric_tap <= late_tap;
              state      <= READ_LATE;
            end
          end

          READ_LATE: begin
            if (read_ready) begin
              late_sum  <= selected_sum;
              sum_ratio <= 1'b0;
              state     <= FORM;
            end
          end

          FORM: begin
            if (sum_ratio) begin
              numerator <= 25'(early_sum) + 25'(late_sum);
            end else begin
              numerator <= 25'(early_sum) - 25'(late_sum);
            end
            state <= MAGNITUDE;
          end

          MAGNITUDE: begin
            absolute <= magnitude;
            negative <= numerator[24] ^ prompt[23];
            state    <= LOAD;
          end

          LOAD: begin
            remainder <= {2'b00, scaled[38:18]};
            quotient  <= scaled[17:0];
            count     <= 5'd16;
            state     <= CHECK;
          end

          CHECK: begin
            overflow  <= !trial[23];
            remainder <= partial[22:0];
            quotient  <= {quotient[16:0], 1'b0};
            state     <= DIVIDE;
          end

          DIVIDE: begin
            if (!trial[23]) begin
              remainder <= trial[22:0];
              quotient  <= {quotient[16:0], 1'b1};
            end else begin
              remainder <= partial[22:0];
              quotient  <= {quotient[16:0], 1'b0};
            end
            count <= count - 5'd1;
            if (overflow || count == '0) begin
              state <= FINISH;
            end
          end

          // Saturate the magnitude here and negate it in the next clock, to
          // keep the compare and the negation out of one path
          FINISH: begin
            if (negative && (overflow || quotient[16:0] > 17'd32768)) begin
              limited   <= 16'h8000;
              saturated <= 1'b1;
            end else if (!negative && (overflow || quotient[16:0] > 17'd32767)) begin
              limited   <= 16'h7FFF;
              saturated <= 1'b1;
            end else begin
              limited   <= quotient[15:0];
              saturated <= 1'b0;
            end
            state <= NEGATE;
          end

          NEGATE: begin
            value <= signed_value;
            state <= TEST_DEVIATION;
          end

          TEST_DEVIATION: begin
            deviation <= 18'(value) - 18'(expect_value);
            state     <= TEST_COMPARE;
          end

          TEST_COMPARE: begin
            for (int k = 0; k < 5; k++) begin
              if (pair[k] && sum_ratio) begin
                sum_value[k]     <= value;
                sum_failed[k]    <= failed;
                sum_saturated[k] <= saturated;
              end
              if (pair[k] && !sum_ratio) begin
                diff_value[k]     <= value;
                diff_failed[k]    <= failed;
                diff_saturated[k] <= saturated;
              end
            end
            if (!sum_ratio) begin
              sum_ratio <= 1'b1;
              state     <= FORM;
            end else if (pair[4]) begin
              state <= RELEASE;
            end else begin
              pair  <= pair << 1;
              state <= PAIR_START;
            end
          end

          // Waits only while every slot holds a record for the stream
          RELEASE: begin
            if (!full) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ratio record slots
  // ---------------------------------------------------------------------------

  // A finished record moves to a slot, so that the next channel starts at
  // once, whatever the stream is sending. Slot 0 is sent first, and the
  // others move down when it has gone. The slots are sized in the
  // specification, section 5, so that the unit never waits for one while
  // dump_ready stays high.
  assign flags = {low_prompt, sum_saturated, diff_saturated, sum_failed, diff_failed};

  assign finished.channel = channel_index;
  assign finished.epoch   = epoch;
  assign finished.prompt  = prompt;
  assign finished.diff    = diff_value;
  assign finished.sum     = sum_value;
  assign finished.flags   = flags;

  assign full          = filled == FILL_WIDTH'(RECORD_SLOTS);
  assign store         = state == RELEASE && metric_enable && !full;
  assign ratio_pending = filled != '0;

  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled + FILL_WIDTH'(store) - FILL_WIDTH'(ratio_done);
    end
  end

  // Slots without reset: only the first filled ones are ever read. A reset
  // on them would add their 225 bits a slot to the core reset's tree.
  always_ff @(posedge clk[0]) begin
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      if (store && i == int'(filled) - int'(ratio_done)) begin
        slot[i] <= finished;
      end else if (ratio_done) begin
        slot[i] <= i + 1 < RECORD_SLOTS ? slot[(i + 1) % RECORD_SLOTS] : '0;
      end
    end
  end

  always_comb begin
    ratio_data = {32{ratio_word == 3'd0}} & {TYPE_RATIO, slot[0].channel, LENGTH_RATIO, slot[0].epoch};
    ratio_data = ratio_data | ({32{ratio_word == 3'd1}} & 32'($signed(slot[0].prompt)));
    for (int k = 0; k < 5; k++) begin
      ratio_data = ratio_data | ({32{ratio_word == 3'(k + 2)}} & {slot[0].diff[k], slot[0].sum[k]});
    end
    ratio_data = ratio_data | ({32{ratio_word == 3'd7}} & {11'h000, slot[0].flags});
  end

endmodule
