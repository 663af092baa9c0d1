// ============================================================================
// sqm_channel_regs.sv
// Channel registers, enable edge and status read-back
// ============================================================================

module sqm_channel_regs #(
  // Settings on a clock of their own, clk[1]
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic [STAGE_GATES:0] clk,
  input  logic              rst_n,
  // register bus
  input  logic              reg_sel,
  input  logic              reg_write,
  input  logic [3:0]        reg_word,
  input  logic [31:0]       reg_wdata,
  input  logic [3:0]        reg_wstrb,
  output logic [31:0]       reg_rdata,
  // settings
  output logic              enable,
  output logic              start,
  output logic [4:0]        prn_index,
  output logic [7:0]        interval_length,
  output logic [31:0]       carrier_freq,
  output logic [31:0]       code_freq,
  output logic [9:0]        start_chip,
  output logic [15:0]       start_phase,
  output logic [11:0][12:0] tap_offsets,
  // status and counters
  input  logic              scrubbing,
  input  logic              draining,
  input  logic              overdue,
  input  logic [5:0]        open_interval,
  input  logic [15:0]       epoch_count,
  input  logic [15:0]       dump_skip,
  input  logic [15:0]       bin_drop
);

  // --------------------------------------------------------------------------
  // Word map
  // --------------------------------------------------------------------------
  localparam int WORD_CTRL       = 0;
  localparam int WORD_CARR_FREQ  = 1;
  localparam int WORD_CODE_FREQ  = 2;
  localparam int WORD_CODE_START = 3;
  localparam int WORD_TAP01      = 4;
  localparam int WORD_STATUS     = 10;
  localparam int WORD_EPOCH      = 11;
  localparam int WORD_DUMP_SKIP  = 12;
  localparam int WORD_BIN_DROP   = 13;
  localparam int WORDS           = 14;

  logic [WORDS-1:0]       word_hit;
  logic [WORD_STATUS-1:0] word_write;
  logic [31:0]            write_mask;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_hit[w] = reg_sel && (reg_word == 4'(w));
    end
  end

  assign word_write = word_hit[WORD_STATUS-1:0] & {WORD_STATUS{reg_write}};
  assign write_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

  // --------------------------------------------------------------------------
  // Writable words
  // --------------------------------------------------------------------------
  // Fields are written byte by byte under reg_wstrb.
  logic [31:0] ctrl_word;
  logic [31:0] code_start_word;

  assign ctrl_word       = {8'd0, interval_length, 3'd0, prn_index, 7'd0, enable};
  assign code_start_word = {start_phase, 6'd0, start_chip};

  // The enable and its one-clock start pulse stay on the free clock, clk[0].
  // The settings load only on a write to the channel, so with stage gates
  // they take clk[1], which is gated by the channel's write select.
  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      start  <= 1'b0;
    end else begin
      start <= word_write[WORD_CTRL] && reg_wstrb[0] && reg_wdata[0] && !enable;

      if (word_write[WORD_CTRL] && reg_wstrb[0]) begin
        enable <= reg_wdata[0];
      end
    end
  end

  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      prn_index       <= '0;
      interval_length <= '0;
      carrier_freq    <= '0;
      code_freq       <= '0;
      start_chip      <= '0;
      start_phase     <= '0;
    end else begin
      if (word_write[WORD_CTRL]) begin
        if (reg_wstrb[1]) prn_index       <= reg_wdata[12:8];
        if (reg_wstrb[2]) interval_length <= reg_wdata[23:16];
      end

      if (word_write[WORD_CARR_FREQ]) begin
        carrier_freq <= (carrier_freq & ~write_mask) | (reg_wdata & write_mask);
      end

      if (word_write[WORD_CODE_FREQ]) begin
        code_freq <= (code_freq & ~write_mask) | (reg_wdata & write_mask);
      end

      if (word_write[WORD_CODE_START]) begin
        if (reg_wstrb[0]) start_chip[7:0]   <= reg_wdata[7:0];
        if (reg_wstrb[1]) start_chip[9:8]   <= reg_wdata[9:8];
        if (reg_wstrb[2]) start_phase[7:0]  <= reg_wdata[23:16];
        if (reg_wstrb[3]) start_phase[15:8] <= reg_wdata[31:24];
      end
    end
  end

  // tap offsets, two per word
  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      tap_offsets <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (word_write[WORD_TAP01+p]) begin
          if (reg_wstrb[0]) tap_offsets[2*p][7:0]    <= reg_wdata[7:0];
          if (reg_wstrb[1]) tap_offsets[2*p][12:8]   <= reg_wdata[12:8];
          if (reg_wstrb[2]) tap_offsets[2*p+1][7:0]  <= reg_wdata[23:16];
          if (reg_wstrb[3]) tap_offsets[2*p+1][12:8] <= reg_wdata[28:24];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------
  logic [WORDS-1:0][31:0] read_words;

  always_comb begin
    read_words[WORD_CTRL]       = ctrl_word;
    read_words[WORD_CARR_FREQ]  = carrier_freq;
    read_words[WORD_CODE_FREQ]  = code_freq;
    read_words[WORD_CODE_START] = code_start_word;
    for (int p = 0; p < 6; p++) begin
      read_words[WORD_TAP01+p] = {3'd0, tap_offsets[2*p+1], 3'd0, tap_offsets[2*p]};
    end
    read_words[WORD_STATUS]     = {10'd0, open_interval, 12'd0, overdue, draining, scrubbing, enable};
    read_words[WORD_EPOCH]      = {16'd0, epoch_count};
    read_words[WORD_DUMP_SKIP]  = {16'd0, dump_skip};
    read_words[WORD_BIN_DROP]   = {16'd0, bin_drop};
  end

  // AND-OR select, kept away from wide mux cells
  always_comb begin
    reg_rdata = '0;
    for (int w = 0; w < WORDS; w++) begin
      reg_rdata = reg_rdata | (read_words[w] & {32{word_hit[w]}});
    end
  end

endmodule
