// ============================================================================
// latency_tb.sv
// Sample to bin write latency probe
// ============================================================================

`timescale 1ns/1ps

// Level under test
`ifndef SQM_TOP
  `define SQM_TOP heze_sqm
`endif
`ifndef SQM_CORE
  `define SQM_CORE dut
`endif

module latency_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 9.615;
  localparam realtime PCLK_PERIOD  = 20.0;

  localparam int          SAMPLES      = 400;
  localparam int          SEARCH_EDGES = 32;
  localparam logic [31:0] CODE_STEP    = 32'h3D2F_1A4B;
  localparam logic [9:0]  START_CHIP   = 10'd100;
  localparam logic [15:0] START_PHASE  = 16'h1234;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CH_CTRL    = 12'h400;
  localparam logic [11:0] ADDR_CARR_FREQ  = 12'h404;
  localparam logic [11:0] ADDR_CODE_FREQ  = 12'h408;
  localparam logic [11:0] ADDR_CODE_START = 12'h40C;
  localparam logic [11:0] ADDR_STATUS     = 12'h428;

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

  int limit = 8;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  initial begin
    #(2ms);
    $display("LATENCY FAIL watchdog expired");
    $error("latency probe did not finish");
    $finish;
  end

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

  // ==========================================================================
  // C/A code of PRN 1
  // ==========================================================================

  logic [1022:0] code;

  function automatic logic [1022:0] make_code();
    logic [10:1]   g1 = '1;
    logic [10:1]   g2 = '1;
    logic [1022:0] bits;
    for (int n = 0; n < 1023; n++) begin
      bits[n] = g1[10] ^ g2[2] ^ g2[6];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return bits;
  endfunction

  function automatic int wrap_chip(int chip);
    return (chip + 1023) % 1023;
  endfunction

  // ==========================================================================
  // Binned samples and their expected writes
  // ==========================================================================

  typedef struct {
    int          index;
    realtime     captured;
    logic [8:0]  addr_i;
    logic [8:0]  addr_q;
    logic [31:0] word_i;
    logic [31:0] word_q;
    int          edges_i;
    int          edges_q;
  } binned_t;

  binned_t binned [$];
  int      bin_sum [512];
  int      binned_total;
  int      min_i = 1 << 30;
  int      min_q = 1 << 30;
  int      max_i;
  int      max_q;

  function automatic logic [31:0] bin_word(int sum);
    return {6'd0, 26'(sum)};
  endfunction

  // Bin the sample by its code state before the advance. With the carrier
  // frequency at 0 the table index stays 0 (cos 7, sin 0), and no epoch
  // ends in the run, so the data sign stays positive.
  function automatic void expect_sample(int index, realtime captured, logic [31:0] phase,
                                        int chip, logic signed [3:0] i, logic signed [3:0] q);
    logic [6:0] h;
    logic [6:0] bin;
    int         earlier;
    int         later;
    logic       polarity;
    binned_t    entry;

    h = phase[31:25];
    if (h < 7'd64) begin
      earlier = wrap_chip(chip - 1);
      later   = chip;
      bin     = h + 7'd64;
    end else begin
      earlier = chip;
      later   = wrap_chip(chip + 1);
      bin     = h - 7'd64;
    end
    if (code[earlier] == code[later])
      return;

    polarity = code[later];
    entry.index    = index;
    entry.captured = captured;
    entry.addr_i   = {polarity, 1'b0, bin};
    entry.addr_q   = {polarity, 1'b1, bin};
    bin_sum[entry.addr_i] += 7 * int'(i);
    bin_sum[entry.addr_q] += 7 * int'(q);
    entry.word_i   = bin_word(bin_sum[entry.addr_i]);
    entry.word_q   = bin_word(bin_sum[entry.addr_q]);
    entry.edges_i  = -1;
    entry.edges_q  = -1;
    binned.push_back(entry);
    binned_total++;
  endfunction

  // ==========================================================================
  // Port 0 writes at the macro pins
  // ==========================================================================

  // The data word must match as well as the address, because a refresh of
  // the same word in the previous window writes that address too.
  always @(posedge `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.clk0) begin
    logic        csb0;
    logic        web0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    int          edges;

    csb0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.csb0;
    web0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.web0;
    addr0 = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.addr0;
    din0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.din0;

    if (csb0 === 1'b0 && web0 === 1'b0) begin
      foreach (binned[n]) begin
        edges = int'(($realtime - binned[n].captured) / CORE_PERIOD);
        if (edges > 0 && binned[n].edges_i < 0 && addr0 == binned[n].addr_i && din0 == binned[n].word_i)
          binned[n].edges_i = edges;
        if (edges > 0 && binned[n].edges_q < 0 && addr0 == binned[n].addr_q && din0 == binned[n].word_q)
          binned[n].edges_q = edges;
      end
    end
  end

  // Retire each sample once its search window has passed
  always @(negedge core_clk) begin
    while (binned.size() > 0
           && $realtime - binned[0].captured > (SEARCH_EDGES + 0.5) * CORE_PERIOD) begin
      if (binned[0].edges_i < 0)
        fail($sformatf("sample %0d: no write of I word 0x%03h = 0x%08h within %0d edges",
                       binned[0].index, binned[0].addr_i, binned[0].word_i, SEARCH_EDGES));
      if (binned[0].edges_q < 0)
        fail($sformatf("sample %0d: no write of Q word 0x%03h = 0x%08h within %0d edges",
                       binned[0].index, binned[0].addr_q, binned[0].word_q, SEARCH_EDGES));
      if (binned[0].edges_i >= 0) begin
        min_i = (binned[0].edges_i < min_i) ? binned[0].edges_i : min_i;
        max_i = (binned[0].edges_i > max_i) ? binned[0].edges_i : max_i;
      end
      if (binned[0].edges_q >= 0) begin
        min_q = (binned[0].edges_q < min_q) ? binned[0].edges_q : min_q;
        max_q = (binned[0].edges_q > max_q) ? binned[0].edges_q : max_q;
      end
      void'(binned.pop_front());
    end
  end

  // Samples taken by channel 0
  int accepted;

  always @(posedge core_clk)
    if (`SQM_CORE.g_channel[0].u_channel.sample_valid === 1'b1)
      accepted++;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0]       data;
    logic [31:0]       phase;
    int                chip;
    logic [63:0]       noise;
    logic signed [3:0] value_i;
    logic signed [3:0] value_q;
    logic [9:0]        first_chips;
    logic              carry;
    int                max_edges;

    void'($value$plusargs("limit=%d", limit));

    // Code check
    code = make_code();
    for (int n = 0; n < 10; n++)
      first_chips = {first_chips[8:0], code[n]};
    if (first_chips != 10'b1100100000)
      fail($sformatf("PRN 1 starts 0b%010b, not 0b1100100000", first_chips));

    // Reset
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (10) @(posedge pclk);

    apb_read(ADDR_ID, data);
    if (data[31:16] != 16'h5351)
      fail($sformatf("ID reads 0x%08h", data));

    // Channel 0 set-up and enable
    apb_write(ADDR_CARR_FREQ, 32'd0);
    apb_write(ADDR_CODE_FREQ, CODE_STEP);
    apb_write(ADDR_CODE_START, {START_PHASE, 6'd0, START_CHIP});
    apb_write(ADDR_CH_CTRL, 32'h00FF_0001);

    // Scrub
    do begin
      apb_read(ADDR_STATUS, data);
    end while (data[1] !== 1'b0);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after the scrub", data));
    repeat (4) @(posedge core_clk);

    // Samples every fourth clock
    phase = {START_PHASE, 16'd0};
    chip  = START_CHIP;
    noise = 64'h9E37_79B9_7F4A_7C15;
    accepted = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      noise   = noise ^ (noise << 13);
      noise   = noise ^ (noise >> 7);
      noise   = noise ^ (noise << 17);
      value_i = noise[3:0];
      value_q = noise[7:4];
      if (value_i == 0) value_i = 4'sd5;
      if (value_q == 0) value_q = -4'sd3;

      @(negedge core_clk);
      smp_valid = 1'b1;
      smp_i     = value_i;
      smp_q     = value_q;
      @(posedge core_clk);
      expect_sample(n, $realtime, phase, chip, value_i, value_q);
      {carry, phase} = {1'b0, phase} + {1'b0, CODE_STEP};
      if (carry)
        chip = wrap_chip(chip + 1);

      @(negedge core_clk);
      smp_valid = 1'b0;
      smp_i     = 'x;
      smp_q     = 'x;
      repeat (2) @(negedge core_clk);
    end

    // Drain the search windows
    repeat (SEARCH_EDGES + 4) @(posedge core_clk);

    // Result
    if (binned.size() != 0)
      fail($sformatf("%0d binned samples still unmatched at the end", binned.size()));
    if (accepted != SAMPLES)
      fail($sformatf("channel 0 took %0d of %0d samples", accepted, SAMPLES));
    if (binned_total == 0)
      fail("no sample was binned");

    max_edges = (max_i > max_q) ? max_i : max_q;
    $display("LATENCY samples %0d binned %0d", SAMPLES, binned_total);
    $display("LATENCY i_edges min %0d max %0d", min_i, max_i);
    $display("LATENCY q_edges min %0d max %0d", min_q, max_q);
    $display("LATENCY max_edges %0d", max_edges);
    if (max_edges > limit)
      fail($sformatf("latency of %0d edges exceeds the limit of %0d", max_edges, limit));

    if (errors == 0) begin
      $display("LATENCY PASS limit %0d", limit);
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
      $error("latency probe failed");
    end
    $finish;
  end

endmodule
