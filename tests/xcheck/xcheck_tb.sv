// ============================================================================
// xcheck_tb.sv
// Four-state check of outputs and gate enables after reset
// ============================================================================

`timescale 1ns/1ps

// Level under test
`ifndef SQM_TOP
  `define SQM_TOP heze_sqm
`endif

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 9.615;
  localparam realtime PCLK_PERIOD  = 20.0;
  localparam int      RESET_CLOCKS = 4;
  localparam int      SETTLE_PCLKS = 4;
  localparam int      CHECK_CLOCKS = 1000;

  // ==========================================================================
  // Clocks, ports and dut
  // ==========================================================================

  // Every input but the clocks starts unknown
  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'bx;
  logic        smp_valid   = 1'bx;
  logic [3:0]  smp_i       = 'x;
  logic [3:0]  smp_q       = 'x;
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_first;
  logic        dump_last;
  logic        dump_ready  = 1'bx;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'bx;
  logic        apb_psel    = 1'bx;
  logic        apb_penable = 1'bx;
  logic        apb_pwrite  = 1'bx;
  logic [11:0] apb_paddr   = 'x;
  logic [31:0] apb_pwdata  = 'x;
  logic [3:0]  apb_pstrb   = 'x;
  logic [2:0]  apb_pprot   = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode   = 1'bx;
  logic        scan_en     = 1'bx;
  logic [23:0] scan_in     = 'x;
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
    .dump_ready  (dump_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit    checking;
  int    samples;
  string failed [$];
  bit    data_unknown [string];

  function automatic void expect_known(string name, logic value);
    if (!$isunknown(value))
      return;
    foreach (failed[n])
      if (failed[n] == name)
        return;
    failed.push_back(name);
    $display("ERROR %0.1f ns %s is %b after reset", $realtime, name, value);
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value === 1'b0)
      return;
    foreach (failed[n])
      if (failed[n] == name)
        return;
    failed.push_back(name);
    $display("ERROR %0.1f ns %s is %b with no transfer", $realtime, name, value);
  endfunction

  function automatic void check_outputs();
    expect_known("dump_valid",  dump_valid);
    expect_known("dump_first",  dump_first);
    expect_known("dump_last",   dump_last);
    expect_known("apb_pready",  apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    expect_low("dump_valid", dump_valid);
    expect_low("apb_pready", apb_pready);
    if ($isunknown(dump_data))
      data_unknown["dump_data"] = 1'b1;
    if ($isunknown(apb_prdata))
      data_unknown["apb_prdata"] = 1'b1;
    if ($isunknown(scan_out))
      data_unknown["scan_out"] = 1'b1;
    samples++;
  endfunction

  // Gate enables, reported by the probe bound into every clock gate
  int gate_count;
  int gates_unknown;

  function automatic void count_gate();
    gate_count++;
  endfunction

  function automatic void gate_enable_unknown(string gate);
    gates_unknown++;
    $display("ERROR %0.1f ns enable of %s is unknown after reset", $realtime, gate);
  endfunction

  // Sample both domains mid-cycle and catch any change in between
  always @(negedge core_clk) if (checking) check_outputs();
  always @(negedge pclk)     if (checking) check_outputs();
  always @(dump_valid, dump_first, dump_last, apb_pready, apb_pslverr)
    if (checking) check_outputs();

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string names;

    // Resets, with the modes known
    repeat (3) @(posedge core_clk);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    smp_valid = 1'b0;
    apb_psel  = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;

    fork
      begin
        repeat (RESET_CLOCKS) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CLOCKS) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // Synchronizers, two stages in each domain
    repeat (SETTLE_PCLKS) @(posedge pclk);
    repeat (2) @(posedge core_clk);

    checking = 1'b1;
    repeat (CHECK_CLOCKS) @(posedge core_clk);
    checking = 1'b0;

    // Result
    names = "";
    foreach (data_unknown[name])
      names = {names, " ", name};
    $display("XCHECK samples %0d", samples);
    $display("XCHECK data outputs unknown:%s", (names == "") ? " none" : names);
    $display("XCHECK gates %0d, enables unknown %0d", gate_count, gates_unknown);
    if (gate_count == 0) begin
      failed.push_back("no clock gate probed");
    end else if (gates_unknown != 0) begin
      failed.push_back("gate enables");
    end

    if (failed.size() == 0) begin
      $display("XCHECK PASS");
    end else begin
      names = "";
      foreach (failed[n])
        names = {names, " ", failed[n]};
      $display("XCHECK FAIL%s", names);
      $error("control outputs unknown or active after reset");
    end
    $finish;
  end

endmodule

// ============================================================================
// Gate enable probe
// ============================================================================

// The enable is latched while the clock is low, so it is sampled at each
// falling edge, once per gate and run.
module xcheck_gate_probe (
  input logic clk,
  input logic enable
);

  bit reported;

  initial xcheck_tb.count_gate();

  always @(negedge clk) begin
    if (xcheck_tb.checking && !reported && $isunknown(enable)) begin
      reported = 1'b1;
      xcheck_tb.gate_enable_unknown($sformatf("%m"));
    end
  end

endmodule

bind sqm_clock_gate xcheck_gate_probe u_xcheck_probe (
  .clk    (clk),
  .enable (enable)
);
