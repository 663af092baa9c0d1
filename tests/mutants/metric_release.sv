// ============================================================================
// metric_release.sv
// Lemma for channel 3's metric-pending flag without reset
// ============================================================================

// The flag may differ only in the first two clocks after a core reset. The
// copy without reset holds 1, the metric unit is off and idle, and no epoch
// ends in channel 3. In the first clock no setting write is in flight, and
// in the second the unit's release of the flag is.
module proof (
  output logic fault
);

  logic       trigger;
  logic       gold_pending;
  logic       gate_pending;
  logic [8:0] gold_taken;
  logic [8:0] gate_taken;
  logic       metric_enable;
  logic [4:0] state;
  logic       metric_write;
  logic       accumulate;
  logic       last_in_epoch;
  logic       epoch_done;
  logic       first_clock;
  logic       held;

  miter u_miter (
    .trigger                                            (trigger),
    .\gold.g_channel[3].u_channel.u_taps.metric_pending (gold_pending),
    .\gate.g_channel[3].u_channel.u_taps.metric_pending (gate_pending),
    .\gold.u_metric.metric_taken                        (gold_taken),
    .\gate.u_metric.metric_taken                        (gate_taken),
    .\gold.u_metric.metric_enable                       (metric_enable),
    .\gold.u_metric.state                               (state),
    .\gold.u_regfile.metric_write                       (metric_write),
    .\gold.g_channel[3].u_channel.u_taps.accumulate     (accumulate),
    .\gold.g_channel[3].u_channel.u_taps.last_in_epoch  (last_in_epoch),
    .\gold.g_channel[3].u_channel.u_taps.epoch_done     (epoch_done)
  );

  assign first_clock = !gold_taken[3] && !gate_taken[3] && !metric_write
                    && !(accumulate && last_in_epoch);

  always_comb begin
    held = {gold_taken[8:4], gold_taken[2:0]} == {gate_taken[8:4], gate_taken[2:0]};
    if (gold_pending != gate_pending) begin
      held = held && !gold_pending && !metric_enable && state == '0 && !epoch_done
                  && (first_clock || (!gold_taken[3] && gate_taken[3]));
    end
    if (gold_taken[3] != gate_taken[3]) begin
      held = held && !gold_taken[3] && gold_pending != gate_pending;
    end
  end

  assign fault = trigger || !held;

endmodule
