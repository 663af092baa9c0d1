// ============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

// Level under test
`ifndef SQM_TOP
  `define SQM_TOP heze_sqm
`endif

module scan_shift_tb;

  localparam int  CHAINS     = 24;
  localparam int  MAX_SHIFTS = 16384;
  localparam int  MIN_FIT    = 32;
  localparam real PERIOD_NS  = 40.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic        pclk        = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        presetn     = 1'b1;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic [23:0] scan_in     = '0;
  wire  [23:0] scan_out;

  logic        smp_valid   = 1'b0;
  logic [3:0]  smp_i       = '0;
  logic [3:0]  smp_q       = '0;
  logic        dump_ready  = 1'b0;
  wire         dump_valid;
  wire  [31:0] dump_data;
  wire         dump_first;
  wire         dump_last;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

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

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both at 25 MHz, with pclk a quarter period behind, since the two clocks
  // are unrelated.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Chain table and pattern
  // --------------------------------------------------------------------------

  logic [31:0]       chain_word [CHAINS];
  logic [CHAINS-1:0] pattern    [MAX_SHIFTS];
  logic [CHAINS-1:0] observed   [MAX_SHIFTS];
  int                shifts;

  function automatic bit on_pclk(int k);
    return chain_word[k][26];
  endfunction

  function automatic int out_index(int k);
    return int'(chain_word[k][25:21]);
  endfunction

  function automatic int in_index(int k);
    return int'(chain_word[k][20:16]);
  endfunction

  function automatic int chain_length(int k);
    return int'(chain_word[k][15:0]);
  endfunction

  task automatic load_file(input string plusarg, output string path);
    int handle;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $display("SCAN FAIL no +%s", plusarg);
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $fatal(1);
    end
    $fclose(handle);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each domain reads its outputs and drives its inputs at its falling edge.
  // The output read at shift n holds what the last flop took at the n rising
  // edges before it, so shift n returns the bit driven at shift n - length.
  task automatic shift_domain(input bit pclk_domain);
    for (int n = 0; n < shifts; n++) begin
      if (pclk_domain) @(negedge pclk);
      else             @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (on_pclk(k) != pclk_domain) continue;
        observed[n][k]        = scan_out[out_index(k)];
        scan_in[in_index(k)] = pattern[n][k];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  function automatic int first_bad_shift(int k, int length);
    for (int n = length; n < shifts; n++)
      if (observed[n][k] !== pattern[n - length][k]) return n;
    return -1;
  endfunction

  // Length at which every returned bit matches, or -1
  function automatic int fitting_length(int k);
    for (int length = 0; length <= shifts - MIN_FIT; length++)
      if (first_bad_shift(k, length) < 0) return length;
    return -1;
  endfunction

  initial begin
    string chain_path;
    string pattern_path;
    int    failures;
    int    longest;

    load_file("chains", chain_path);
    load_file("pattern", pattern_path);
    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL shift count missing or above %0d", MAX_SHIFTS);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) chain_word[k] = 'x;
    $readmemh(chain_path, chain_word);
    $readmemh(pattern_path, pattern, 0, shifts - 1);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_word[k]) || chain_length(k) == 0) begin
        $display("SCAN FAIL chain %0d missing from %s", k, chain_path);
        $fatal(1);
      end
      if (chain_length(k) > longest) longest = chain_length(k);
    end
    if (shifts < longest + MIN_FIT) begin
      $display("SCAN FAIL %0d shifts for a chain of %0d", shifts, longest);
      $fatal(1);
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int bad;
      int fit;
      length = chain_length(k);
      bad    = first_bad_shift(k, length);
      if (bad < 0) begin
        $display("SCAN chain %0d length %0d ok", k, length);
        continue;
      end
      failures++;
      fit = fitting_length(k);
      $display("SCAN FAIL chain %0d length %0d first bad shift %0d (expected %b, got %b)%s",
               k, length, bad, pattern[bad - length][k], observed[bad][k],
               fit < 0 ? ", no length fits" : $sformatf(", shifts as length %0d", fit));
    end

    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

  // Time-out
  initial begin
    #(PERIOD_NS * (MAX_SHIFTS + 64));
    $display("SCAN FAIL time-out");
    $fatal(1);
  end

endmodule
