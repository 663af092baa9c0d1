// ============================================================================
// sqm_code_gen.sv
// Code NCO, C/A generator and bin decision
// ============================================================================

module sqm_code_gen #(
  // Code phase on the step clock, clk[1]
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic [STAGE_GATES:0] clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic [4:0]  prn_index,
  input  logic [9:0]  start_chip,
  input  logic [15:0] start_phase,
  input  logic [31:0] code_freq,
  output logic        loaded,
  output logic [10:0] tap_phase,
  output logic [4:0]  chip_window,
  output logic        bin_hit,
  output logic [7:0]  bin_word,
  output logic        epoch_last
);

  // --------------------------------------------------------------------------
  // G2 phase selector
  // --------------------------------------------------------------------------
  // Stage numbers of the two G2 taps for PRN 1 to 32, one hex digit each
  // (A is stage 10), from the GPS interface specification IS-GPS-200,
  // Table 3-Ia.
  localparam logic [31:0][7:0] G2_TAPS = {
    8'h49, 8'h38, 8'h27, 8'h16, 8'h8A, 8'h79, 8'h68, 8'h57,  // PRN 32..25
    8'h46, 8'h13, 8'h69, 8'h58, 8'h47, 8'h36, 8'h25, 8'h14,  // PRN 24..17
    8'h9A, 8'h89, 8'h78, 8'h67, 8'h56, 8'h34, 8'h23, 8'h3A,  // PRN 16..9
    8'h29, 8'h18, 8'h2A, 8'h19, 8'h59, 8'h48, 8'h37, 8'h26   // PRN 8..1
  };

  logic [9:0] selected_mask;

  always_comb begin
    selected_mask = '0;
    for (int p = 0; p < 32; p++) begin
      if (prn_index == 5'(p)) begin
        selected_mask = selected_mask
                      | (10'd1 << (G2_TAPS[p][7:4] - 4'd1))
                      | (10'd1 << (G2_TAPS[p][3:0] - 4'd1));
      end
    end
  end

  function automatic logic [9:0] next_g1(input logic [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic logic [9:0] next_g2(input logic [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  function automatic logic code_bit(input logic g1_out, input logic [9:0] g2, input logic [9:0] mask);
    return g1_out ^ (^(g2 & mask));
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [31:0] phase;
  logic [9:0]  chip;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [9:0]  g2_mask;
  logic [4:0]  window;
  logic [10:0] fill_count;

  // --------------------------------------------------------------------------
  // Window fill and chip advance
  // --------------------------------------------------------------------------
  // At start the generators restart at chip 0 and run two chips a clock
  // until the window holds chips CHIP - 2 to CHIP + 2. A start chip of 0 or
  // 1 needs chips 1021 and 1022 first, so it runs a whole period more. The
  // longest fill is 514 clocks, which ends with the scrub.
  logic [9:0]  first_chip;
  logic [10:0] fill_total;
  logic [9:0]  g1_base;
  logic [9:0]  g2_base;
  logic [9:0]  mask_base;
  logic [10:0] count_base;
  logic [9:0]  g1_one;
  logic [9:0]  g2_one;
  logic [9:0]  g1_two;
  logic [9:0]  g2_two;
  logic        bit_zero;
  logic        bit_one;
  logic        filling;
  logic        fill_double;
  logic        carry;
  logic [31:0] phase_sum;
  logic        advance;

  assign first_chip  = (start_chip > 10'd1022) ? 10'd1022 : start_chip;
  assign fill_total  = (first_chip < 10'd2) ? 11'(first_chip) + 11'd1026 : 11'(first_chip) + 11'd3;

  assign g1_base     = start ? '1 : g1;
  assign g2_base     = start ? '1 : g2;
  assign mask_base   = start ? selected_mask : g2_mask;
  assign count_base  = start ? fill_total : fill_count;
  assign g1_one      = next_g1(g1_base);
  assign g2_one      = next_g2(g2_base);
  assign g1_two      = next_g1(g1_one);
  assign g2_two      = next_g2(g2_one);
  assign bit_zero    = code_bit(g1_base[9], g2_base, mask_base);
  assign bit_one     = code_bit(g1_one[9], g2_one, mask_base);
  assign filling     = start || (fill_count != '0);
  assign fill_double = (count_base[10:1] != '0);

  assign {carry, phase_sum} = {1'b0, phase} + {1'b0, code_freq};
  assign advance            = !filling && step && carry;

  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      g1         <= '1;
      g2         <= '1;
      g2_mask    <= '0;
      window     <= '0;
      fill_count <= '0;
    end else if (filling) begin
      g2_mask <= mask_base;
      if (fill_double) begin
        g1         <= g1_two;
        g2         <= g2_two;
        window     <= {bit_one, bit_zero, window[4:2]};
        fill_count <= count_base - 11'd2;
      end else begin
        g1         <= g1_one;
        g2         <= g2_one;
        window     <= {bit_zero, window[4:1]};
        fill_count <= count_base - 11'd1;
      end
    end else if (advance) begin
      g1     <= g1_one;
      g2     <= g2_one;
      window <= {bit_zero, window[4:1]};
    end
  end

  // The generators fill at two chips a clock after a start, so they stay on
  // the channel clock, clk[0]. With stage gates the code phase and chip
  // count take the step clock, clk[1], and need no hold select.
  always_ff @(posedge clk[STAGE_GATES] or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      chip  <= '0;
    end else if (start) begin
      phase <= {start_phase, 16'd0};
      chip  <= first_chip;
    end else if (STAGE_GATES || step) begin
      phase <= phase_sum;
      if (carry) begin
        chip <= (chip == 10'd1022) ? '0 : chip + 10'd1;
      end
    end
  end

  assign loaded     = (fill_count == '0);
  assign epoch_last = carry && (chip == 10'd1022);

  // --------------------------------------------------------------------------
  // Tap and bin outputs
  // --------------------------------------------------------------------------
  // Window bit j holds chip prompt + j - 2, one for a code bit of 1 (-1).
  assign tap_phase   = phase[31:21];
  assign chip_window = window;

  assign bin_hit  = phase[31] ? (window[2] ^ window[3]) : (window[1] ^ window[2]);
  assign bin_word = {phase[31] ? window[3] : window[2], ~phase[31], phase[30:25]};

endmodule
