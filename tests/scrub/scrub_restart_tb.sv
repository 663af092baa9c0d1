// ============================================================================
// scrub_restart_tb.sv
// Scrub after reset in every channel, and an enable during it: the scrub
// restarts at word 0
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
`ifndef SQM_RESET_RELEASE
  `define SQM_RESET_RELEASE 0
`endif
`ifndef SQM_READ_STAGE
  `define SQM_READ_STAGE 0
`endif

module scrub_restart_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD = 9.615;
  localparam realtime PCLK_PERIOD = 20.0;

  // Zero sum with tag 63, the word that every scrub write carries
  localparam logic [31:0] SCRUB_WORD = 32'hFC00_0000;

  // Clocks from the enable's start to the restarted scrub's first write
  localparam int RESTART_EDGES = 4;

  // Edges from the release of core_rst_n to the first write of the scrub
  // after reset. A release flop in each region adds one.
  localparam int RESET_SCRUB_EDGES = 4 + `SQM_RESET_RELEASE;

  // Edges from the enable's access in the register file to the channel's
  // start. The register bus is registered at the channel with a read stage,
  // so the write lands one clock later.
  localparam int START_EDGES = 2 + `SQM_READ_STAGE;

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

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  initial begin
    #(1ms);
    $display("SCRUB FAIL watchdog expired");
    $error("scrub restart check did not finish");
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
  // Core clock count and the enable's start
  // ==========================================================================

  // Edges are counted from the release of core_rst_n. The enable's start is
  // the core's one-clock pulse that a write setting CH_CTRL.ENABLE makes;
  // it is read inside the channel only to time the check.
  // Edges are numbered by time, so that a monitor on the gated clock and
  // one on core_clk give the same number to the same edge.
  realtime release_time;
  int      start_edge;

  function automatic int edge_count();
    return $rtoi(($realtime - release_time) / CORE_PERIOD) + 1;
  endfunction

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && `SQM_CORE.g_channel[0].u_channel.start === 1'b1 && start_edge < 0)
      start_edge = edge_count();

  // The enable is the case's first transfer, so the first access is its own
  int access_edge;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && `SQM_CORE.u_regfile.access === 1'b1 && access_edge < 0)
      access_edge = edge_count();

  // ==========================================================================
  // Port 0 of channel 0 at the macro pins
  // ==========================================================================

  // A scrub run is a series of writes of SCRUB_WORD at consecutive addresses
  // from 0, one a clock. Any other access of port 0 is a sample's.
  typedef struct {
    int first_edge;
    int last_edge;
    int words;
    bit complete;
  } run_t;

  run_t run_list [$];
  int   next_addr;
  int   last_write_edge;
  int   other_accesses;
  int   first_other_edge;

  always @(posedge `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.clk0) begin
    logic        csb0;
    logic        web0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    run_t        run;

    csb0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.csb0;
    web0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.web0;
    addr0 = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.addr0;
    din0  = `SQM_CORE.g_channel[0].u_channel.u_sram.u_macro.din0;

    if (core_rst_n === 1'b1 && csb0 === 1'b0) begin
      if (web0 === 1'b0 && din0 === SCRUB_WORD && addr0 == 9'd0) begin
        run.first_edge = edge_count();
        run.last_edge  = edge_count();
        run.words      = 1;
        run.complete   = 1'b0;
        run_list.push_back(run);
        next_addr = 1;
      end else if (web0 === 1'b0 && din0 === SCRUB_WORD && run_list.size() > 0
                   && int'(addr0) == next_addr
                   && run_list[$].last_edge == edge_count() - 1) begin
        run_list[$].last_edge = edge_count();
        run_list[$].words++;
        if (addr0 == 9'd511)
          run_list[$].complete = 1'b1;
        next_addr++;
      end else begin
        other_accesses++;
        if (first_other_edge < 0)
          first_other_edge = edge_count();
      end
    end
  end

  // ==========================================================================
  // Port 0 of the other channels, which stay disabled
  // ==========================================================================

  // Each runs one scrub after reset, from word 0 to 511 in address order,
  // and has no other port-0 access.
  localparam int CHANNELS = `SQM_CHANNELS;

  int idle_runs     [CHANNELS];
  int idle_complete [CHANNELS];
  int idle_first    [CHANNELS];
  int idle_last     [CHANNELS];
  int idle_next     [CHANNELS];
  int idle_other    [CHANNELS];

  for (genvar k = 1; k < CHANNELS; k++) begin : g_idle
    always @(posedge `SQM_CORE.g_channel[k].u_channel.u_sram.u_macro.clk0) begin
      logic        csb0;
      logic        web0;
      logic [8:0]  addr0;
      logic [31:0] din0;

      csb0  = `SQM_CORE.g_channel[k].u_channel.u_sram.u_macro.csb0;
      web0  = `SQM_CORE.g_channel[k].u_channel.u_sram.u_macro.web0;
      addr0 = `SQM_CORE.g_channel[k].u_channel.u_sram.u_macro.addr0;
      din0  = `SQM_CORE.g_channel[k].u_channel.u_sram.u_macro.din0;

      if (core_rst_n === 1'b1 && csb0 === 1'b0) begin
        if (web0 === 1'b0 && din0 === SCRUB_WORD && addr0 == 9'd0) begin
          idle_runs[k]++;
          idle_first[k] = edge_count();
          idle_last[k]  = edge_count();
          idle_next[k]  = 1;
        end else if (web0 === 1'b0 && din0 === SCRUB_WORD && idle_runs[k] > 0
                     && int'(addr0) == idle_next[k]
                     && idle_last[k] == edge_count() - 1) begin
          idle_last[k] = edge_count();
          idle_next[k]++;
          if (addr0 == 9'd511)
            idle_complete[k]++;
        end else begin
          idle_other[k]++;
        end
      end
    end
  end

  // ==========================================================================
  // Samples every fourth clock, from the release on
  // ==========================================================================

  bit sampling;

  initial begin
    logic [15:0] noise = 16'hACE1;
    forever begin
      @(negedge core_clk);
      if (sampling) begin
        noise     = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        smp_valid = 1'b1;
        smp_i     = (noise[3:0] == 4'd0) ? 4'd5 : noise[3:0];
        smp_q     = (noise[7:4] == 4'd0) ? 4'd13 : noise[7:4];
        @(negedge core_clk);
        smp_valid = 1'b0;
        repeat (2) @(negedge core_clk);
      end
    end
  end

  // ==========================================================================
  // One case: reset, enable after a delay, and the scrub that follows
  // ==========================================================================

  task automatic run_case(string name, int delay_clocks);
    logic [31:0] data;
    int          status_clear_edge;
    int          enable_done_edge;
    run_t        last;
    bit          interrupted;

    // Reset
    sampling   = 1'b0;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    run_list.delete();
    next_addr        = 0;
    other_accesses   = 0;
    first_other_edge = -1;
    start_edge       = -1;
    access_edge      = -1;
    for (int k = 0; k < CHANNELS; k++) begin
      idle_runs[k]     = 0;
      idle_complete[k] = 0;
      idle_first[k]    = -1;
      idle_last[k]     = -1;
      idle_next[k]     = 0;
      idle_other[k]    = 0;
    end
    release_time     = $realtime;
    core_rst_n       = 1'b1;
    presetn          = 1'b1;
    sampling         = 1'b1;

    // Settings first, enable last. The settings' writes reach no core
    // action, so the enable is the case's only change of the channel.
    if (delay_clocks > 0)
      repeat (delay_clocks) @(posedge core_clk);
    apb_write(ADDR_CH_CTRL, 32'h00FF_0001);
    enable_done_edge = edge_count();

    // STATUS.SCRUBBING until it clears
    status_clear_edge = -1;
    for (int n = 0; n < 400 && status_clear_edge < 0; n++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%08h after the enable", name, data));
      if (data[1] === 1'b0)
        status_clear_edge = edge_count();
    end
    repeat (64) @(posedge core_clk);
    sampling = 1'b0;
    repeat (8) @(posedge core_clk);

    // Other channels: one whole scrub after reset, in address order
    $display("SCRUB %s idle channels %0d whole scrubs %0d other accesses %0d",
             name, CHANNELS - 1, idle_complete.sum() - idle_complete[0], idle_other.sum() - idle_other[0]);
    for (int k = 1; k < CHANNELS; k++) begin
      if (idle_runs[k] != 1 || idle_complete[k] != 1 || idle_other[k] != 0
          || idle_first[k] < 1 || idle_first[k] > RESET_SCRUB_EDGES)
        fail($sformatf("%s: channel %0d had %0d scrub runs, %0d whole, %0d other accesses, first write at edge %0d",
                       name, k, idle_runs[k], idle_complete[k], idle_other[k], idle_first[k]));
    end

    // Verdict
    if (start_edge < 0) begin
      fail($sformatf("%s: the enable made no start in channel 0", name));
    end else if (run_list.size() == 0) begin
      fail($sformatf("%s: no scrub write at port 0", name));
    end else begin
      last = run_list[$];
      interrupted = (run_list.size() >= 2) && !run_list[0].complete
                    && run_list[0].first_edge < start_edge && run_list[0].last_edge >= start_edge - 2;

      $display("SCRUB %s delay %0d access_edge %0d start_edge %0d runs %0d first_run_words %0d last_run %0d..%0d words %0d status_clear %0d",
               name, delay_clocks, access_edge, start_edge, run_list.size(), run_list[0].words,
               last.first_edge, last.last_edge, last.words, status_clear_edge);

      // The enable landed at its level's clock
      if (access_edge < 0 || start_edge != access_edge + START_EDGES)
        fail($sformatf("%s: the enable's access was at edge %0d and its start at edge %0d, expected %0d edges apart",
                       name, access_edge, start_edge, START_EDGES));
      // The scrub after reset was running when the enable arrived
      if (!(run_list[0].first_edge < start_edge && run_list[0].words > 1))
        fail($sformatf("%s: no scrub after reset was running at the start (edge %0d)", name, start_edge));
      // It was cut short, not finished and counted
      if (!interrupted)
        fail($sformatf("%s: the scrub after reset was not cut at the enable (%0d runs, first %0d words, complete %0b)",
                       name, run_list.size(), run_list[0].words, run_list[0].complete));
      // The last run is whole and began with the enable
      if (!last.complete || last.words != 512)
        fail($sformatf("%s: the last scrub run has %0d words, not 512", name, last.words));
      if (last.first_edge < start_edge || last.first_edge > start_edge + RESTART_EDGES)
        fail($sformatf("%s: the restarted scrub began at edge %0d, the start was at edge %0d",
                       name, last.first_edge, start_edge));
      if (run_list.size() != 2)
        fail($sformatf("%s: %0d scrub runs, expected 2", name, run_list.size()));
      // Samples are ignored until the restarted scrub has ended, and taken after it
      if (first_other_edge >= 0 && first_other_edge <= last.last_edge)
        fail($sformatf("%s: port 0 access of a sample at edge %0d, before the scrub ended at edge %0d",
                       name, first_other_edge, last.last_edge));
      if (other_accesses == 0)
        fail($sformatf("%s: no sample reached port 0 after the scrub", name));
      // STATUS.SCRUBBING holds until the restarted scrub has ended
      if (status_clear_edge < 0)
        fail($sformatf("%s: STATUS.SCRUBBING never cleared", name));
      else if (status_clear_edge <= last.last_edge)
        fail($sformatf("%s: STATUS.SCRUBBING cleared at edge %0d, before the scrub's end at edge %0d",
                       name, status_clear_edge, last.last_edge));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // A count below the core's would leave its last channels unchecked
    if (`SQM_CORE.NUM_CHANNELS != CHANNELS)
      fail($sformatf("the core has %0d channels, the check covers %0d", `SQM_CORE.NUM_CHANNELS, CHANNELS));

    // The edge limits follow the level's options
    if (`SQM_CORE.RESET_RELEASE != `SQM_RESET_RELEASE || `SQM_CORE.READ_STAGE != `SQM_READ_STAGE)
      fail($sformatf("the core has RESET_RELEASE %0d and READ_STAGE %0d, the check expects %0d and %0d",
                     `SQM_CORE.RESET_RELEASE, `SQM_CORE.READ_STAGE, `SQM_RESET_RELEASE, `SQM_READ_STAGE));

    // The enable as the first transfer after the release, and in the middle
    // of the scrub after reset
    run_case("first_transfer", 0);
    run_case("mid_scrub", 250);

    if (errors == 0) begin
      $display("SCRUB restart 2 cases");
      $display("SCRUB PASS");
    end else begin
      $display("SCRUB FAIL %0d errors", errors);
      $error("scrub restart check failed");
    end
    $finish;
  end

endmodule
