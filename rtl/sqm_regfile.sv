// ============================================================================
// sqm_regfile.sv
// Global registers, address decode and channel register bus
// ============================================================================

module sqm_regfile #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Access from the bridge
  input  logic                         access,
  input  logic                         access_write,
  input  logic [11:2]                  access_addr,
  input  logic [31:0]                  access_wdata,
  input  logic [3:0]                   access_wstrb,
  output logic                         response_valid,
  output logic [31:0]                  response_rdata,
  output logic                         response_error,

  // Status
  input  logic [15:0]                  sample_skip,

  // Metric settings
  output logic                         metric_enable,
  output logic [3:0]                   prompt_tap,
  output logic [23:0]                  min_prompt,
  output logic [4:0]                   pair_enable,
  output logic [4:0][3:0]              pair_early,
  output logic [4:0][3:0]              pair_late,
  output logic [4:0][15:0]             diff_expect,
  output logic [4:0][15:0]             diff_thresh,
  output logic [4:0][15:0]             sum_expect,
  output logic [4:0][15:0]             sum_thresh,

  // Channel register bus
  output logic [NUM_CHANNELS-1:0]      reg_sel,
  output logic                         reg_write,
  output logic [3:0]                   reg_word,
  output logic [31:0]                  reg_wdata,
  output logic [3:0]                   reg_wstrb,
  input  logic [NUM_CHANNELS-1:0][31:0] reg_rdata
);

  localparam logic [15:0] ID_CODE = 16'h5351;

  // Global word indices (byte address / 4)
  localparam int ID_INDEX          = 0;
  localparam int SAMPLE_SKIP_INDEX = 1;
  localparam int METRIC_CTRL_INDEX = 4;
  localparam int MIN_PROMPT_INDEX  = 5;
  localparam int PAIR_BASE_INDEX   = 8;

  // Channel word offsets
  localparam logic [3:0] LAST_WRITABLE_WORD = 4'd9;
  localparam logic [3:0] LAST_CHANNEL_WORD  = 4'd13;

  logic [31:0]             write_mask;
  logic                    global_space;
  logic [7:0]              global_index;
  logic                    hit_id;
  logic                    hit_skip;
  logic                    hit_ctrl;
  logic                    hit_min;
  logic [4:0]              hit_taps;
  logic [4:0]              hit_diff;
  logic [4:0]              hit_sum;
  logic                    global_mapped;
  logic                    global_read_only;
  logic [5:0]              channel_number;
  logic [3:0]              word;
  logic                    channel_mapped;
  logic                    channel_read_only;
  logic [NUM_CHANNELS-1:0] channel_onehot;
  logic                    error;
  logic                    global_write;
  logic [31:0]             global_rdata;
  logic [31:0]             channel_rdata;

  logic                    stage_read;
  logic                    error_q;
  logic [31:0]             global_rdata_q;
  logic [31:0]             channel_rdata_q;

  // ===========================================================================
  // Decode
  // ===========================================================================

  assign global_space = access_addr[11:10] == 2'b00;
  assign global_index = access_addr[9:2];

  assign hit_id   = global_space && global_index == 8'(ID_INDEX);
  assign hit_skip = global_space && global_index == 8'(SAMPLE_SKIP_INDEX);
  assign hit_ctrl = global_space && global_index == 8'(METRIC_CTRL_INDEX);
  assign hit_min  = global_space && global_index == 8'(MIN_PROMPT_INDEX);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      hit_taps[k] = global_space && global_index == 8'(PAIR_BASE_INDEX + 4 * k);
      hit_diff[k] = global_space && global_index == 8'(PAIR_BASE_INDEX + 4 * k + 1);
      hit_sum[k]  = global_space && global_index == 8'(PAIR_BASE_INDEX + 4 * k + 2);
    end
  end

  assign global_mapped    = hit_id || hit_skip || hit_ctrl || hit_min ||
                            (|hit_taps) || (|hit_diff) || (|hit_sum);
  assign global_read_only = hit_id || hit_skip;

  // Channel c sits at 0x400 + 0x40 c
  assign channel_number    = access_addr[11:6] - 6'd16;
  assign word              = access_addr[5:2];
  assign channel_mapped    = !global_space && channel_number < 6'(NUM_CHANNELS) &&
                             word <= LAST_CHANNEL_WORD;
  assign channel_read_only = word > LAST_WRITABLE_WORD;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_onehot[c] = channel_number == 6'(c);
    end
  end

  assign error = !(global_mapped || channel_mapped) ||
                 (access_write && (global_read_only || (channel_mapped && channel_read_only)));

  // A hit is always mapped, and the read-only words have no write hit, so
  // the write enables need not wait for the error decode
  assign global_write = access && access_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8 * b +: 8] = {8{access_wstrb[b]}};
    end
  end

  // ===========================================================================
  // Global registers
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (global_write) begin
      if (hit_ctrl && access_wstrb[0]) begin
        metric_enable <= access_wdata[0];
      end
      if (hit_ctrl && access_wstrb[1]) begin
        prompt_tap <= access_wdata[11:8];
      end
      if (hit_min) begin
        min_prompt <= (min_prompt & ~write_mask[23:0]) | (access_wdata[23:0] & write_mask[23:0]);
      end
      for (int k = 0; k < 5; k++) begin
        if (hit_taps[k] && access_wstrb[0]) begin
          pair_early[k] <= access_wdata[3:0];
        end
        if (hit_taps[k] && access_wstrb[1]) begin
          pair_late[k] <= access_wdata[11:8];
        end
        if (hit_taps[k] && access_wstrb[3]) begin
          pair_enable[k] <= access_wdata[31];
        end
        if (hit_diff[k]) begin
          diff_expect[k] <= (diff_expect[k] & ~write_mask[15:0]) | (access_wdata[15:0] & write_mask[15:0]);
          diff_thresh[k] <= (diff_thresh[k] & ~write_mask[31:16]) | (access_wdata[31:16] & write_mask[31:16]);
        end
        if (hit_sum[k]) begin
          sum_expect[k] <= (sum_expect[k] & ~write_mask[15:0]) | (access_wdata[15:0] & write_mask[15:0]);
          sum_thresh[k] <= (sum_thresh[k] & ~write_mask[31:16]) | (access_wdata[31:16] & write_mask[31:16]);
        end
      end
    end
  end

  // Global read-back
  always_comb begin
    global_rdata = {32{hit_id}} & {ID_CODE, 8'h00, 8'(NUM_CHANNELS)};
    global_rdata = global_rdata | ({32{hit_skip}} & {16'h0000, sample_skip});
    global_rdata = global_rdata | ({32{hit_ctrl}} & {20'h00000, prompt_tap, 7'h00, metric_enable});
    global_rdata = global_rdata | ({32{hit_min}} & {8'h00, min_prompt});
    for (int k = 0; k < 5; k++) begin
      global_rdata = global_rdata |
                     ({32{hit_taps[k]}} & {pair_enable[k], 19'h00000, pair_late[k], 4'h0, pair_early[k]});
      global_rdata = global_rdata | ({32{hit_diff[k]}} & {diff_thresh[k], diff_expect[k]});
      global_rdata = global_rdata | ({32{hit_sum[k]}} & {sum_thresh[k], sum_expect[k]});
    end
  end

  // ===========================================================================
  // Channel register bus
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_sel   <= '0;
      reg_write <= 1'b0;
      reg_word  <= '0;
      reg_wdata <= '0;
      reg_wstrb <= '0;
    end else begin
      reg_sel   <= {NUM_CHANNELS{access && channel_mapped}} & channel_onehot;
      reg_write <= access && access_write && channel_mapped && !channel_read_only;
      if (access) begin
        reg_word  <= word;
        reg_wdata <= access_wdata;
        reg_wstrb <= access_wstrb;
      end
    end
  end

  // Channel read-back
  always_comb begin
    channel_rdata = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_rdata = channel_rdata | (reg_rdata[c] & {32{reg_sel[c]}});
    end
  end

  // ===========================================================================
  // Response, two clocks after the access
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read     <= 1'b0;
      response_valid <= 1'b0;
      error_q        <= 1'b0;
    end else begin
      stage_read     <= access;
      response_valid <= stage_read;
      if (access) begin
        error_q <= error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      global_rdata_q <= global_rdata;
    end
    if (stage_read) begin
      channel_rdata_q <= channel_rdata;
    end
  end

  assign response_rdata = global_rdata_q | channel_rdata_q;
  assign response_error = error_q;

endmodule
