// ============================================================================
// heze_sqm.sv
// Heze-SQM signal-quality monitor, top level
// ============================================================================

module heze_sqm #(
  parameter int NUM_CHANNELS  = 9,
  // Flop-to-flop crossings for the reads of the shared units
  parameter bit READ_STAGE    = 1'b0,
  // A reset release flop in each channel and shared unit
  parameter bit RESET_RELEASE = 1'b0,
  // Clock gates for the sample stages, the settings and the metric datapath
  parameter bit STAGE_GATES   = 1'b0
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples, west edge
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  // Record stream, north edge
  output logic        dump_valid,
  output logic [31:0] dump_data,
  output logic        dump_first,
  output logic        dump_last,
  input  logic        dump_ready,

  // APB4, south edge
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // ===========================================================================
  // Tile array
  // ===========================================================================

  // Channel k sits in tile row k / COLUMNS and column k % COLUMNS.
  localparam int TILE_ROWS    = 3;
  localparam int COLUMNS      = (NUM_CHANNELS + TILE_ROWS - 1) / TILE_ROWS;
  localparam int NORTH_WIDTH  = 26 + 16 + 1 + 24 + 16;
  localparam int METRIC_WIDTH = 24 + 16;

  // A read stage registers the buses at each channel and the metric and
  // register read data at the end of each tile column.
  localparam int READ_DELAY   = READ_STAGE ? 2 : 0;

  // Ratio record slots. While dump_ready stays high the stream holds ratio
  // records back for at most a bin record in progress and one dump record
  // of every channel, while the metric unit takes CHANNEL_CLOCKS for each
  // channel with five pairs (specification, section 5).
  localparam int BIN_CLOCKS     = 528;
  localparam int DUMP_CLOCKS    = READ_STAGE ? 104 : 52;
  localparam int CHANNEL_CLOCKS = READ_STAGE ? 292 : 270;
  localparam int RATIO_SLOTS    = (BIN_CLOCKS + NUM_CHANNELS * DUMP_CLOCKS) / CHANNEL_CLOCKS + 1;

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Resets
  logic                          core_rst_sync_n;
  logic [NUM_CHANNELS-1:0]       channel_rst_n;
  logic                          sample_rst_n;
  logic                          bridge_rst_n;
  logic                          regfile_rst_n;
  logic                          metric_rst_n;
  logic                          stream_rst_n;
  logic                          apb_rst_sync_n;
  logic                          core_alive_raw;
  logic                          core_alive;

  // Sample broadcast
  logic                          sample_valid;
  logic [3:0]                    sample_i;
  logic [3:0]                    sample_q;
  logic [15:0]                   sample_skip;

  // Register access
  logic                          access;
  logic                          access_write;
  logic [11:2]                   access_addr;
  logic [31:0]                   access_wdata;
  logic [3:0]                    access_wstrb;
  logic                          response_valid;
  logic [31:0]                   response_rdata;
  logic                          response_error;

  // Metric register bus and settings
  logic                          metric_sel;
  logic                          metric_write;
  logic [4:0]                    metric_word;
  logic [31:0]                   metric_rdata;
  logic                          metric_enable;
  logic [3:0]                    prompt_tap;

  // Channel register bus
  logic [NUM_CHANNELS-1:0]       reg_sel;
  logic                          reg_write;
  logic [3:0]                    reg_word;
  logic [31:0]                   reg_wdata;
  logic [3:0]                    reg_wstrb;
  logic [NUM_CHANNELS-1:0][31:0] reg_rdata;
  logic [COLUMNS-1:0][31:0]      reg_rdata_column;

  // Dump and bin records
  logic [NUM_CHANNELS-1:0]       dump_pending;
  logic [NUM_CHANNELS-1:0]       dump_select;
  logic [4:0]                    dump_word;
  logic [NUM_CHANNELS-1:0]       dump_sent;
  logic [NUM_CHANNELS-1:0]       bin_pending;
  logic [NUM_CHANNELS-1:0]       bin_select;
  logic [NUM_CHANNELS-1:0]       bin_ready;
  logic [NUM_CHANNELS-1:0][25:0] record_data;
  logic [NUM_CHANNELS-1:0][15:0] record_number;
  logic [NUM_CHANNELS-1:0]       record_valid;

  // Metric reads
  logic [NUM_CHANNELS-1:0]       metric_pending;
  logic [NUM_CHANNELS-1:0]       metric_select;
  logic [3:0]                    metric_tap;
  logic [NUM_CHANNELS-1:0]       metric_taken;
  logic [NUM_CHANNELS-1:0][23:0] metric_sum;
  logic [NUM_CHANNELS-1:0][15:0] metric_epoch;

  // North buses, per channel and merged per column
  logic [NUM_CHANNELS-1:0][NORTH_WIDTH-1:0] north_lane;
  logic [COLUMNS-1:0][NORTH_WIDTH-1:0]      north_column;
  logic [COLUMNS-1:0][25:0]                 record_data_column;
  logic [COLUMNS-1:0][15:0]                 record_number_column;
  logic [COLUMNS-1:0]                       record_valid_column;
  logic [COLUMNS-1:0][23:0]                 metric_sum_column;
  logic [COLUMNS-1:0][15:0]                 metric_epoch_column;

  // Ratio record
  logic                          ratio_pending;
  logic [2:0]                    ratio_word;
  logic [31:0]                   ratio_data;
  logic                          ratio_done;

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  sqm_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  sqm_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // Core reset as seen from pclk, for the pslverr window. The reset
  // synchronizer holds any assertion until its release, but it falls
  // asynchronously to pclk, so two more stages take the fall before any
  // register of the APB side sees it. They reset to 1 with the APB side,
  // so that an APB reset alone leaves the core seen as running.
  sqm_reset_sync u_core_alive_sync (
    .clk        (pclk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_alive_raw)
  );

  sqm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_alive_stage (
    .clk   (pclk),
    .rst_n (apb_rst_sync_n),
    .d     (core_alive_raw),
    .q     (core_alive)
  );

  // ===========================================================================
  // Reset release by region
  // ===========================================================================

  // The synchronized core reset reaches every register of a large die only
  // through a long tree, which missed recovery. A release flop in each
  // shared unit and channel instead takes it one clock later, so every
  // region releases in the same clock and the long path ends at one flop.
  if (RESET_RELEASE) begin : g_reset_release
    sqm_reset_release u_sample_in_release (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .release_n (sample_rst_n)
    );

    sqm_reset_release u_apb_bridge_release (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .release_n (bridge_rst_n)
    );

    sqm_reset_release u_regfile_release (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .release_n (regfile_rst_n)
    );

    sqm_reset_release u_metric_release (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .release_n (metric_rst_n)
    );

    sqm_reset_release u_stream_release (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .release_n (stream_rst_n)
    );
  end else begin : g_reset_direct
    assign sample_rst_n  = core_rst_sync_n;
    assign bridge_rst_n  = core_rst_sync_n;
    assign regfile_rst_n = core_rst_sync_n;
    assign metric_rst_n  = core_rst_sync_n;
    assign stream_rst_n  = core_rst_sync_n;
  end

  // ===========================================================================
  // Sample input
  // ===========================================================================

  sqm_sample_in u_sample_in (
    .clk         (core_clk),
    .rst_n       (sample_rst_n),
    .port_valid  (smp_valid),
    .port_i      (smp_i),
    .port_q      (smp_q),
    .smp_valid   (sample_valid),
    .smp_i       (sample_i),
    .smp_q       (sample_q),
    .sample_skip (sample_skip)
  );

  // ===========================================================================
  // APB bridge and register file
  // ===========================================================================

  sqm_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_sync_n),
    .core_alive     (core_alive),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (bridge_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  sqm_regfile #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .COLUMNS      (COLUMNS),
    .READ_DELAY   (READ_DELAY)
  ) u_regfile (
    .clk            (core_clk),
    .rst_n          (regfile_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .sample_skip    (sample_skip),
    .metric_sel     (metric_sel),
    .metric_write   (metric_write),
    .metric_word    (metric_word),
    .metric_rdata   (metric_rdata),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_word       (reg_word),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_rdata      (reg_rdata_column)
  );

  // ===========================================================================
  // Channels
  // ===========================================================================

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    if (RESET_RELEASE) begin : g_reset_release
      sqm_reset_release u_release (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .release_n (channel_rst_n[c])
      );
    end else begin : g_reset_direct
      assign channel_rst_n[c] = core_rst_sync_n;
    end

    sqm_channel #(
      .CHANNEL     (c),
      .READ_STAGE  (READ_STAGE),
      .STAGE_GATES (STAGE_GATES)
    ) u_channel (
      .clk            (core_clk),
      .rst_n          (channel_rst_n[c]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .smp_valid      (sample_valid),
      .smp_i          (sample_i),
      .smp_q          (sample_q),
      .prompt_tap     (prompt_tap),
      .metric_enable  (metric_enable),
      .reg_sel        (reg_sel[c]),
      .reg_write      (reg_write),
      .reg_word       (reg_word),
      .reg_wdata      (reg_wdata),
      .reg_wstrb      (reg_wstrb),
      .reg_rdata      (reg_rdata[c]),
      .dump_pending   (dump_pending[c]),
      .dump_select    (dump_select[c]),
      .dump_word      (dump_word),
      .dump_sent      (dump_sent[c]),
      .bin_pending    (bin_pending[c]),
      .bin_select     (bin_select[c]),
      .bin_ready      (bin_ready[c]),
      .record_data    (record_data[c]),
      .record_number  (record_number[c]),
      .record_valid   (record_valid[c]),
      .metric_pending (metric_pending[c]),
      .metric_select  (metric_select[c]),
      .metric_tap     (metric_tap),
      .metric_taken   (metric_taken[c]),
      .metric_sum     (metric_sum[c]),
      .metric_epoch   (metric_epoch[c])
    );

    assign north_lane[c] = {record_valid[c], record_number[c], record_data[c],
                            metric_epoch[c], metric_sum[c]};

    // The merges are generated inside a channel's scope so that their cells
    // are placed in that channel's tile. Register read data merges in the
    // bottom tile of the column, nearest the register file.
    if (c < COLUMNS) begin : g_register_merge
      localparam int ROWS = (NUM_CHANNELS - c + COLUMNS - 1) / COLUMNS;
      logic [ROWS-1:0][31:0] lanes;

      for (genvar r = 0; r < ROWS; r++) begin : g_lane
        assign lanes[r] = reg_rdata[c + r * COLUMNS];
      end

      logic [31:0] merged;

      sqm_column_merge #(
        .WIDTH (32),
        .ROWS  (ROWS)
      ) u_merge (
        .lanes  (lanes),
        .merged (merged)
      );

      if (READ_STAGE) begin : g_read_stage
        logic [31:0] column_rdata;

        always_ff @(posedge core_clk or negedge channel_rst_n[c]) begin
          if (!channel_rst_n[c]) begin
            column_rdata <= '0;
          end else begin
            column_rdata <= merged;
          end
        end

        assign reg_rdata_column[c] = column_rdata;
      end else begin : g_read_direct
        assign reg_rdata_column[c] = merged;
      end
    end

    // The north buses merge in the top tile of the column, so that one bus
    // per column crosses the top SRAM row.
    if (c + COLUMNS >= NUM_CHANNELS) begin : g_north_merge
      localparam int COLUMN = c % COLUMNS;
      localparam int ROWS   = c / COLUMNS + 1;
      logic [ROWS-1:0][NORTH_WIDTH-1:0] lanes;

      for (genvar r = 0; r < ROWS; r++) begin : g_lane
        assign lanes[r] = north_lane[COLUMN + r * COLUMNS];
      end

      logic [NORTH_WIDTH-1:0] merged;

      sqm_column_merge #(
        .WIDTH (NORTH_WIDTH),
        .ROWS  (ROWS)
      ) u_merge (
        .lanes  (lanes),
        .merged (merged)
      );

      // Only the metric fields are registered. The record fields carry the
      // stream's handshake and cross to it in one clock.
      if (READ_STAGE) begin : g_read_stage
        logic [METRIC_WIDTH-1:0] column_metric;

        always_ff @(posedge core_clk or negedge channel_rst_n[c]) begin
          if (!channel_rst_n[c]) begin
            column_metric <= '0;
          end else begin
            column_metric <= merged[METRIC_WIDTH-1:0];
          end
        end

        assign north_column[COLUMN] = {merged[NORTH_WIDTH-1:METRIC_WIDTH], column_metric};
      end else begin : g_read_direct
        assign north_column[COLUMN] = merged;
      end
    end
  end

  // Column buses by field
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    assign {record_valid_column[j], record_number_column[j], record_data_column[j],
            metric_epoch_column[j], metric_sum_column[j]} = north_column[j];
  end

  // ===========================================================================
  // Metric unit
  // ===========================================================================

  // The metric unit has no scan enable, so the gate of its datapath stands
  // here beside it.
  logic metric_clk;

  if (STAGE_GATES) begin : g_metric_gate
    sqm_metric_gate #(
      .NUM_CHANNELS (NUM_CHANNELS),
      .WRITE_STAGE  (READ_STAGE)
    ) u_metric_gate (
      .clk            (core_clk),
      .rst_n          (metric_rst_n),
      .scan_en        (scan_en),
      .metric_pending (metric_pending),
      .setting_write  (metric_sel && metric_write),
      .gated_clk      (metric_clk)
    );
  end

  sqm_metric #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .COLUMNS      (COLUMNS),
    .READ_DELAY   (READ_DELAY),
    .STAGE_GATES  (STAGE_GATES),
    .RECORD_SLOTS (RATIO_SLOTS)
  ) u_metric (
    .clk            (STAGE_GATES ? {metric_clk, core_clk} : core_clk),
    .rst_n          (metric_rst_n),
    .reg_sel        (metric_sel),
    .reg_write      (metric_write),
    .reg_word       (metric_word),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_rdata      (metric_rdata),
    .metric_enable  (metric_enable),
    .prompt_tap     (prompt_tap),
    .metric_pending (metric_pending),
    .metric_select  (metric_select),
    .metric_tap     (metric_tap),
    .metric_sum     (metric_sum_column),
    .metric_epoch   (metric_epoch_column),
    .metric_taken   (metric_taken),
    .ratio_pending  (ratio_pending),
    .ratio_word     (ratio_word),
    .ratio_data     (ratio_data),
    .ratio_done     (ratio_done)
  );

  // ===========================================================================
  // Record stream
  // ===========================================================================

  sqm_stream #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .COLUMNS      (COLUMNS),
    .READ_STAGE   (READ_STAGE)
  ) u_stream (
    .clk           (core_clk),
    .rst_n         (stream_rst_n),
    .dump_pending  (dump_pending),
    .dump_select   (dump_select),
    .dump_word     (dump_word),
    .dump_sent     (dump_sent),
    .bin_pending   (bin_pending),
    .bin_select    (bin_select),
    .bin_ready     (bin_ready),
    .record_data   (record_data_column),
    .record_number (record_number_column),
    .record_valid  (record_valid_column),
    .ratio_pending (ratio_pending),
    .ratio_word    (ratio_word),
    .ratio_data    (ratio_data),
    .ratio_done    (ratio_done),
    .out_valid     (dump_valid),
    .out_data      (dump_data),
    .out_first     (dump_first),
    .out_last      (dump_last),
    .out_ready     (dump_ready)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
