// ============================================================================
// sqm_tap_bank.sv
// Twelve correlator taps, dump registers and data sign
// ============================================================================

module sqm_tap_bank #(
  // Replica on the step clock, gated_clk[1], and sums behind their own gate
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic              clk,
  input  logic [STAGE_GATES:0] gated_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              start,
  // sample
  input  logic              step,
  input  logic [10:0]       tap_phase,
  input  logic [4:0]        chip_window,
  input  logic              epoch_last,
  input  logic [11:0][12:0] tap_offsets,
  input  logic signed [7:0] mix_i,
  input  logic signed [7:0] mix_q,
  // settings
  input  logic [3:0]        prompt_tap,
  input  logic              metric_enable,
  // dump record
  output logic              dump_pending,
  output logic [15:0]       dump_epoch,
  input  logic [4:0]        dump_word,
  output logic [23:0]       dump_data,
  input  logic              dump_sent,
  // metric unit
  output logic              metric_pending,
  input  logic [3:0]        metric_tap,
  output logic [23:0]       metric_sum,
  input  logic              metric_taken,
  // channel
  output logic              data_sign,
  output logic              epoch_tick,
  output logic [15:0]       epoch_count,
  output logic [15:0]       dump_skip,
  output logic              busy
);

  localparam int TAPS = 12;

  // --------------------------------------------------------------------------
  // Replica chips
  // --------------------------------------------------------------------------
  // A tap lies -2 to +2 chips from prompt. Its chip is picked from the
  // window by a one-hot AND-OR select rather than an index.
  logic [TAPS-1:0] replica_next;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      logic signed [2:0] chip_offset;
      logic [4:0]        pick;
      chip_offset = 3'(($signed({3'd0, tap_phase}) + 14'(signed'(tap_offsets[t]))) >>> 11);
      for (int j = 0; j < 5; j++) begin
        pick[j] = (chip_offset == 3'(j - 2));
      end
      replica_next[t] = |(pick & chip_window);
    end
  end

  // --------------------------------------------------------------------------
  // Sample stages
  // --------------------------------------------------------------------------
  logic [TAPS-1:0] replica;
  logic            accumulate;
  logic            last_in_epoch;
  logic            epoch_done;

  always_ff @(posedge gated_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      accumulate    <= 1'b0;
      last_in_epoch <= 1'b0;
      epoch_done    <= 1'b0;
    end else begin
      accumulate    <= step;
      last_in_epoch <= step && epoch_last;
      epoch_done    <= accumulate && last_in_epoch;
    end
  end

  always_ff @(posedge gated_clk[STAGE_GATES]) begin
    if (STAGE_GATES || step) begin
      replica <= replica_next;
    end
  end

  assign epoch_tick = epoch_done && enable;
  assign busy       = accumulate || epoch_done;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // On the channel clock the sums load every clock with a zero addend
  // between samples, which costs less than a hold select on 576 flops. With
  // stage gates they have a gate of their own, open exactly for an add or a
  // clear. A clear alone adds zero, and the start clears the sums before the
  // first sample, so no value of the mixer from before it enters a sum.
  logic [TAPS-1:0][23:0] sum_i;
  logic [TAPS-1:0][23:0] sum_q;
  logic                  clear;
  logic signed [7:0]     add_i;
  logic signed [7:0]     add_q;
  logic signed [7:0]     neg_add_i;
  logic signed [7:0]     neg_add_q;

  assign clear     = start || epoch_tick;
  assign add_i     = accumulate ? mix_i : '0;
  assign add_q     = accumulate ? mix_q : '0;
  assign neg_add_i = -add_i;
  assign neg_add_q = -add_q;

  logic accumulate_clk;

  if (STAGE_GATES) begin : g_accumulate_gate
    sqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (accumulate || clear),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );
  end

  always_ff @(posedge (STAGE_GATES ? accumulate_clk : gated_clk[0])) begin
    for (int t = 0; t < TAPS; t++) begin
      sum_i[t] <= (sum_i[t] & {24{!clear}}) + 24'(replica[t] ? neg_add_i : add_i);
      sum_q[t] <= (sum_q[t] & {24{!clear}}) + 24'(replica[t] ? neg_add_q : add_q);
    end
  end

  // --------------------------------------------------------------------------
  // Epoch end
  // --------------------------------------------------------------------------
  logic        copy;
  logic [11:0] prompt_pick;
  logic        prompt_negative;

  assign copy = epoch_tick && !dump_pending && !metric_pending;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      prompt_pick[t] = (prompt_tap == 4'(t));
    end
  end

  assign prompt_negative = |(prompt_pick & {sum_i[11][23], sum_i[10][23], sum_i[9][23], sum_i[8][23],
                                            sum_i[7][23],  sum_i[6][23],  sum_i[5][23], sum_i[4][23],
                                            sum_i[3][23],  sum_i[2][23],  sum_i[1][23], sum_i[0][23]});

  // The sign is stored at every epoch end, also when the copy is skipped.
  always_ff @(posedge gated_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      data_sign   <= 1'b0;
      epoch_count <= '0;
      dump_skip   <= '0;
    end else if (start) begin
      data_sign   <= 1'b0;
      epoch_count <= '0;
      dump_skip   <= '0;
    end else if (epoch_tick) begin
      data_sign   <= prompt_negative;
      epoch_count <= epoch_count + 16'd1;
      if (!copy && dump_skip != 16'hFFFF) begin
        dump_skip <= dump_skip + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump registers
  // --------------------------------------------------------------------------
  // The dump bank loads once an epoch, so it has a clock gate of its own
  // instead of a hold select on every flop.
  logic                  dump_clk;
  logic [TAPS-1:0][23:0] dump_i;
  logic [TAPS-1:0][23:0] dump_q;

  sqm_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_i     <= sum_i;
    dump_q     <= sum_q;
    dump_epoch <= epoch_count;
  end

  // Pending flags run on the free clock so that a record waiting at
  // disable is still sent once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pending   <= 1'b0;
      metric_pending <= 1'b0;
    end else begin
      if (copy) begin
        dump_pending <= 1'b1;
      end else if (dump_sent) begin
        dump_pending <= 1'b0;
      end
      if (copy && metric_enable) begin
        metric_pending <= 1'b1;
      end else if (metric_taken) begin
        metric_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read selects
  // --------------------------------------------------------------------------
  always_comb begin
    dump_data  = '0;
    metric_sum = '0;
    for (int t = 0; t < TAPS; t++) begin
      dump_data  = dump_data
                 | (dump_i[t] & {24{dump_word == 5'(2 * t)}})
                 | (dump_q[t] & {24{dump_word == 5'(2 * t + 1)}});
      metric_sum = metric_sum | (dump_i[t] & {24{metric_tap == 4'(t)}});
    end
  end

endmodule
