// ============================================================================
// window_fill.sv
// Lemma for channel 2's code window without reset
// ============================================================================

// A window bit may differ between the copies only while no sample is taken
// and the fill ahead will shift it out: the channel is off and not filling,
// a start is due, or more bits are still to come than its position.
module proof (
  output logic fault
);

  logic        trigger;
  logic [4:0]  gold_window;
  logic [4:0]  gate_window;
  logic [10:0] fill_count;
  logic        enable;
  logic        start;
  logic        sample_valid;
  logic        held;

  miter u_miter (
    .trigger                                        (trigger),
    .\gold.g_channel[2].u_channel.u_code.window     (gold_window),
    .\gate.g_channel[2].u_channel.u_code.window     (gate_window),
    .\gold.g_channel[2].u_channel.u_code.fill_count (fill_count),
    .\gold.g_channel[2].u_channel.u_regs.enable     (enable),
    .\gold.g_channel[2].u_channel.u_regs.start      (start),
    .\gold.g_channel[2].u_channel.sample_valid      (sample_valid)
  );

  always_comb begin
    held = 1'b1;
    for (int j = 0; j < 5; j++) begin
      if (gold_window[j] != gate_window[j]) begin
        held = held && !sample_valid
                    && (start || fill_count > 11'(j) || (!enable && fill_count == '0));
      end
    end
  end

  assign fault = trigger || !held;

endmodule
