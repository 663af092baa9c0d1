// ============================================================================
// sqm_regfile.sv
// Address decode, global registers and register buses
// ============================================================================

module sqm_regfile #(
  parameter int NUM_CHANNELS = 12,
  parameter int COLUMNS      = 4,
  // Clocks that the channel read data takes beyond the first
  parameter int READ_DELAY   = 0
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

  // Metric register bus, sharing write data and strobes with the channels
  output logic                         metric_sel,
  output logic                         metric_write,
  output logic [4:0]                   metric_word,
  input  logic [31:0]                  metric_rdata,

  // Channel register bus, read data merged by tile column
  output logic [NUM_CHANNELS-1:0]      reg_sel,
  output logic                         reg_write,
  output logic [3:0]                   reg_word,
  output logic [31:0]                  reg_wdata,
  output logic [3:0]                   reg_wstrb,
  input  logic [COLUMNS-1:0][31:0]     reg_rdata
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

  logic                    global_space;
  logic [7:0]              global_index;
  logic                    hit_id;
  logic                    hit_skip;
  logic                    hit_ctrl;
  logic                    hit_min;
  logic [4:0]              hit_taps;
  logic [4:0]              hit_diff;
  logic [4:0]              hit_sum;
  logic                    metric_mapped;
  logic                    global_mapped;
  logic                    global_read_only;
  logic [5:0]              channel_number;
  logic [3:0]              word;
  logic                    channel_mapped;
  logic                    channel_read_only;
  logic [NUM_CHANNELS-1:0] channel_onehot;
  logic                    error;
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

  assign metric_mapped    = hit_ctrl || hit_min || (|hit_taps) || (|hit_diff) || (|hit_sum);
  assign global_mapped    = hit_id || hit_skip || metric_mapped;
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

  // ===========================================================================
  // Global read-back
  // ===========================================================================

  // The metric settings read back through the metric unit
  always_comb begin
    global_rdata = {32{hit_id}} & {ID_CODE, 8'h00, 8'(NUM_CHANNELS)};
    global_rdata = global_rdata | ({32{hit_skip}} & {16'h0000, sample_skip});
  end

  // ===========================================================================
  // Register buses
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_sel      <= '0;
      reg_write    <= 1'b0;
      reg_word     <= '0;
      reg_wdata    <= '0;
      reg_wstrb    <= '0;
      metric_sel   <= 1'b0;
      metric_write <= 1'b0;
      metric_word  <= '0;
    end else begin
      reg_sel      <= {NUM_CHANNELS{access && channel_mapped}} & channel_onehot;
      reg_write    <= access && access_write && channel_mapped && !channel_read_only;
      metric_sel   <= access && metric_mapped;
      metric_write <= access && access_write && metric_mapped;
      if (access) begin
        reg_word    <= word;
        reg_wdata   <= access_wdata;
        reg_wstrb   <= access_wstrb;
        metric_word <= global_index[4:0];
      end
    end
  end

  // Channel read-back, one bus per tile column
  always_comb begin
    channel_rdata = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      channel_rdata = channel_rdata | reg_rdata[j];
    end
  end

  // ===========================================================================
  // Response, two clocks after the access and READ_DELAY more
  // ===========================================================================

  logic        read_taken;
  logic [31:0] metric_rdata_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read     <= 1'b0;
      response_valid <= 1'b0;
      error_q        <= 1'b0;
    end else begin
      stage_read     <= access;
      response_valid <= read_taken;
      if (access) begin
        error_q <= error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      global_rdata_q <= global_rdata;
    end
    if (read_taken) begin
      channel_rdata_q <= channel_rdata;
    end
  end

  // The channels register their bus and each column its read data, so
  // the response waits READ_DELAY clocks more. The metric unit registers
  // its bus too, and its read data, one clock later than the channels'
  // otherwise would be, waits the rest. The bridge starts no access before
  // the response, so the decode registers hold.
  if (READ_DELAY > 0) begin : g_read_wait
    logic [READ_DELAY-1:0] stage_wait;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_wait <= '0;
      end else begin
        stage_wait <= READ_DELAY'({stage_wait, stage_read});
      end
    end

    assign read_taken = stage_wait[READ_DELAY-1];

    if (READ_DELAY > 1) begin : g_metric_wait
      logic [READ_DELAY-2:0][31:0] metric_wait;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          metric_wait <= '0;
        end else begin
          metric_wait <= ((READ_DELAY - 1) * 32)'({metric_wait, metric_rdata});
        end
      end

      assign metric_rdata_late = metric_wait[READ_DELAY-2];
    end else begin : g_metric_now
      assign metric_rdata_late = metric_rdata;
    end
  end else begin : g_read_now
    assign read_taken        = stage_read;
    assign metric_rdata_late = metric_rdata;
  end

  assign response_rdata = global_rdata_q | channel_rdata_q | metric_rdata_late;
  assign response_error = error_q;

endmodule
