// ============================================================================
// core_reset_split_tb.sv
// APB transfers around a core reset that splits a capture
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

// Bridge registers that take the core reset apart from the others. A name
// that the design lacks stops the build, so the check cannot pass without
// its split.
`define SPLIT_BUSY    `SQM_CORE.u_apb_bridge.busy
`define SPLIT_PSLVERR `SQM_CORE.u_apb_bridge.apb_pslverr

module core_reset_split_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD = 9.615;
  localparam realtime PCLK_PERIOD = 20.0;

  // Distance of the core reset's edge from the pclk edge whose capture it
  // splits, inside the flops' setup and hold window
  localparam realtime SPLIT_SKEW = 0.01;

  // A transfer whose setup phase is sampled at or after this pclk edge after
  // core_rst_n rises is made normally (Heze-SQM interface, section 8.1).
  localparam int NORMAL_SETUP_EDGE = 5;

  localparam int APB_TIMEOUT = 64;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CARR_FREQ = 12'h404;
  localparam logic [11:0] ADDR_CODE_FREQ = 12'h408;

  localparam logic [31:0] ID_VALUE = {16'h5351, 8'h00, 8'(`SQM_CHANNELS)};

  // ==========================================================================
  // Clocks, ports and dut
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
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
    .smp_valid   (1'b0),
    .smp_i       (4'd0),
    .smp_q       (4'd0),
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

  int    errors;
  string case_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s: %s", $realtime, case_name, message);
  endfunction

  initial begin
    #(1ms);
    $display("CORESPLIT FAIL watchdog expired");
    $error("core reset split check did not finish");
    $finish;
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  // Inputs change at the falling edge of pclk and outputs are read there, so
  // a value read belongs to the rising edge before it and is sampled by the
  // requester at the rising edge after it.
  task automatic apb_setup(input bit write, input logic [11:0] addr, input logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? data : 32'd0;
    apb_pstrb   = write ? 4'hF : 4'h0;
  endtask

  // Access phase from the next falling edge; waits counts the access cycles
  // with apb_pready at 0.
  task automatic apb_finish(output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("transfer to 0x%03h not completed after %0d cycles", apb_paddr, waits));
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb_pslverr unknown on the transfer to 0x%03h", apb_paddr));
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_setup(write, addr, data);
    apb_finish(rdata, error, waits);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what,
                              output int waits);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b1, addr, data, rdata, error, waits);
    if (error)
      fail($sformatf("%s: write of %08h to 0x%03h completed with apb_pslverr 1 after %0d waits",
                     what, data, addr, waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what,
                             output int waits);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b0, addr, 32'd0, rdata, error, waits);
    if (error || rdata !== value)
      fail($sformatf("%s: read of 0x%03h returned %08h with apb_pslverr %0d after %0d waits, expected %08h with 0",
                     what, addr, rdata, error, waits, value));
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The reset rises between two pclk edges. The next transfer drives its
  // setup phase at the following falling edge, so that it is sampled at
  // NORMAL_SETUP_EDGE.
  task automatic release_core_reset();
    repeat (4) @(posedge pclk);
    #(3.0) core_rst_n = 1'b1;
    repeat (NORMAL_SETUP_EDGE - 1) @(posedge pclk);
  endtask

  // Edge that samples the first setup phase after each rise
  int  rise_edges;
  int  first_setup_edge;
  bit  setup_seen;

  always @(posedge core_rst_n) begin
    rise_edges = 0;
    setup_seen = 1'b0;
  end

  always @(posedge pclk)
    if (core_rst_n) begin
      rise_edges++;
      if (!setup_seen && apb_psel && !apb_penable) begin
        first_setup_edge = rise_edges;
        setup_seen       = 1'b1;
      end
    end

  task automatic expect_setup_edge();
    if (first_setup_edge != NORMAL_SETUP_EDGE)
      fail($sformatf("stimulus: first setup phase after the reset sampled at pclk edge %0d, not %0d",
                     first_setup_edge, NORMAL_SETUP_EDGE));
  endtask

  // A handshake that has completed its last transfer, with the acknowledge
  // back at rest
  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  // ==========================================================================
  // Split captures
  // ==========================================================================

  // The setup phase is sampled at edge E and core_rst_n falls just after it.
  // Every flop of the bridge takes the transfer as the RTL does, except busy,
  // which takes 0 as if it had seen the core in reset. The force ends before
  // the next edge, and busy keeps its value until that edge loads it.
  bit split_enabled;

  task automatic split_busy_at_setup(input bit write, input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    @(negedge pclk);
    apb_setup(write, addr, data);
    @(posedge pclk);
    #(SPLIT_SKEW) core_rst_n = 1'b0;
    if (split_enabled) begin
      #(SPLIT_SKEW) force `SPLIT_BUSY = 1'b0;
      #(PCLK_PERIOD / 4.0) release `SPLIT_BUSY;
      if (`SPLIT_BUSY !== 1'b0)
        fail("busy did not keep the value forced into it");
    end

    // the interrupted transfer itself
    apb_finish(rdata, error, waits);
    if (!error)
      fail($sformatf("transfer to 0x%03h set up as the core reset fell completed with apb_pslverr 0 after %0d waits",
                     addr, waits));
    else if (!write && rdata !== 32'd0)
      fail($sformatf("read of 0x%03h with error returned %08h", addr, rdata));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int cases;

  // The last response before the reset is a read of 0x11111111 without error,
  // which a stale completion would repeat.
  task automatic idle_write_first();
    int waits;
    case_name = "idle_write_first";
    expect_write(ADDR_CARR_FREQ, 32'h1111_1111, "before the reset", waits);
    expect_read(ADDR_CARR_FREQ, 32'h1111_1111, "before the reset", waits);
    settle();

    split_busy_at_setup(1'b1, ADDR_CODE_FREQ, 32'h2222_2222);
    release_core_reset();
    expect_write(ADDR_CODE_FREQ, 32'h2222_2222, "first transfer after the window", waits);
    expect_setup_edge();
    $display("CORESPLIT %s: first write after the window completed after %0d waits", case_name, waits);
    expect_read(ADDR_CODE_FREQ, 32'h2222_2222, "write of the first transfer after the window", waits);
    $display("CORESPLIT %s done, %0d errors so far", case_name, errors);
    cases++;
  endtask

  task automatic idle_read_first();
    int waits;
    case_name = "idle_read_first";
    expect_write(ADDR_CARR_FREQ, 32'h1111_1111, "before the reset", waits);
    expect_read(ADDR_CARR_FREQ, 32'h1111_1111, "before the reset", waits);
    settle();

    split_busy_at_setup(1'b0, ADDR_CARR_FREQ, 32'd0);
    release_core_reset();
    expect_read(ADDR_ID, ID_VALUE, "first transfer after the window", waits);
    expect_setup_edge();
    $display("CORESPLIT %s: first read after the window completed after %0d waits", case_name, waits);
    expect_read(ADDR_CARR_FREQ, 32'h0000_0000, "register after the reset", waits);
    $display("CORESPLIT %s done, %0d errors so far", case_name, errors);
    cases++;
  endtask

  // A write waits in its access phase when core_rst_n falls just before an
  // edge. Where apb_pready takes the reset at that edge, apb_pslverr is made
  // to keep its value, as if its flop had not yet seen the reset.
  task automatic waiting_transfer();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    logic        pslverr_before;
    case_name = "waiting_transfer";
    settle();

    @(negedge pclk);
    apb_setup(1'b1, ADDR_CARR_FREQ, 32'h3333_3333);
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    if (apb_pready !== 1'b0)
      fail("write completed in its first access cycle, so no transfer was waiting");
    #(PCLK_PERIOD / 2.0 - SPLIT_SKEW) core_rst_n = 1'b0;
    pslverr_before = apb_pslverr;
    @(posedge pclk);
    #(SPLIT_SKEW);
    if (split_enabled && apb_pready === 1'b1) begin
      force `SPLIT_PSLVERR = pslverr_before;
      #(PCLK_PERIOD / 4.0) release `SPLIT_PSLVERR;
      $display("CORESPLIT %s: apb_pready took the core reset at the edge, apb_pslverr held at %b",
               case_name, pslverr_before);
    end

    // access phase goes on until apb_pready
    waits = 1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    error = apb_pslverr === 1'b1;
    if (apb_pready !== 1'b1)
      fail($sformatf("write waiting at the core reset not completed after %0d cycles", waits));
    else if (!error)
      fail($sformatf("write waiting when the core reset arrived completed with apb_pslverr 0 after %0d waits",
                     waits));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    release_core_reset();
    expect_write(ADDR_CODE_FREQ, 32'h4444_4444, "first transfer after the window", waits);
    expect_setup_edge();
    $display("CORESPLIT %s: first write after the window completed after %0d waits", case_name, waits);
    expect_read(ADDR_CODE_FREQ, 32'h4444_4444, "write of the first transfer after the window", waits);
    $display("CORESPLIT %s done, %0d errors so far", case_name, errors);
    cases++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int waits;
    split_enabled = !$test$plusargs("no_split");
    case_name = "reset";
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    release_core_reset();
    expect_read(ADDR_ID, ID_VALUE, "after the first reset", waits);

    idle_write_first();
    idle_read_first();
    waiting_transfer();

    if (errors == 0)
      $display("CORESPLIT PASS %0d cases", cases);
    else
      $display("CORESPLIT FAIL %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
