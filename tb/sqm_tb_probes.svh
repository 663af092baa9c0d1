// ============================================================================
// sqm_tb_probes.svh
// Inner checks of the read stages and reset release
// ============================================================================

// Included in the bench module of heze_sqm12 when SQM_TB_PROBES is defined.
// The sign-off bench leaves the define out, since its bench may not reach
// inside the design, and the netlists of the gate-level runs have none of
// these names.

  localparam int PROBE_CHANNELS  = 12;
  localparam int PROBE_COLUMNS   = 4;
  localparam int PROBE_REGIONS   = PROBE_CHANNELS + 5;
  localparam int PROBE_TAPS      = 12;

  // Two clocks as in heze_sqm, and two for the channel and column stages
  localparam int RESPONSE_CLOCKS = 4;

  logic                                            probe_clk;
  logic                                            probe_sync_n;
  logic [PROBE_REGIONS-1:0]                        probe_release_n;
  logic [PROBE_CHANNELS-1:0][PROBE_TAPS-1:0][23:0] probe_dump_i;
  logic [PROBE_CHANNELS-1:0][PROBE_TAPS-1:0][23:0] probe_dump_q;
  logic [PROBE_CHANNELS-1:0][15:0]                 probe_dump_epoch;

  int                                              probe_releases  = 0;
  int                                              probe_responses = 0;
  int                                              probe_captures  = 0;
  int                                              probe_words     = 0;

  assign probe_clk    = bench_if.core_clk;
  assign probe_sync_n = `SQM_TB_PROBE_CORE.core_rst_sync_n;

  // ==========================================================================
  // Taps of the design
  // ==========================================================================

  assign probe_release_n[PROBE_CHANNELS + 0] = `SQM_TB_PROBE_CORE.g_reset_release.u_sample_in_release.release_n;
  assign probe_release_n[PROBE_CHANNELS + 1] = `SQM_TB_PROBE_CORE.g_reset_release.u_apb_bridge_release.release_n;
  assign probe_release_n[PROBE_CHANNELS + 2] = `SQM_TB_PROBE_CORE.g_reset_release.u_regfile_release.release_n;
  assign probe_release_n[PROBE_CHANNELS + 3] = `SQM_TB_PROBE_CORE.g_reset_release.u_metric_release.release_n;
  assign probe_release_n[PROBE_CHANNELS + 4] = `SQM_TB_PROBE_CORE.g_reset_release.u_stream_release.release_n;

  for (genvar c = 0; c < PROBE_CHANNELS; c++) begin : g_probe_channel
    assign probe_release_n[c]  = `SQM_TB_PROBE_CORE.g_channel[c].g_reset_release.u_release.release_n;
    assign probe_dump_i[c]     = `SQM_TB_PROBE_CORE.g_channel[c].u_channel.u_taps.dump_i;
    assign probe_dump_q[c]     = `SQM_TB_PROBE_CORE.g_channel[c].u_channel.u_taps.dump_q;
    assign probe_dump_epoch[c] = `SQM_TB_PROBE_CORE.g_channel[c].u_channel.dump_epoch;
  end

  function automatic int probe_onehot(logic [PROBE_CHANNELS-1:0] select);
    if ($countones(select) != 1)
      return -1;
    for (int c = 0; c < PROBE_CHANNELS; c++)
      if (select[c])
        return c;
    return -1;
  endfunction

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // Each release flop must load the synchronizer's output of the edge before,
  // and all of them together. Values are read at the clock edge, before the
  // design's flops update. In test mode the synchronizer passes a port pulse
  // that can fall and rise between two edges, which clears the flops, so a
  // fall since the last edge is kept as well.
  logic probe_sync_before = 1'b0;
  logic probe_sync_fell   = 1'b0;
  bit   probe_released    = 1'b0;
  int   probe_resets      = 0;

  always @(negedge probe_sync_n)
    probe_sync_fell = 1'b1;

  always @(negedge bench_if.core_rst_n)
    probe_resets++;

  always @(posedge probe_clk) begin
    regions_release_together:
      assert (probe_release_n == '0 || probe_release_n == '1)
      else bench.fail($sformatf("probe: release flops differ at one edge (%b)", probe_release_n));
    regions_release_one_edge_after_synchronizer:
      assert (probe_release_n[0] === (probe_sync_before && probe_sync_n && !probe_sync_fell))
      else bench.fail($sformatf("probe: release flops at %b, synchronizer at %b one edge before and %b now%s",
                                probe_release_n[0], probe_sync_before, probe_sync_n,
                                probe_sync_fell ? ", with a fall between" : ""));
    if (probe_release_n == '1 && !probe_released)
      probe_releases++;
    probe_released    = probe_release_n == '1;
    probe_sync_before = probe_sync_n;
    probe_sync_fell   = 1'b0;
  end

  // ==========================================================================
  // Register response
  // ==========================================================================

  // An access cut by a core reset has no response, so the history restarts
  // with the register file's release.
  logic [RESPONSE_CLOCKS-1:0] probe_access_history = '0;

  always @(posedge probe_clk) begin
    if (!`SQM_TB_PROBE_CORE.regfile_rst_n) begin
      probe_access_history = '0;
    end else begin
      register_response_after_four_clocks:
        assert (`SQM_TB_PROBE_CORE.u_regfile.response_valid === probe_access_history[RESPONSE_CLOCKS-1])
        else bench.fail($sformatf("probe: response_valid %b, access %0d clocks before %b",
                                  `SQM_TB_PROBE_CORE.u_regfile.response_valid, RESPONSE_CLOCKS,
                                  probe_access_history[RESPONSE_CLOCKS-1]));
      if (`SQM_TB_PROBE_CORE.u_regfile.response_valid === 1'b1)
        probe_responses++;
      probe_access_history = {probe_access_history[RESPONSE_CLOCKS-2:0], `SQM_TB_PROBE_CORE.u_regfile.access === 1'b1};
    end
  end

  // ==========================================================================
  // Metric reads
  // ==========================================================================

  // At the edge that takes a prompt, early or late sum, every column bus must
  // carry the selected channel's sum of the unit's tap index, or 0 for the
  // columns without that channel.
  always @(posedge probe_clk) begin
    int          channel;
    int          tap;
    logic [23:0] sum;
    logic [23:0] expected;
    logic [15:0] epoch;
    if (`SQM_TB_PROBE_CORE.u_metric.g_read_wait.reading && `SQM_TB_PROBE_CORE.u_metric.read_ready) begin
      channel = probe_onehot(`SQM_TB_PROBE_CORE.u_metric.metric_select);
      tap     = int'(`SQM_TB_PROBE_CORE.u_metric.metric_tap);
      metric_read_selects_one_channel:
        assert (channel >= 0)
        else bench.fail($sformatf("probe: metric read with select %b",
                                  `SQM_TB_PROBE_CORE.u_metric.metric_select));
      if (channel >= 0) begin
        probe_captures++;
        expected = tap < PROBE_TAPS ? probe_dump_i[channel][tap] : '0;
        for (int j = 0; j < PROBE_COLUMNS; j++) begin
          sum   = `SQM_TB_PROBE_CORE.u_metric.metric_sum[j];
          epoch = `SQM_TB_PROBE_CORE.u_metric.metric_epoch[j];
          metric_read_takes_selected_tap_sum:
            assert (sum === (j == channel % PROBE_COLUMNS ? expected : 24'h0) &&
                    epoch === (j == channel % PROBE_COLUMNS ? probe_dump_epoch[channel] : 16'h0))
            else bench.fail($sformatf("probe: metric read of channel %0d tap %0d, column %0d holds sum %h epoch %h, expected %h and %h",
                                      channel, tap, j, sum, epoch,
                                      j == channel % PROBE_COLUMNS ? expected : 24'h0,
                                      j == channel % PROBE_COLUMNS ? probe_dump_epoch[channel] : 16'h0));
        end
      end
    end
  end

  // ==========================================================================
  // Dump payload words
  // ==========================================================================

  // Word 2t of a dump payload is tap t's I sum and word 2t + 1 its Q sum.
  always @(posedge probe_clk) begin
    int          channel;
    int          index;
    logic [23:0] sum;
    if (`SQM_TB_PROBE_CORE.u_stream.word_moved && `SQM_TB_PROBE_CORE.u_stream.record_type == 2'd0) begin
      channel = probe_onehot(`SQM_TB_PROBE_CORE.u_stream.dump_select);
      index   = int'(`SQM_TB_PROBE_CORE.u_stream.dump_word);
      dump_word_selects_one_channel:
        assert (channel >= 0 && index < 2 * PROBE_TAPS)
        else bench.fail($sformatf("probe: dump word %0d pushed with select %b", index,
                                  `SQM_TB_PROBE_CORE.u_stream.dump_select));
      if (channel >= 0 && index < 2 * PROBE_TAPS) begin
        probe_words++;
        sum = index % 2 == 0 ? probe_dump_i[channel][index / 2] : probe_dump_q[channel][index / 2];
        dump_word_is_channel_word_of_index:
          assert (`SQM_TB_PROBE_CORE.u_stream.push_data === {{8{sum[23]}}, sum})
          else bench.fail($sformatf("probe: dump word %0d of channel %0d pushed as %h, the channel holds %h",
                                    index, channel, `SQM_TB_PROBE_CORE.u_stream.push_data, {{8{sum[23]}}, sum}));
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Every core reset of the run must have ended in one release of all regions.
  final begin
    $display("PROBES resets %0d releases %0d responses %0d metric_reads %0d dump_words %0d",
             probe_resets, probe_releases, probe_responses, probe_captures, probe_words);
    if (probe_releases != probe_resets)
      $display("PROBES FAIL: %0d core resets, %0d releases", probe_resets, probe_releases);
  end
