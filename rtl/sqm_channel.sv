// ============================================================================
// sqm_channel.sv
// One correlator channel with its bin memory
// ============================================================================

module sqm_channel #(
  // The channel number belongs to the boundary, but no logic here uses it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int CHANNEL = 0,
  /* verilator lint_on UNUSEDPARAM */
  // Register the buses from the shared units at the channel
  parameter bit READ_STAGE = 1'b0,
  // Clock gates of their own for the sample stages and the settings
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // sample broadcast
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  // metric settings
  input  logic [3:0]  prompt_tap,
  input  logic        metric_enable,
  // register bus, read data zero while reg_sel is 0
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [3:0]  reg_word,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic [31:0] reg_rdata,
  // stream
  output logic        dump_pending,
  input  logic        dump_select,
  input  logic [4:0]  dump_word,
  input  logic        dump_sent,
  output logic        bin_pending,
  input  logic        bin_select,
  input  logic        bin_ready,
  // stream read bus, zero while neither select is 1
  output logic [25:0] record_data,
  output logic [15:0] record_number,
  output logic        record_valid,
  // metric unit
  output logic        metric_pending,
  input  logic        metric_select,
  input  logic [3:0]  metric_tap,
  input  logic        metric_taken,
  // metric read bus, zero while metric_select is 0
  output logic [23:0] metric_sum,
  output logic [15:0] metric_epoch
);

  // --------------------------------------------------------------------------
  // Buses from the shared units
  // --------------------------------------------------------------------------
  logic        local_reg_sel;
  logic        local_reg_write;
  logic [3:0]  local_reg_word;
  logic [31:0] local_reg_wdata;
  logic [3:0]  local_reg_wstrb;
  logic        local_dump_select;
  logic [4:0]  local_dump_word;
  logic        local_bin_select;
  logic        local_metric_select;
  logic [3:0]  local_metric_tap;

  // On a large die a select that leaves a shared unit and the read data
  // that it chooses cannot both cross in one clock, so the selects, the
  // tap index and the register bus are registered here first.
  if (READ_STAGE) begin : g_read_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_reg_sel       <= 1'b0;
        local_reg_write     <= 1'b0;
        local_reg_word      <= '0;
        local_reg_wdata     <= '0;
        local_reg_wstrb     <= '0;
        local_dump_select   <= 1'b0;
        local_dump_word     <= '0;
        local_bin_select    <= 1'b0;
        local_metric_select <= 1'b0;
        local_metric_tap    <= '0;
      end else begin
        local_reg_sel       <= reg_sel;
        local_reg_write     <= reg_write;
        local_reg_word      <= reg_word;
        local_reg_wdata     <= reg_wdata;
        local_reg_wstrb     <= reg_wstrb;
        local_dump_select   <= dump_select;
        local_dump_word     <= dump_word;
        local_bin_select    <= bin_select;
        local_metric_select <= metric_select;
        local_metric_tap    <= metric_tap;
      end
    end
  end else begin : g_read_direct
    assign local_reg_sel       = reg_sel;
    assign local_reg_write     = reg_write;
    assign local_reg_word      = reg_word;
    assign local_reg_wdata     = reg_wdata;
    assign local_reg_wstrb     = reg_wstrb;
    assign local_dump_select   = dump_select;
    assign local_dump_word     = dump_word;
    assign local_bin_select    = bin_select;
    assign local_metric_select = metric_select;
    assign local_metric_tap    = metric_tap;
  end

  // --------------------------------------------------------------------------
  // Register slice
  // --------------------------------------------------------------------------
  logic              enable;
  logic              start;
  logic [4:0]        prn_index;
  logic [7:0]        interval_length;
  logic [31:0]       carrier_freq;
  logic [31:0]       code_freq;
  logic [9:0]        start_chip;
  logic [15:0]       start_phase;
  logic [11:0][12:0] tap_offsets;
  logic              scrubbing;
  logic              draining;
  logic              overdue;
  logic [5:0]        open_interval;
  logic [15:0]       epoch_count;
  logic [15:0]       dump_skip;
  logic [15:0]       bin_drop;
  logic              settings_clk;
  logic              step_clk;

  sqm_channel_regs #(
    .STAGE_GATES (STAGE_GATES)
  ) u_regs (
    .clk             (STAGE_GATES ? {settings_clk, clk} : clk),
    .rst_n           (rst_n),
    .reg_sel         (local_reg_sel),
    .reg_write       (local_reg_write),
    .reg_word        (local_reg_word),
    .reg_wdata       (local_reg_wdata),
    .reg_wstrb       (local_reg_wstrb),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .start           (start),
    .prn_index       (prn_index),
    .interval_length (interval_length),
    .carrier_freq    (carrier_freq),
    .code_freq       (code_freq),
    .start_chip      (start_chip),
    .start_phase     (start_phase),
    .tap_offsets     (tap_offsets),
    .scrubbing       (scrubbing || start),
    .draining        (draining),
    .overdue         (overdue),
    .open_interval   (open_interval),
    .epoch_count     (epoch_count),
    .dump_skip       (dump_skip),
    .bin_drop        (bin_drop)
  );

  // --------------------------------------------------------------------------
  // Channel clock gate
  // --------------------------------------------------------------------------
  // The gate stays open until every sample in flight has finished its
  // window, so the gated logic always stops idle and a pulse from it is
  // seen exactly once by the free-running side. It is also open during
  // reset, so that a simulation whose reset starts low with no falling
  // edge still resets the gated flops at a clock edge.
  logic gated_clk;
  logic tap_busy;
  logic shape_busy;
  logic sample_valid;
  logic gate_open;
  logic reset_open;

  // The reset reaches the gate through a register of the channel, which
  // keeps the gate open for one clock after the release. The reset tree
  // crosses the die, and straight into the gate's enable it missed the
  // gating check at the tap by 0.17 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  assign gate_open = reset_open || enable || sample_valid || tap_busy || shape_busy;

  sqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------
  // Each enable is exactly the load condition of the registers behind the
  // gate, and none is ANDed with the channel gate's, so the settings take
  // writes while the channel is disabled. The settings gate is also open
  // while reset_open is set, so that its reset flops see clock edges in
  // reset as the channel gate's do. The sums' gate is in the tap bank.
  if (STAGE_GATES) begin : g_stage_gates
    sqm_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (sample_valid || start),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    sqm_clock_gate u_settings_gate (
      .clk       (clk),
      .enable    (reset_open || (local_reg_sel && local_reg_write)),
      .scan_en   (scan_en),
      .gated_clk (settings_clk)
    );
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------
  logic       code_loaded;
  logic       running;
  logic [3:0] sample_i;
  logic [3:0] sample_q;

  assign running = enable && !start && !scrubbing && code_loaded;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid && running;
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // --------------------------------------------------------------------------
  // Carrier NCO and mixer
  // --------------------------------------------------------------------------
  logic              data_sign;
  logic signed [7:0] mix_i;
  logic signed [7:0] mix_q;
  logic signed [7:0] bin_i;
  logic signed [7:0] bin_q;

  sqm_carrier_nco #(
    .STAGE_GATES (STAGE_GATES)
  ) u_carrier (
    .clk          (STAGE_GATES ? {step_clk, gated_clk} : gated_clk),
    .rst_n        (rst_n),
    .start        (start),
    .step         (sample_valid),
    .carrier_freq (carrier_freq),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .data_sign    (data_sign),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  // --------------------------------------------------------------------------
  // Code NCO and C/A generator
  // --------------------------------------------------------------------------
  logic [10:0] tap_phase;
  logic [4:0]  chip_window;
  logic        bin_hit;
  logic [7:0]  bin_word;
  logic        epoch_last;

  sqm_code_gen #(
    .STAGE_GATES (STAGE_GATES)
  ) u_code (
    .clk         (STAGE_GATES ? {step_clk, gated_clk} : gated_clk),
    .rst_n       (rst_n),
    .start       (start),
    .step        (sample_valid),
    .prn_index   (prn_index),
    .start_chip  (start_chip),
    .start_phase (start_phase),
    .code_freq   (code_freq),
    .loaded      (code_loaded),
    .tap_phase   (tap_phase),
    .chip_window (chip_window),
    .bin_hit     (bin_hit),
    .bin_word    (bin_word),
    .epoch_last  (epoch_last)
  );

  // --------------------------------------------------------------------------
  // Correlator taps
  // --------------------------------------------------------------------------
  logic        epoch_tick;
  logic [15:0] dump_epoch;
  logic [23:0] dump_data;
  logic [23:0] tap_sum;

  sqm_tap_bank #(
    .STAGE_GATES (STAGE_GATES)
  ) u_taps (
    .clk            (clk),
    .gated_clk      (STAGE_GATES ? {step_clk, gated_clk} : gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .start          (start),
    .step           (sample_valid),
    .tap_phase      (tap_phase),
    .chip_window    (chip_window),
    .epoch_last     (epoch_last),
    .tap_offsets    (tap_offsets),
    .mix_i          (mix_i),
    .mix_q          (mix_q),
    .prompt_tap     (prompt_tap),
    .metric_enable  (metric_enable),
    .dump_pending   (dump_pending),
    .dump_epoch     (dump_epoch),
    .dump_word      (local_dump_word),
    .dump_data      (dump_data),
    .dump_sent      (dump_sent),
    .metric_pending (metric_pending),
    .metric_tap     (local_metric_tap),
    .metric_sum     (tap_sum),
    .metric_taken   (metric_taken),
    .data_sign      (data_sign),
    .epoch_tick     (epoch_tick),
    .epoch_count    (epoch_count),
    .dump_skip      (dump_skip),
    .busy           (tap_busy)
  );

  // --------------------------------------------------------------------------
  // Chip-shape accumulator
  // --------------------------------------------------------------------------
  logic        port0_csb;
  logic        port0_web;
  logic [8:0]  port0_addr;
  logic [31:0] port0_din;
  logic [31:0] port0_dout;
  logic        port1_clk;
  logic        port1_csb;
  logic [8:0]  port1_addr;
  logic [31:0] port1_dout;
  logic [15:0] bin_interval;
  logic        bin_valid;
  logic [25:0] bin_data;

  sqm_shape_acc #(
    .STAGE_GATES (STAGE_GATES)
  ) u_shape (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .start           (start),
    .interval_length (interval_length),
    .step            (sample_valid),
    .bin_hit         (bin_hit),
    .bin_word        (bin_word),
    .bin_i           (bin_i),
    .bin_q           (bin_q),
    .epoch_tick      (epoch_tick),
    .scrubbing       (scrubbing),
    .draining        (draining),
    .overdue         (overdue),
    .open_interval   (open_interval),
    .bin_drop        (bin_drop),
    .busy            (shape_busy),
    .port0_csb       (port0_csb),
    .port0_web       (port0_web),
    .port0_addr      (port0_addr),
    .port0_din       (port0_din),
    .port0_dout      (port0_dout),
    .port1_clk       (port1_clk),
    .port1_csb       (port1_csb),
    .port1_addr      (port1_addr),
    .port1_dout      (port1_dout),
    .bin_pending     (bin_pending),
    .bin_interval    (bin_interval),
    .bin_valid       (bin_valid),
    .bin_data        (bin_data),
    .bin_ready       (bin_ready)
  );

  // --------------------------------------------------------------------------
  // Read buses
  // --------------------------------------------------------------------------
  // The selects gate every bus here, so the tile column can merge its
  // channels with a plain OR before the buses leave for the shared units.
  // The dump word multiplexer is deep, so with a read stage its output is
  // registered before the bus leaves the channel.
  logic [23:0] dump_word_data;

  if (READ_STAGE) begin : g_dump_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_word_data <= '0;
      end else begin
        dump_word_data <= dump_data;
      end
    end
  end else begin : g_dump_direct
    assign dump_word_data = dump_data;
  end

  assign record_data   = ({{2{dump_word_data[23]}}, dump_word_data} & {26{local_dump_select}})
                       | (bin_data & {26{local_bin_select}});
  assign record_number = (dump_epoch & {16{local_dump_select}})
                       | (bin_interval & {16{local_bin_select}});
  assign record_valid  = bin_valid && local_bin_select;

  assign metric_sum    = tap_sum & {24{local_metric_select}};
  assign metric_epoch  = dump_epoch & {16{local_metric_select}};

  // --------------------------------------------------------------------------
  // Bin memory
  // --------------------------------------------------------------------------
  sqm_sram_wrap u_sram (
    .test_mode (test_mode),
    .clk0      (gated_clk),
    .csb0      (port0_csb),
    .web0      (port0_web),
    .addr0     (port0_addr),
    .din0      (port0_din),
    .dout0     (port0_dout),
    .clk1      (port1_clk),
    .csb1      (port1_csb),
    .addr1     (port1_addr),
    .dout1     (port1_dout)
  );

endmodule
