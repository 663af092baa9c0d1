// ============================================================================
// sqm_tb_tests.svh
// Runs of the Heze-SQM testbench, one task each
// ============================================================================

  localparam int PROMPT_TAP = 5;

  class sqm_tests extends sqm_scoreboard;

    int standard_offsets [TAPS] = '{-2048, -1024, -512, -256, -51, 0, 51, 256, 512, 1024, 2048, -4096};

    function new(virtual sqm_bench_if vif);
      super.new(vif);
      watching_drains = 1'b0;
      drain_reads     = 0;
    endfunction

    // ========================================================================
    // Run selection
    // ========================================================================

    // +test may name several tests, separated by commas, which then run one after the other,
    // each from a core reset.
    task automatic run();
      int    seed;
      string run_name;
      string names [$];
      int    from;
      if (!$value$plusargs("test=%s", run_name))
        run_name = "workload";
      from = 0;
      for (int n = 0; n <= run_name.len(); n++)
        if (n == run_name.len() || run_name[n] == ",") begin
          names.push_back(run_name.substr(from, n - 1));
          from = n + 1;
        end
      if ($value$plusargs("seed=%d", seed)) begin
        noise_state    = noise_state ^ seed;
        sink_state     = sink_state ^ (seed * 7919);
        stimulus_state = stimulus_state ^ (seed * 104729);
      end
      trace = $test$plusargs("trace");
      void'($value$plusargs("sink_low_percent=%d", sink_low_percent));
      watchdog_ns = 4.0e6;
      fork
        watchdog();
      join_none
      check_code_tables();
      test_name = names[0];
      bench_reset();

      foreach (names[n]) begin
        test_name = names[n];
        if (n > 0)
          restart_bench();
        case (test_name)
          "workload":   test_workload();
          "golden":     test_golden();
          "resets":     test_resets();
          "databits":   test_databits();
          "ratios":     test_ratios();
          "spacing":    test_spacing();
          "stall":      test_stall();
          "reenable":   test_reenable();
          "apb":        test_apb();
          "samples":    test_samples();
          "refresh":    test_refresh();
          "handover":   test_handover();
          "epoch_edge": test_epoch_edge();
          "shortepoch": test_shortepoch();
          default:      fail($sformatf("unknown test %s", test_name));
        endcase
      end
      test_name = run_name;
      finish_bench();
    endtask

    task automatic watchdog();
      while ($realtime < watchdog_ns)
        #(10000.0);
      fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
      finish_bench();
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    function void check_code_tables();
      logic [CODE_LENGTH-1:0] code;
      int first_chips;
      for (int prn = 1; prn <= 32; prn++) begin
        code = ca_code(prn);
        first_chips = 0;
        for (int n = 0; n < 10; n++)
          first_chips = (first_chips << 1) | int'(code[n]);
        if (first_chips != ca_first_chips(prn) || $countones(code) != 512)
          fail($sformatf("bench C/A code of PRN %0d starts %o, expected %o", prn, first_chips,
                         ca_first_chips(prn)));
      end
    endfunction

    task automatic bench_reset(bit first = 1'b1);
      logic [31:0] id;
      sink = SINK_READY;

      // Both resets fall after time 0 so that their asynchronous assertion is an event.
      #(1.0);
      vif.core_rst_n = 1'b0;
      vif.presetn    = 1'b0;
      core_reset_model();
      repeat (4) @(posedge vif.pclk);
      #(3.1) vif.presetn = 1'b1;
      repeat (3) @(posedge vif.core_clk);
      if (checks_scrub_order())
        sram_port_log::start();
      #(1.3) vif.core_rst_n = 1'b1;
      repeat (4) @(posedge vif.pclk);

      reg_read(ID_ADDR, id);
      if (id[31:16] !== 16'h5351 || id[15:8] !== 8'h00)
        fail($sformatf("ID reads %h", id));
      num_channels = int'(id[7:0]);
      if (num_channels < 4 || num_channels > MAX_CHANNELS) begin
        fail($sformatf("ID gives %0d channels; the bench needs 4 to %0d", num_channels, MAX_CHANNELS));
        finish_bench();
      end
      if (first)
        fork
          follow_bin_drops();
        join_none
    endtask

    // The sessions of the tests before stay, cut by the reset, and are not checked again.
    task automatic restart_bench();
      source       = SOURCE_OFF;
      satellites   = 0;
      noise_sigma  = 0.0;
      sample_gap   = 4;
      random_gaps  = 1'b0;
      watch_stalls = 1'b0;
      stream_stuck = 1'b0;
      ready_gap    = 0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        stop_at_epoch_end[c]    = 1'b0;
        stop_at_interval_end[c] = 1'b0;
      end
      bench_reset(1'b0);
    endtask

    task automatic standard_pairs();
      for (int k = 0; k < PAIRS; k++)
        pair_setup(k, 1'b1, PROMPT_TAP - 1 - k, PROMPT_TAP + 1 + k, 0, 1500, 12000, 4000);
    endtask

    // Every writable register against the shadow. Channels never enabled since the last core
    // reset read 0 in their counters and status, scrubbing aside.
    task automatic check_register_map();
      logic [31:0] mask;
      logic [31:0] value;
      for (int addr = 0; addr < CHANNEL_BASE + CHANNEL_STRIDE * num_channels; addr += 4) begin
        if (reg_kind(addr, num_channels, mask) == REG_RW)
          reg_read(addr, value);
      end
      for (int c = 0; c < num_channels; c++)
        if (sessions[c].size() == 0 || current(c).cut_by_reset)
          for (int offset = STATUS; offset <= BIN_DROP; offset += 4)
            reg_expect(channel_addr(c, offset), 32'h0, offset == STATUS ? 32'h003F_000D : 32'hFFFF,
                       "register of an idle channel");
    endtask

    // ========================================================================
    // workload
    // ========================================================================

    task automatic test_workload();
      int          first;
      int          last;
      int          prn;
      logic [31:0] code_step;
      logic [31:0] carr_step;
      int          phase;
      real         rate;
      watchdog_ns  = 2.0e6;
      sink             = SINK_RANDOM;
      noise_sigma      = 1.0;
      metric_setup(1'b1, PROMPT_TAP, 200);
      standard_pairs();
      for (int c = 0; c < num_channels; c++) begin
        prn       = (7 * c) % 32 + 1;
        code_step = 32'h4000_0000 + 32'(c * 'h0002_3457);
        carr_step = stimulus_random();
        phase     = stimulus_range(0, 'hFFFF);
        channel_setup(c, prn, carr_step, code_step, 1022 - 40 * c, phase, standard_offsets, 1 + c % 2);
        channel_satellite(prn, 1.4, 1022 - 40 * c, phase, code_step, carr_step, 37 * c);
      end
      for (int c = 0; c < num_channels; c++)
        channel_enable(c);
      wait_scrub(0, num_channels - 1);
      if (checks_scrub_order())
        check_scrub_order();

      first = accepted_total;
      samples_on();
      for (int c = 0; c < num_channels; c++)
        wait_epochs(c, 4);
      last = accepted_total;
      for (int c = 0; c < num_channels; c++)
        if (current(c).first_sample + current(c).epoch_end_sample[current(c).epochs - 1] + 1 < last)
          last = current(c).first_sample + current(c).epoch_end_sample[current(c).epochs - 1] + 1;
      finish_test();

      rate = verified_rate(first, last);
      note($sformatf("window of %0d samples, %0d core cycles", last - first,
                     accept_cycle[last - 1] + 4 - accept_cycle[first]));
      $display("FIGURE samples_per_kcycle %0.1f", rate);
    endtask

    // ========================================================================
    // golden
    // ========================================================================

    localparam int GOLDEN_SETUP   = 4096;
    localparam int GOLDEN_SAMPLES = 262144;
    localparam int GOLDEN_EXPECT  = 65536;

    logic [63:0] golden_setup   [GOLDEN_SETUP];
    logic [31:0] golden_samples [GOLDEN_SAMPLES];
    logic [31:0] golden_expect  [GOLDEN_EXPECT];

    function bit golden_file(string name);
      int handle;
      handle = $fopen(name, "r");
      if (handle == 0) begin
        fail($sformatf("golden: %s is missing; the reference model's generator writes it", name));
        return 1'b0;
      end
      $fclose(handle);
      return 1'b1;
    endfunction

    // The case's folder below tests/cases is named by +golden, and its setup enables the
    // channels whose words expect.memh holds, in channel order.
    task automatic test_golden();
      string       folder;
      string       names;
      int          enabled;
      int          count;
      int          mismatches;
      logic [31:0] mask;
      logic [31:0] words [$];
      if (!$value$plusargs("golden=%s", folder))
        folder = "golden";
      folder = {"tests/cases/", folder};
      watchdog_ns = 3.0e6;
      if (!golden_file({folder, "/setup.memh"}) || !golden_file({folder, "/samples.memh"}) ||
          !golden_file({folder, "/expect.memh"}))
        return;
      $readmemh({folder, "/setup.memh"}, golden_setup);
      $readmemh({folder, "/samples.memh"}, golden_samples);
      $readmemh({folder, "/expect.memh"}, golden_expect);
      if ($isunknown(golden_setup[0]) || golden_setup[0] >= GOLDEN_SETUP ||
          $isunknown(golden_samples[0]) || golden_samples[0] >= GOLDEN_SAMPLES ||
          $isunknown(golden_expect[0]) || golden_expect[0] >= GOLDEN_EXPECT) begin
        fail("golden: a file has no usable entry count on its first line");
        return;
      end

      step("setup");
      count = int'(golden_setup[0]);
      for (int n = 1; n <= count; n++) begin
        if ($isunknown(golden_setup[n]))
          fail($sformatf("golden: setup entry %0d unreadable", n));
        else if (reg_kind(int'(golden_setup[n][43:32]), num_channels, mask) != REG_RW)
          fail($sformatf("golden: setup writes %h, not a writable register", golden_setup[n][63:32]));
        else
          reg_write(int'(golden_setup[n][43:32]), golden_setup[n][31:0]);
      end
      for (int c = 0; c < num_channels; c++)
        if (sessions[c].size() > 0 && !current(c).stopped)
          wait_scrub(c, c);

      step("samples");
      count = int'(golden_samples[0]);
      buffer_i.delete();
      buffer_q.delete();
      for (int n = 1; n <= count; n++) begin
        buffer_i.push_back(int'($signed(golden_samples[n][7:4])));
        buffer_q.push_back(int'($signed(golden_samples[n][3:0])));
      end
      sink = SINK_READY;
      golden_capture = 1'b1;
      play_buffer();
      finish_test();

      names = "";
      enabled = 0;
      for (int c = 0; c < num_channels; c++)
        if (sessions[c].size() > 0) begin
          names = enabled == 0 ? $sformatf("%0d", c) : $sformatf("%s and %0d", names, c);
          enabled++;
          foreach (golden_words[c][n])
            words.push_back(golden_words[c][n]);
        end
      names = {enabled > 1 ? "channels " : "channel ", names};
      step($sformatf("%s dump and ratio words", names));
      count = int'(golden_expect[0]);
      mismatches = 0;
      if (words.size() != count)
        fail($sformatf("golden: %s sent %0d dump and ratio words, expect.memh has %0d",
                       names, words.size(), count));
      for (int n = 0; n < count && n < words.size(); n++)
        if (words[n] !== golden_expect[1 + n]) begin
          if (mismatches == 0)
            fail($sformatf("golden: word %0d is %h, expect.memh has %h", n, words[n], golden_expect[1 + n]));
          mismatches++;
        end
      note($sformatf("golden: %0d words compared, %0d differ", count, mismatches));
    endtask

    // ========================================================================
    // resets
    // ========================================================================

    // pclk edges of the APB side's core reset window. The start is counted from the fall of core_rst_n,
    // the end and the first normal edge from its rise.
    localparam int WINDOW_START_EDGE = 3;
    localparam int WINDOW_END_EDGE   = 4;
    localparam int FIRST_NORMAL_EDGE = WINDOW_END_EDGE + 1;

    // Transfer from the next pclk edge on: checks that it completes in its first access cycle with an error.
    task automatic expect_refused(bit write, int addr, logic [31:0] data, string when);
      logic [31:0] value;
      bit          error;
      int          waits;
      apb_transfer(write, addr, data, 4'hF, value, error, waits);
      if (!error || waits != 0)
        fail($sformatf("%s: transfer to %h gave pslverr %0d after %0d wait cycles", when, addr, error, waits));
    endtask

    // Setup phase sampled at the given pclk edge after a change of core_rst_n, and the access phase
    // from the edge after. The change must lie after the last pclk edge.
    task automatic setup_at_edge(realtime change, int number, bit write, int addr, logic [31:0] data);
      if (number > 1)
        while (edge_after(1'b1, change, number - 1) < 0.0)
          pclk_drive_point();
      apb_setup(write, addr, data, 4'hF);
      pclk_drive_point();
      apb_access();
      if (pclk_edge_times[$] != edge_after(1'b1, change, number))
        fail($sformatf("stimulus: setup phase to %h missed pclk edge %0d after core_rst_n changed", addr, number));
    endtask

    // Transfer set up at the given pclk edge: checks that it completes in its first access cycle with an error.
    task automatic expect_refused_at(realtime change, int number, bit write, int addr, logic [31:0] data,
                                     string when);
      setup_at_edge(change, number, write, addr, data);
      @(posedge vif.pclk);
      if (vif.apb_pready !== 1'b1 || vif.apb_pslverr !== 1'b1)
        fail($sformatf("%s: transfer to %h set up at pclk edge %0d did not end at once with pslverr", when, addr,
                       number));
      else if (!write && vif.apb_prdata !== '0)
        fail($sformatf("%s: read of %h with error returned %h", when, addr, vif.apb_prdata));
      #(1.0) apb_idle();
    endtask

    // Every bin memory is scrubbed once after a core reset, and STATUS shows it on every
    // channel. A read counts while the scrub must still run when the transfer ends.
    task automatic expect_reset_scrub();
      logic [31:0] status;
      int          seen;
      seen = 0;
      for (int c = 0; c < num_channels; c++) begin
        reg_read(channel_addr(c, STATUS), status);
        if (cycle < core_release_cycle + 480) begin
          seen++;
          if (status[3:0] !== 4'b0010)
            fail($sformatf("channel %0d STATUS %h %0d cycles after core reset, expected a scrub alone",
                           c, status, cycle - core_release_cycle));
        end
      end
      if (seen < num_channels)
        fail($sformatf("stimulus: only %0d STATUS reads fell within the scrub after core reset", seen));
      while (cycle < core_release_cycle + 540)
        wait_cycles(16);
      for (int c = 0; c < num_channels; c++)
        reg_expect(channel_addr(c, STATUS), 32'h0, 32'h0000_000F, "STATUS once the scrub after core reset is over");
    endtask

    task automatic reset_traffic(int first_chip);
      logic [31:0] code_step;
      logic [31:0] carr_step;
      satellites = 0;
      metric_setup(1'b1, PROMPT_TAP, 200);
      for (int k = 0; k < 4; k++)
        pair_setup(k, 1'b1, PROMPT_TAP - 1 - k, PROMPT_TAP + 1 + k, 0, 1500, 12000, 4000);
      for (int c = 0; c < 3; c++) begin
        code_step = 32'h7F80_0000 + 32'(c * 'h0001_0101);
        carr_step = 32'h0123_4567 * (c + 1);
        channel_setup(c, 3 + 5 * c, carr_step, code_step, first_chip - 3 * c, 'h1234 * c, standard_offsets, 1);
        channel_satellite(3 + 5 * c, 1.5, first_chip - 3 * c, 'h1234 * c, code_step, carr_step, 20);
      end
      for (int c = 0; c < 3; c++)
        channel_enable(c);
      wait_scrub(0, 2);
      samples_on();
    endtask

    // The request synchronizer leaves core reset as busy, so the first access after the window
    // also waits for the core's acknowledge to fall. The bench fixes the phase of both clocks,
    // so the count is exact, but the steps before set that phase, so the count is worked out
    // from the edges that both clocks made. The acknowledge falls at core edge RELEASE_EDGES + 3
    // after core_rst_n rises, and the request rises at the third pclk edge after that, not before
    // the setup phase and not before the first edge after the window. The register file takes the
    // access at the third core edge after the request, and the acknowledge rises RESPONSE_CLOCKS + 1
    // edges later. apb_pready rises at the fourth pclk edge after that, one more than the request
    // waits for the acknowledge's fall, and the bench sees it at the next.
    localparam int RESPONSE_CLOCKS = `SQM_TB_RESPONSE_CLOCKS;

    // First pclk edge at which the request can rise after the core's acknowledge has fallen
    function realtime acknowledge_launch(realtime release_time);
      realtime fall;
      fall = edge_after(1'b0, release_time, RELEASE_EDGES + 3);
      return fall < 0.0 ? -1.0 : edge_after(1'b1, fall, 3);
    endfunction

    function int first_access_waits(realtime release_time, realtime setup_edge);
      realtime first_normal;
      realtime launch;
      realtime acknowledge;
      realtime ready;
      int      waits;
      launch       = acknowledge_launch(release_time);
      first_normal = edge_after(1'b1, release_time, FIRST_NORMAL_EDGE);
      if (launch < 0.0 || first_normal < 0.0) begin
        fail("first access after core reset: the edge history does not reach its launch");
        return -1;
      end
      if (launch < first_normal)
        launch = first_normal;
      if (launch < setup_edge)
        launch = setup_edge;
      acknowledge = edge_after(1'b0, launch, 4 + RESPONSE_CLOCKS);
      ready       = edge_after(1'b1, acknowledge, 4);
      if (acknowledge < 0.0 || ready < 0.0) begin
        fail("first access after core reset: the edge history does not reach its response");
        return -1;
      end
      waits = 0;
      foreach (pclk_edge_times[n])
        if (pclk_edge_times[n] > setup_edge && pclk_edge_times[n] <= ready)
          waits++;
      return waits;
    endfunction

    // Release time in the pclk cycle after the next edge, from 2 ns after that edge to 2 ns before
    // the one after, at which exactly RELEASE_EDGES + 2 core edges come before the third pclk edge
    // after the release, or -1. The acknowledge then falls after that third edge, so the first
    // access after the core reset window waits for it, and it would not if the acknowledge fell one
    // core clock early. Both clocks are taken to run on at their last periods, and the release and
    // the third pclk edge are kept 1 ns away from every core edge.
    function realtime acknowledge_bound_release();
      realtime pclk_period;
      realtime cycle_edge;
      realtime third;
      realtime release_time;
      realtime core_edge;
      int      edges_before;
      bit      clear;
      pclk_period = pclk_edge_times[$] - pclk_edge_times[$ - 1];
      cycle_edge  = pclk_edge_times[$] + pclk_period;
      third       = cycle_edge + 3 * pclk_period;
      for (int quarter = 8; quarter <= int'(4 * pclk_period) - 8; quarter++) begin
        release_time = cycle_edge + 0.25 * quarter;
        edges_before = 0;
        clear        = 1'b1;
        core_edge    = core_edge_times[$];
        while (core_edge < third + edge_period) begin
          if ((core_edge > release_time - 1.0 && core_edge < release_time + 1.0) ||
              (core_edge > third - 1.0 && core_edge < third + 1.0))
            clear = 1'b0;
          if (core_edge > release_time && core_edge < third)
            edges_before++;
          core_edge += edge_period;
        end
        if (clear && edges_before == RELEASE_EDGES + 2)
          return release_time;
      end
      return -1.0;
    endfunction

    task automatic test_resets();
      logic [31:0] value;
      bit          error;
      int          waits;
      int          expected_waits;
      realtime     fall_time;
      realtime     rise_time;
      realtime     release_time;
      realtime     setup_edge;
      watchdog_ns = 1.5e6;
      noise_sigma = 0.8;

      step("core reset, read set up at the last pclk edge before the window");
      apb_acquire();
      pclk_drive_point();
      #(1.0) vif.core_rst_n = 1'b0;
      fall_time = $realtime;
      core_reset_model();
      setup_at_edge(fall_time, WINDOW_START_EDGE - 1, 1'b0, ID_ADDR, '0);
      apb_complete("read set up just before the core reset window", error, waits);
      if (!error)
        fail($sformatf("read set up just before the core reset window ended without pslverr after %0d wait cycles",
                       waits));
      else
        note($sformatf("read set up just before the core reset window ended after %0d wait cycles", waits));
      expect_refused(1'b1, MIN_PROMPT_ADDR, 32'h66, "write during core reset");
      pclk_drive_point();
      #(4.0) vif.core_rst_n = 1'b1;
      rise_time = $realtime;
      while (edge_after(1'b1, rise_time, FIRST_NORMAL_EDGE) < 0.0)
        pclk_drive_point();
      apb_release();

      step("core reset, transfers set up at the first and the last pclk edge of its window");
      apb_acquire();
      pclk_drive_point();
      #(1.0) vif.core_rst_n = 1'b0;
      fall_time = $realtime;
      core_reset_model();
      expect_refused_at(fall_time, WINDOW_START_EDGE, 1'b0, ID_ADDR, '0,
                        "read at the start of the core reset window");
      expect_refused(1'b1, MIN_PROMPT_ADDR, 32'h55, "write during core reset");
      pclk_drive_point();
      #(4.0) vif.core_rst_n = 1'b1;
      rise_time = $realtime;
      expect_refused_at(rise_time, WINDOW_END_EDGE, 1'b1, pair_addr(2, 'h8), 32'h1234_5678,
                        "write at the end of the core reset window");
      apb_release();
      expect_reset_scrub();
      check_register_map();

      step("core reset in mid-traffic, cutting a bin record, with a write waiting");
      reset_traffic(1012);
      while (!(record_open && record_type == TYPE_BIN && record_words.size() > 100))
        @(posedge vif.core_clk);
      apb_acquire();
      pclk_drive_point();
      apb_setup(1'b1, pair_addr(3, 'h4), 32'hCAFE_0001, 4'hF);
      pclk_drive_point();
      apb_access();
      @(posedge vif.pclk);
      if (vif.apb_pready === 1'b1)
        fail("write completed in its first access cycle, so no transfer was waiting for the core reset");
      #(3.0) vif.core_rst_n = 1'b0;
      core_reset_model();
      apb_complete("write waiting at core reset", error, waits);
      if (!error)
        fail("write waiting when the core reset arrived completed without pslverr");
      expect_refused(1'b0, channel_addr(0, CH_CTRL), '0, "read during core reset");
      expect_refused(1'b1, METRIC_CTRL_ADDR, 32'h501, "write during core reset");
      wait_cycles(20);

      step("access refused at the first pclk edge after release, made from the first cycle after the window");

      // release that the first access must wait for
      release_time = -1.0;
      for (int cycles = 0; cycles < 40 && release_time < 0.0; cycles++) begin
        pclk_drive_point();
        release_time = acknowledge_bound_release();
      end
      if (release_time < 0.0)
        fail("stimulus: no release time found at which the first access waits for the acknowledge");
      apb_setup(1'b1, pair_addr(3, 'h8), 32'hABCD_0001, 4'hF);
      pclk_drive_point();
      apb_access();
      if (release_time > $realtime)
        #(release_time - $realtime);
      else
        #(4.0);
      vif.core_rst_n = 1'b1;
      rise_time = $realtime;
      @(posedge vif.pclk);
      if (vif.apb_pready !== 1'b1 || vif.apb_pslverr !== 1'b1)
        fail("access at the first pclk edge after core reset did not end at once with pslverr");
      apb_idle();

      // first access after the window
      setup_at_edge(rise_time, FIRST_NORMAL_EDGE, 1'b1, MIN_PROMPT_ADDR, 32'h0000_1234);
      setup_edge = pclk_edge_times[$];
      apb_complete("first access after the core reset window", error, waits);
      if (error)
        fail($sformatf("first access after the core reset window got pslverr after %0d wait cycles", waits));
      else
        apply_write(MIN_PROMPT_ADDR, 32'h0000_1234);
      if (acknowledge_launch(rise_time) <= setup_edge)
        fail("stimulus: the first access after core reset did not wait for the acknowledge to fall");
      expected_waits = first_access_waits(rise_time, setup_edge);
      if (waits != expected_waits)
        fail($sformatf("first access after core reset waited %0d cycles, expected %0d", waits, expected_waits));
      else
        note($sformatf("first access after core reset waited %0d cycles", waits));
      apb_release();
      expect_reset_scrub();
      check_register_map();
      reg_expect(SAMPLE_SKIP_ADDR, 0, 32'hFFFF, "SAMPLE_SKIP after core reset");

      step("records after enabling again");
      samples_off();
      reset_traffic(1015);
      for (int c = 0; c < 3; c++)
        wait_bin_records(c, 2);
      if (records_cut != 1)
        fail($sformatf("%0d records cut by the core reset, expected 1", records_cut));

      step("APB reset with a write in flight");
      apb_acquire();
      pclk_drive_point();
      apb_setup(1'b1, pair_addr(4, 'h8), 32'h5555_AAAA, 4'hF);
      pclk_drive_point();
      apb_access();
      @(posedge vif.pclk);
      #(4.0) vif.presetn = 1'b0;
      apb_idle();
      repeat (2) pclk_drive_point();
      apb_setup(1'b1, MIN_PROMPT_ADDR, 32'h0000_0777, 4'hF);
      pclk_drive_point();
      apb_access();
      repeat (3) @(posedge vif.pclk);
      #(1.0) apb_idle();
      @(posedge vif.pclk);
      #(5.0) vif.presetn = 1'b1;
      pclk_drive_point();
      apb_setup(1'b1, pair_addr(4, 'h4), 32'h0BAD_CAFE, 4'hF);
      pclk_drive_point();
      apb_access();
      apb_complete("access at the third pclk edge after APB reset", error, waits);
      if (error)
        fail($sformatf("access at the third pclk edge after APB reset got pslverr after %0d wait cycles",
                       waits));
      else
        apply_write(pair_addr(4, 'h4), 32'h0BAD_CAFE);
      apb_release();

      step("at most the write in flight landed");
      apb_acquire();
      apb_transfer(1'b0, pair_addr(4, 'h8), '0, 4'h0, value, error, waits);
      apb_release();
      if (error || (value !== 32'h0 && value !== 32'h5555_AAAA))
        fail($sformatf("write in flight at APB reset left %h", value));
      else
        apply_write(pair_addr(4, 'h8), value);
      note($sformatf("write in flight at APB reset %s", value == 0 ? "was dropped" : "landed"));
      check_register_map();

      step("traffic went on");
      for (int c = 0; c < 3; c++)
        wait_bin_records(c, current(c).intervals + 1);
      finish_test();
      if (later_checks)
        test_mode_reset();
    endtask

    // In test mode the core reset comes straight from its port, so a pulse that falls between
    // two core clock edges must still leave every register at its reset value. The write just
    // before it leaves its request in the bridge's flops, which have no reset.
    task automatic test_mode_reset();
      step("core reset pulse between two clock edges in test mode, after a write");
      reg_write(MIN_PROMPT_ADDR, 32'h0012_3456);
      apb_acquire();
      wait_cycles(20);
      @(posedge vif.core_clk);
      #(1.0) vif.test_mode = 1'b1;
      #(1.0) vif.core_rst_n = 1'b0;
      core_reset_model();
      #(2.0) vif.core_rst_n = 1'b1;
      wait_cycles(20);
      @(posedge vif.core_clk);
      #(1.0) vif.test_mode = 1'b0;
      wait_cycles(20);
      apb_release();
      check_register_map();
    endtask

    // ========================================================================
    // databits
    // ========================================================================

    localparam logic [31:0] DATABITS_CODE_STEP = 32'hFFC0_0000;

    task automatic test_databits();
      int          intervals [3] = '{2, 3, 1};
      logic [31:0] carr_step;
      watchdog_ns = 5.0e6;
      sink        = SINK_READY;
      noise_sigma = 0.7;
      metric_setup(1'b1, PROMPT_TAP, 50);
      standard_pairs();
      for (int c = 0; c < 3; c++) begin
        carr_step = 32'h0765_4321 + 32'(c * 'h0011_0000);
        channel_setup(c, 11 + 9 * c, carr_step, DATABITS_CODE_STEP, 1000, 'h4000, standard_offsets,
                      intervals[c]);
        channel_satellite(11 + 9 * c, 2.0, 1000, 'h4000, DATABITS_CODE_STEP, carr_step, 40 + 25 * c, 20, 17);
      end
      for (int c = 0; c < 3; c++)
        channel_enable(c);
      wait_scrub(0, 2);
      samples_on();

      step("stall the sink across the second data bit change");
      wait_epochs(0, 22);
      wait_stream_quiet(60);
      sink = SINK_STALL;
      wait_epochs(0, 24);
      wait_cycles(200);
      sink = SINK_READY;

      step("interval numbers past the 6-bit tag");
      wait_epochs(0, 68);
      finish_test();
      if (current(0).dumps_skipped == 0)
        fail("stimulus: the stall skipped no dump copy");
      if (current(2).drop_count.size() == 0)
        fail("stimulus: the stall made no drain overdue");
      if (prompt_sign_changes(current(0)) != 4)
        fail($sformatf("stimulus: the prompt changed sign %0d times, not 4", prompt_sign_changes(current(0))));
    endtask

    function int prompt_sign_changes(channel_ref s);
      int changes;
      changes = 0;
      for (int e = 1; e < s.epochs; e++)
        changes += s.dump_i[e][PROMPT_TAP][23] != s.dump_i[e - 1][PROMPT_TAP][23];
      return changes;
    endfunction

    // ========================================================================
    // ratios
    // ========================================================================

    channel_ref  lookahead [4];

    // Fill the sample buffer up to the next epoch end of channels 0 to 3, which share one code timing.
    task automatic prepare_epoch(bit zero_input);
      int i;
      int q;
      bit interval_end;
      bit ended;
      for (int c = 0; c < 4; c++)
        lookahead[c] = current(c).clone_state();
      buffer_i.delete();
      buffer_q.delete();
      ended = 1'b0;
      while (!ended) begin
        if (zero_input) begin
          i = 0;
          q = 0;
        end else begin
          signal_sample(i, q);
        end
        buffer_i.push_back(i);
        buffer_q.push_back(q);
        for (int c = 0; c < 4; c++)
          ended |= lookahead[c].take(i, q, int'(shadow[METRIC_CTRL_ADDR >> 2][11:8]), 1'b1, 0, interval_end);
      end
      for (int c = 0; c < 4; c++)
        if (lookahead[c].epochs != 1)
          fail($sformatf("stimulus: channel %0d does not end its epoch with channel 0", c));
    endtask

    function int ahead_tap(int channel, int tap);
      return tap_sum(lookahead[channel].dump_i[0], tap);
    endfunction

    function logic [RATIO_LENGTH-1:0][31:0] ahead_ratio(int channel);
      logic [RATIO_LENGTH-1:0][31:0] payload;
      ratio_payload(lookahead[channel].dump_i[0], metric_now(), payload);
      return payload;
    endfunction

    function int clamp16(int value);
      return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
    endfunction

    // Place each pair's expectation at a chosen distance from channel 0's values.
    task automatic boundary_thresholds(int diff_offset [PAIRS], int diff_thresh [PAIRS],
                                       int sum_offset [PAIRS], int sum_thresh [PAIRS]);
      logic [RATIO_LENGTH-1:0][31:0] values;
      logic [31:0] taps;
      values = ahead_ratio(0);
      for (int k = 0; k < PAIRS; k++) begin
        taps = shadow[pair_addr(k, 'h0) >> 2];
        pair_setup(k, taps[31], int'(taps[3:0]), int'(taps[11:8]),
                   clamp16(int'($signed(values[1 + k][31:16])) + diff_offset[k]), diff_thresh[k],
                   clamp16(int'($signed(values[1 + k][15:0])) + sum_offset[k]), sum_thresh[k]);
      end
    endtask

    task automatic run_prepared_epoch();
      play_buffer();
      wait_stream_quiet(60);
    endtask

    task automatic test_ratios();
      int          saturating [TAPS] = '{-2048, -1024, -512, -4096, 0, 4095, -4096, 0, 512, 1024, 2048, 0};
      int          prompts [4];
      logic [RATIO_LENGTH-1:0][31:0] expected;
      logic [31:0] code_step;
      logic [31:0] carr_step;
      int          prns [4] = '{4, 17, 29, 9};
      real         amplitudes [4] = '{3.0, 0.9, 0.0, 2.0};
      watchdog_ns = 1.5e6;
      sink        = SINK_READY;
      noise_sigma = 0.0;
      code_step   = 32'h7FF0_0000;
      carr_step   = 32'h0234_5678;
      metric_setup(1'b1, PROMPT_TAP, 0);
      for (int c = 0; c < 4; c++) begin
        channel_setup(c, prns[c], carr_step, code_step, 700, 0, c == 3 ? saturating : standard_offsets, 1);
        if (amplitudes[c] > 0.0)
          channel_satellite(prns[c], amplitudes[c], 700, 0, code_step, carr_step, 0);
      end
      for (int c = 0; c < 4; c++)
        channel_enable(c);
      wait_scrub(0, 3);

      step("clean signal, five pairs, threshold edges, prompt minimum edge");
      prepare_epoch(1'b0);
      for (int c = 0; c < 4; c++)
        prompts[c] = ahead_tap(c, PROMPT_TAP);
      for (int k = 0; k < 4; k++)
        pair_setup(k, 1'b1, PROMPT_TAP - 1 - k, PROMPT_TAP + 1 + k, 0, 0, 0, 0);
      pair_setup(4, 1'b1, 0, 13, 0, 0, 0, 0);
      metric_setup(1'b1, PROMPT_TAP, prompts[1] < 0 ? -prompts[1] : prompts[1]);
      boundary_thresholds('{0, -3, 3, -60, 0}, '{0, 3, 2, 50, 0}, '{1, 0, -7, 8, -1}, '{0, 65535, 7, 7, 0});
      expected = ahead_ratio(0);
      if (expected[6][9:0] !== 10'b11001_01100 || expected[6][20])
        fail($sformatf("stimulus: clean epoch flags %h do not hit the threshold edges", expected[6]));
      expected = ahead_ratio(1);
      if (expected[6][20])
        fail("stimulus: the prompt at the minimum was flagged");
      expected = ahead_ratio(2);
      if (!expected[6][20])
        fail("stimulus: the absent satellite's prompt is not below the minimum");
      run_prepared_epoch();

      step("negative prompt and saturation");
      sat_data[0] = -1;
      prepare_epoch(1'b0);
      pair_setup(4, 1'b0, 0, 13, 0, 0, 0, 0);
      metric_setup(1'b1, PROMPT_TAP, 1);
      boundary_thresholds('{-1, 1, 0, 2, 0}, '{0, 1, 0, 1, 0}, '{0, 5, -5, 1, 0}, '{1, 5, 4, 0, 0});
      expected = ahead_ratio(0);
      if (ahead_tap(0, PROMPT_TAP) >= 0 || expected[6][20])
        fail("stimulus: channel 0 prompt is not negative");
      expected = ahead_ratio(3);
      if (expected[6][10 +: 2] !== 2'b11 || expected[1][31:16] == expected[2][31:16] || expected[6][20])
        fail($sformatf("stimulus: channel 3 does not saturate both ways (%h %h, flags %h)",
                       expected[1], expected[2], expected[6]));
      run_prepared_epoch();

      step("P = 0 from a silent input");
      prepare_epoch(1'b1);
      metric_setup(1'b1, PROMPT_TAP, 0);
      for (int c = 0; c < 4; c++)
        if (ahead_tap(c, PROMPT_TAP) != 0)
          fail("stimulus: silent epoch gives a prompt");
      run_prepared_epoch();

      step("prompt tap number beyond the bank");
      sat_data[0] = 1;
      prepare_epoch(1'b0);
      metric_setup(1'b1, 14, 0);
      run_prepared_epoch();
      finish_test();
    endtask

    // ========================================================================
    // spacing
    // ========================================================================

    task automatic test_spacing();
      int          narrow [TAPS] = '{-306, -255, -204, -153, -102, -51, 0, 51, 102, 153, 204, 255};
      int          wide   [TAPS] = '{-4096, -3072, -2048, -1024, 0, 1024, 2048, 3072, 4095, -2049, 2047, 1};
      int          scattered [TAPS];
      logic [31:0] code_steps [3] = '{32'h7FC0_0000, 32'h7F00_1234, 32'h8040_0000};
      logic [31:0] carr_step;
      watchdog_ns = 1.5e6;
      sink        = SINK_READY;
      noise_sigma = 0.6;
      metric_setup(1'b0, 6, 0);
      foreach (scattered[t])
        scattered[t] = stimulus_range(-4096, 4095);
      carr_step = 32'h0345_6789;
      channel_setup(0, 7, carr_step, code_steps[0], 1015, 'h0000, narrow, 1);
      channel_setup(1, 23, carr_step, code_steps[1], 1023, 'h8000, wide, 2);
      channel_setup(2, 31, carr_step, code_steps[2], 512, 'h3C00, scattered, 1);
      channel_satellite(7, 2.0, 1015, 'h0000, code_steps[0], carr_step, 0);
      channel_satellite(23, 1.5, 1022, 'h8000, code_steps[1], carr_step, 300);
      channel_satellite(31, 1.5, 512, 'h3C00, code_steps[2], carr_step, -700);
      for (int c = 0; c < 3; c++)
        channel_enable(c);
      wait_scrub(0, 2);

      step("samples paused at each interval end of channel 0, so its bin records are exact");
      for (int n = 0; n < 3; n++) begin
        stop_at_interval_end[0] = 1'b1;
        samples_on();
        wait_source_off();
        wait_stream_quiet(60);
      end
      finish_test();
    endtask

    // ========================================================================
    // stall
    // ========================================================================

    task automatic test_stall();
      logic [31:0] code_step;
      logic [31:0] carr_step;
      watchdog_ns = 1.5e6;
      sink        = SINK_READY;
      noise_sigma = 0.8;
      code_step   = 32'h7F80_0000;
      carr_step   = 32'h0456_789A;
      metric_setup(1'b1, PROMPT_TAP, 100);
      standard_pairs();
      channel_setup(0, 2, carr_step, code_step, 1015, 'h2000, standard_offsets, 1);
      channel_setup(1, 19, carr_step, code_step, 504, 'h2000, standard_offsets, 3);
      channel_satellite(2, 1.8, 1015, 'h2000, code_step, carr_step, 10);
      channel_satellite(19, 1.8, 504, 'h2000, code_step, carr_step, -10);
      channel_enable(0);
      channel_enable(1);
      wait_scrub(0, 1);
      samples_on();

      step("sink stalled from channel 0's first drain past channel 1's second epoch end");
      while (!(record_open && record_type == TYPE_BIN && record_channel == 0 && record_words.size() > 100))
        @(posedge vif.core_clk);
      sink = SINK_STALL;
      wait_epochs(1, 2);
      if (current(0).epochs != 2)
        fail($sformatf("stimulus: channel 0 has ended %0d epochs at the stall's end, not 2", current(0).epochs));
      reg_expect(channel_addr(0, STATUS), 32'h0000_000D, 32'h0000_000F, "STATUS of the overdue channel 0");
      reg_expect(channel_addr(1, STATUS), 32'h0000_0001, 32'h0000_000F, "STATUS of channel 1");
      wait_cycles(300);
      sink = SINK_RANDOM;
      sink_low_percent = 10;
      wait_epochs(0, 4);
      finish_test();
      if (current(0).drop_count.size() == 0)
        fail("stimulus: the stall did not make a drain overdue");
      if (current(1).dumps_skipped == 0)
        fail("stimulus: the stall skipped no dump copy");
    endtask

    // ========================================================================
    // reenable
    // ========================================================================

    task automatic test_reenable();
      logic [31:0] code_step;
      logic [31:0] carr_step;
      logic [31:0] status;
      channel_ref  waiting;
      int          start_chips [3] = '{1000, 900, `SQM_TB_BEHIND_BIN_CHIP};
      int          intervals [3] = '{1, 1, 4};
      watchdog_ns = 5.0e6;
      sink        = SINK_READY;
      noise_sigma = 0.8;
      code_step   = 32'h7FF0_0000;
      carr_step   = 32'h0567_89AB;
      metric_setup(1'b1, PROMPT_TAP, 100);
      standard_pairs();
      for (int c = 0; c < 3; c++) begin
        channel_setup(c, 5 + 8 * c, carr_step, code_step, start_chips[c], 0, standard_offsets, intervals[c]);
        channel_satellite(5 + 8 * c, 1.6, start_chips[c], 0, code_step, carr_step, 15);
      end
      for (int c = 0; c < 3; c++)
        channel_enable(c);
      wait_scrub(0, 2);

      step("disable and enable channel 0 while its drain is stalled");
      stop_at_interval_end[0] = 1'b1;
      samples_on();
      wait_source_off();
      while (!(record_open && record_type == TYPE_BIN && record_channel == 0 && record_words.size() > 50))
        @(posedge vif.core_clk);
      sink = SINK_STALL;
      reg_read(channel_addr(0, STATUS), status);
      if (!status[2])
        fail($sformatf("channel 0 STATUS %h does not show its drain", status));
      channel_disable(0);
      channel_enable(0);
      reg_read(channel_addr(0, STATUS), status);
      if (!status[0])
        fail($sformatf("channel 0 STATUS %h does not show it enabled", status));
      wait_cycles(100);
      sink = SINK_READY;
      wait_scrub(0, 0);
      if (sessions[0][0].bin_records.size() != 1)
        fail("drain record of the disabled channel 0 did not arrive");

      step("disable channel 2 while its dump waits behind channel 1's bin record");
      waiting = current(2);
      samples_on();
      while (waiting.epochs == 0)
        @(posedge vif.core_clk);
      wait_cycles(10);
      if (!(record_open && record_type == TYPE_BIN && record_channel == 1))
        fail("stimulus: channel 2's epoch did not end during channel 1's bin record");
      sink = SINK_STALL;
      channel_disable(2);
      sink = SINK_READY;
      wait_epochs(1, 3);
      if (waiting.dumps_received != 1)
        fail($sformatf("waiting dump of the disabled channel 2 sent %0d times", waiting.dumps_received));

      step("channel 2 again");
      samples_off();
      channel_enable(2);
      wait_scrub(2, 2);
      samples_on();
      wait_epochs(2, 2);

      // channels 0 to 2 stand down
      samples_off();
      wait_settled();
      for (int c = 0; c < 3; c++)
        channel_disable(c);
      long_traffic();
      every_code_and_chip();
      finish_test();
    endtask

    task automatic wait_settled();
      wait_stream_quiet(60);
      while (overdue_pending())
        wait_cycles(64);
    endtask

    // DUMP_SKIP also counts the copies skipped after the last dump that arrived.
    task automatic expect_counters(int channel, string when);
      channel_ref s;
      int         skipped;
      s       = current(channel);
      skipped = s.dumps_skipped + s.epochs - 1 - s.last_dump_epoch;
      reg_expect(channel_addr(channel, EPOCH), s.epochs, 32'hFFFF, {"EPOCH ", when});
      reg_expect(channel_addr(channel, DUMP_SKIP), skipped, 32'hFFFF, {"DUMP_SKIP ", when});
      reg_expect(channel_addr(channel, BIN_DROP), s.bin_drop_read, 32'hFFFF, {"BIN_DROP ", when});
      reg_expect(channel_addr(channel, STATUS), {10'h0, 6'(s.intervals), 16'h0001}, 32'h003F_000F,
                 {"STATUS ", when});
    endtask

    bit watching_drains;
    int drain_reads;

    // A channel whose bin record is on the stream must show its drain in STATUS. A read counts
    // when the record was open before the read and still had three words to go after it, which
    // leaves room for the words that the stream holds once the drain has read the last one.
    task automatic watch_drain_status();
      int          channel;
      int          closed;
      logic [31:0] status;
      while (watching_drains) begin
        if (!(record_open && record_type == TYPE_BIN)) begin
          wait_cycles(8);
          continue;
        end
        channel = record_channel;
        closed  = records_done[TYPE_BIN];
        reg_read(channel_addr(channel, STATUS), status);
        if (record_open && record_type == TYPE_BIN && record_channel == channel &&
            records_done[TYPE_BIN] == closed && record_words.size() <= BIN_LENGTH - 2) begin
          drain_reads++;
          if (status[2] !== 1'b1)
            fail($sformatf("channel %0d STATUS %h shows no drain while its bin record is at word %0d",
                           channel, status, record_words.size() - 1));
        end
      end
    endtask

    localparam logic [31:0] LONG_CODE_STEP = 32'hFFC0_0000;
    localparam int          LONG_EPOCHS    = 33;

    // All channels share one code timing, so that their epochs end at the same sample and
    // one stop at an epoch end of channel 0 leaves no channel in the middle of an epoch.
    task automatic long_traffic();
      int          scattered [TAPS];
      int          prn;
      int          first;
      logic [31:0] carr_step;
      channel_ref  s;

      step("every channel past 32 epochs, draining while samples run");
      satellites  = 0;
      noise_sigma = 1.0;
      sink        = SINK_READY;
      foreach (scattered[t])
        scattered[t] = stimulus_range(-2048, 2048);
      for (int c = 0; c < num_channels; c++) begin
        prn       = (5 * c + 2) % 32 + 1;
        carr_step = 32'h0345_0000 + 32'(c * 'h0013_5791);
        channel_setup(c, prn, carr_step, LONG_CODE_STEP, 1012, 'h6000, c % 2 ? scattered : standard_offsets,
                      2 + c % 2);
        channel_satellite(prn, 1.2, 1012, 'h6000, LONG_CODE_STEP, carr_step, 11 * c - 40);
      end
      for (int c = 0; c < num_channels; c++)
        channel_enable(c);
      wait_scrub(0, num_channels - 1);

      // traffic with STATUS watched
      samples_on();
      watching_drains = 1'b1;
      fork
        watch_drain_status();
      join_none
      wait_epochs(0, LONG_EPOCHS - 1);
      stop_at_epoch_end[0] = 1'b1;
      wait_source_off();
      watching_drains = 1'b0;
      wait_settled();
      if (drain_reads < 10 * num_channels)
        fail($sformatf("stimulus: STATUS was read only %0d times under a bin record", drain_reads));
      note($sformatf("STATUS read %0d times under bin records", drain_reads));
      for (int c = 0; c < num_channels; c++)
        expect_counters(c, "after long traffic");

      step("sink stalled across two epoch ends of every channel, with one-epoch intervals");
      for (int c = 0; c < num_channels; c++)
        reg_write(channel_addr(c, CH_CTRL), shadow[channel_addr(c, CH_CTRL) >> 2] & ~32'h00FF_0000);
      wait_settled();
      first = current(0).epochs;
      sink  = SINK_STALL;
      samples_on();
      wait_epochs(0, first + 2);
      wait_cycles(400);
      samples_off();
      sink = SINK_READY;
      wait_settled();

      // every counter away from zero
      for (int c = 0; c < num_channels; c++) begin
        s = current(c);
        if (s.bin_drop_read == 0 || s.last_dump_epoch == s.epochs - 1)
          fail($sformatf("stimulus: the stall left channel %0d without a dropped sample or a skipped dump", c));
        expect_counters(c, "after the stall");
      end

      step("every channel enabled again, counters back at zero");
      for (int c = 0; c < num_channels; c++) begin
        channel_disable(c);
        channel_enable(c);
        reg_expect(channel_addr(c, STATUS), 32'h1, 32'h003F_000D, "STATUS right after enable");
        for (int offset = EPOCH; offset <= BIN_DROP; offset += 4)
          reg_expect(channel_addr(c, offset), 32'h0, 32'hFFFF, "counter right after enable");
      end
      wait_scrub(0, num_channels - 1);
    endtask

    // Over the rounds each channel takes every PRN and start chips with each bit both set and
    // clear, 1023 among them. Low chips give long first epochs, so they are taken by all channels
    // together in the last rounds, and one of those rounds drains its first interval to show what
    // the scrub left. The dumps of a round may still wait at the next disable, which sends them.
    task automatic every_code_and_chip();
      int high_chips [26] = '{1023, 1022, 1021, 1020, 1019, 1018, 1016, 1015, 1012, 1011, 1008, 1007,
                              1004, 1001, 1000, 996, 992, 991, 988, 984, 980, 976, 975, 968,
                              960, 959};
      int low_chips  [6]  = '{0, 341, 511, 682, 767, 895};
      int chip;
      int interval;

      step("every PRN and a spread of start chips on every channel");
      satellites  = 0;
      noise_sigma = 2.0;
      metric_setup(1'b0, PROMPT_TAP, 0);
      for (int c = 0; c < num_channels; c++)
        reg_write(channel_addr(c, CODE_FREQ), 32'hFFF0_0000 - 32'(c * 'h0031_0000));

      // rounds
      for (int round = 0; round < 32; round++) begin
        interval = round == 28 ? 1 : 256;
        for (int c = 0; c < num_channels; c++) begin
          chip = round < 26 ? high_chips[(round + 3 * c) % 26] : low_chips[round - 26] + c;
          channel_disable(c);
          reg_write(channel_addr(c, CODE_START), {16'(stimulus_random()), 6'h00, 10'(chip)});
          reg_write(channel_addr(c, CH_CTRL), {8'h00, 8'(interval - 1), 3'b000, 5'(round + 7 * c), 8'h01});
        end
        wait_scrub(0, num_channels - 1);
        samples_on();
        for (int c = 0; c < num_channels; c++)
          wait_epochs(c, 1);
        samples_off();
      end
      wait_settled();
    endtask

    // ========================================================================
    // apb
    // ========================================================================

    task automatic test_apb();
      logic [31:0] mask;
      logic [31:0] value;
      int          unmapped [$];
      int          read_only [$];
      int          addr;
      watchdog_ns = 1.5e6;
      sink        = SINK_READY;

      step("every writable register");
      for (addr = 0; addr < CHANNEL_BASE + CHANNEL_STRIDE * num_channels; addr += 4)
        if (reg_kind(addr, num_channels, mask) == REG_RW &&
            !(addr >= CHANNEL_BASE && (addr - CHANNEL_BASE) % CHANNEL_STRIDE == CH_CTRL)) begin
          reg_write(addr, xorshift(stimulus_state));
          reg_read(addr, value);
        end
      for (int c = 0; c < num_channels; c++) begin
        reg_write(channel_addr(c, CH_CTRL), xorshift(stimulus_state) & ~32'h1);
        reg_read(channel_addr(c, CH_CTRL), value);
      end
      if (later_checks) begin
        field_bits();
        strobed_reads();
      end

      step("byte strobes and ignored low address bits");
      for (int b = 0; b < 4; b++) begin
        reg_write(pair_addr(1, 'h4), 32'h0);
        reg_write(pair_addr(1, 'h4) + b, 32'hFFFF_FFFF, 4'(1 << b));
        reg_expect(pair_addr(1, 'h4) + (3 - b), 32'hFF << (8 * b), '1, "byte write");
      end
      reg_write(channel_addr(num_channels - 1, CARR_FREQ) + 2, 32'hA5A5_5A5A, 4'b1010);
      reg_read(channel_addr(num_channels - 1, CARR_FREQ) + 1, value);
      reg_write(channel_addr(0, TAP01), 32'hFFFF_FFFF, 4'b0110);
      reg_read(channel_addr(0, TAP01), value);
      reg_write(MIN_PROMPT_ADDR, 32'h00FF_FFFF, 4'b0000);
      reg_read(MIN_PROMPT_ADDR, value);

      step("transfers back to back");
      apb_burst();

      step("unmapped and read-only addresses");
      unmapped = '{'h008, 'h00C, 'h018, 'h01C, 'h02C, 'h06C, 'h070, 'h100, 'h3FC,
                   CHANNEL_BASE + 'h38, CHANNEL_BASE + 'h3C,
                   CHANNEL_BASE + CHANNEL_STRIDE * num_channels,
                   CHANNEL_BASE + CHANNEL_STRIDE * num_channels + 'h04, 'h800, 'hFFC};
      foreach (unmapped[n]) begin
        reg_read(unmapped[n], value);
        reg_write(unmapped[n], 32'hFFFF_FFFF);
      end
      read_only = '{ID_ADDR, SAMPLE_SKIP_ADDR};
      for (int offset = STATUS; offset <= BIN_DROP; offset += 4)
        read_only.push_back(channel_addr(num_channels - 1, offset));
      foreach (read_only[n])
        reg_write(read_only[n], 32'hFFFF_FFFF);
      reg_expect(ID_ADDR, {16'h5351, 8'h00, 8'(num_channels)}, '1, "ID");
      check_register_map();

      step("counters and status of one running channel");
      for (int a = CHANNEL_BASE; a < CHANNEL_BASE + CHANNEL_STRIDE * num_channels; a += 4)
        if (reg_kind(a, num_channels, mask) == REG_RW)
          reg_write(a, 32'h0);
      metric_setup(1'b0, PROMPT_TAP, 0);
      noise_sigma = 1.0;
      channel_setup(0, 13, 32'h0111_2222, 32'hFFF0_0000, 1018, 'hC000, standard_offsets, 1);
      channel_satellite(13, 1.5, 1018, 'hC000, 32'hFFF0_0000, 32'h0111_2222, 0);
      channel_enable(0);
      reg_expect(channel_addr(0, STATUS), 32'h1, 32'h1, "STATUS after enable");
      wait_scrub(0, 0);
      reg_expect(channel_addr(0, STATUS), 32'h1, 32'h003F_000F, "STATUS before samples");
      reg_expect(channel_addr(0, EPOCH), 32'h0, '1, "EPOCH before samples");
      stop_at_epoch_end[0] = 1'b1;
      samples_on();
      wait_source_off();
      wait_stream_quiet(60);
      reg_expect(channel_addr(0, EPOCH), 32'h1, '1, "EPOCH after one epoch");
      reg_expect(channel_addr(0, EPOCH), 32'h1, '1, "EPOCH read again");
      reg_expect(channel_addr(0, STATUS), 32'h0001_0001, 32'h003F_000F, "STATUS after one interval");

      step("settings written while the channel runs");
      samples_on();
      wait_cycles(2000);
      samples_off();
      reg_write(channel_addr(0, CODE_START), {16'h0400, 6'h00, 10'd500});
      reg_write(channel_addr(0, CH_CTRL), {8'h00, 8'd2, 3'b000, 5'd20, 8'h01});
      reg_write(channel_addr(0, CARR_FREQ), 32'h0111_3333);
      reg_write(channel_addr(0, CODE_FREQ), 32'hFFE8_0000);
      reg_write(channel_addr(0, TAP01 + 4), {3'b000, 13'(-700), 3'b000, 13'(1500)});
      samples_on();
      wait_epochs(0, 4);
      if (current(0).intervals != 2)
        fail($sformatf("stimulus: %0d intervals ended, expected 2", current(0).intervals));
      samples_off();
      wait_stream_quiet(60);
      reg_expect(channel_addr(0, STATUS), 32'h0002_0001, 32'h003F_000F, "STATUS after the longer interval");

      step("INTERVAL below the epochs already counted");
      samples_on();
      wait_epochs(0, 6);
      wait_cycles(1000);
      samples_off();
      reg_write(channel_addr(0, CH_CTRL), {8'h00, 8'd0, 3'b000, 5'd20, 8'h01});
      wait_stream_quiet(60);
      if (current(0).bin_records.size() != 3)
        fail("shortened interval did not end at once");
      samples_on();
      wait_epochs(0, 7);
      samples_off();
      channel_disable(0);
      channel_enable(0);
      wait_scrub(0, 0);
      samples_on();
      wait_epochs(0, 1);
      finish_test();
    endtask

    // The random values above can leave a field bit untried, so every writable register is
    // written with all ones and read back, then with all zeros. CH_CTRL keeps ENABLE at 0.
    task automatic field_bits();
      logic [31:0] mask;
      logic [31:0] value;
      logic [31:0] pattern;
      step("every field bit set, then clear");
      for (int round = 0; round < 2; round++)
        for (int addr = 0; addr < CHANNEL_BASE + CHANNEL_STRIDE * num_channels; addr += 4)
          if (reg_kind(addr, num_channels, mask) == REG_RW) begin
            pattern = round == 0 ? '1 : '0;
            if (addr >= CHANNEL_BASE && (addr - CHANNEL_BASE) % CHANNEL_STRIDE == CH_CTRL)
              pattern[0] = 1'b0;
            reg_write(addr, pattern);
            reg_read(addr, value);
          end
    endtask

    // Reads have no side effects. Only a read with its strobes set can reach the write enables of
    // the settings, so these reads drive every strobe and the inverse of each value, against
    // APB4's rule for the requester, and the register map is read back after them.
    task automatic strobed_reads();
      logic [31:0] mask;
      logic [31:0] value;
      step("reads with every write strobe set");
      read_strobes = 4'hF;
      for (int addr = 0; addr < CHANNEL_BASE + CHANNEL_STRIDE * num_channels; addr += 4)
        if (reg_kind(addr, num_channels, mask) == REG_RW)
          reg_read(addr, value);
      read_strobes = 4'h0;
      check_register_map();
    endtask

    // Writes and reads with no idle cycle between them; each setup phase follows the previous
    // completion at once.
    task automatic apb_burst();
      int          addresses [6];
      logic [31:0] values    [6];
      logic [31:0] value;
      logic [31:0] mask;
      int          addr;
      bit          write;
      int          waits;
      addresses[0] = pair_addr(0, 'h4);
      addresses[1] = pair_addr(0, 'h8);
      addresses[2] = channel_addr(1, CARR_FREQ);
      addresses[3] = channel_addr(1, CODE_FREQ);
      addresses[4] = pair_addr(3, 'h4);
      addresses[5] = channel_addr(num_channels - 1, TAP01 + 8);
      apb_acquire();
      pclk_drive_point();
      for (int n = 0; n < 12; n++) begin
        write = n < 6;
        addr  = addresses[n % 6];
        if (write)
          values[n] = stimulus_random();
        apb_setup(write, addr, values[n % 6], 4'hF);
        pclk_drive_point();
        apb_access();
        waits = 0;
        do begin
          @(posedge vif.pclk);
          waits++;
        end while (vif.apb_pready !== 1'b1 && waits < APB_TIMEOUT);
        value = vif.apb_prdata;
        if (vif.apb_pready !== 1'b1 || vif.apb_pslverr !== 1'b0) begin
          fail($sformatf("back-to-back transfer %0d to %h failed", n, addr));
        end else if (write) begin
          void'(reg_kind(addr, num_channels, mask));
          apply_write(addr, values[n] & mask);
        end else if (value !== shadow[addr >> 2]) begin
          fail($sformatf("back-to-back read of %h gave %h, expected %h", addr, value, shadow[addr >> 2]));
        end
        #(1.0);
      end
      apb_idle();
      apb_release();
    endtask

    // ========================================================================
    // samples
    // ========================================================================

    task automatic test_samples();
      logic [31:0] code_step;
      watchdog_ns = 2.5e6;
      sink        = SINK_READY;
      noise_sigma = 1.0;
      code_step   = 32'hFFF0_0000;
      metric_setup(1'b0, PROMPT_TAP, 0);
      channel_setup(0, 26, 32'h0222_3333, code_step, 700, 'h1000, standard_offsets, 1);
      channel_setup(1, 30, 32'h0233_4455, code_step, 400, 'h9000, standard_offsets, 2);
      channel_satellite(26, 1.5, 700, 'h1000, code_step, 32'h0222_3333, 5);
      channel_satellite(30, 1.5, 400, 'h9000, code_step, 32'h0233_4455, -5);
      channel_enable(0);
      channel_enable(1);
      wait_scrub(0, 1);

      step("samples closer than four clocks");
      random_gaps = 1'b1;
      samples_on();
      wait_epochs(0, 2);
      samples_off();
      reg_expect(SAMPLE_SKIP_ADDR, sample_skips, 32'hFFFF, "SAMPLE_SKIP");
      if (sample_skips == 0)
        fail("stimulus: no sample came early");
      step("gaps longer than four clocks");
      random_gaps = 1'b0;
      sample_gap  = 11;
      samples_on();
      wait_epochs(1, 2);
      samples_off();

      step("SAMPLE_SKIP saturates");
      channel_disable(0);
      channel_disable(1);
      sample_gap = 1;
      samples_on();
      while (sample_skips < 'hFFFF + 100)
        wait_cycles(1000);
      sample_gap = 4;
      finish_test();
    endtask

    // ========================================================================
    // refresh
    // ========================================================================

    localparam logic [31:0] REFRESH_CODE_STEP = 32'hFFFF_8000;
    localparam int          REFRESH_EPOCHS    = 65;
    localparam int          REFRESH_CHANNELS  = 2;

    // The code phase slips one bin per epoch, so the bins of the first interval get no sample
    // for the next 64 intervals and only the refresh keeps their tags from aliasing. The drain
    // of interval 64 must send them as zero. The channels share one code timing, so their
    // refresh pointers move together and one gap pattern serves them all.
    task automatic test_refresh();
      channel_ref s;
      int         stale [2];
      int         sum;
      bit         later;
      watchdog_ns = 3.5e6;
      sink        = SINK_READY;
      noise_sigma = 1.0;
      metric_setup(1'b0, PROMPT_TAP, 0);
      for (int c = 0; c < REFRESH_CHANNELS; c++)
        channel_setup(c, 14, 32'h0321_0000 + 32'(c * 'h0040_0000), REFRESH_CODE_STEP, 0, 'h51FF, standard_offsets, 1);
      channel_satellite(14, 1.5, 0, 'h51FF, REFRESH_CODE_STEP, 32'h0321_0000, 0);
      for (int c = 0; c < REFRESH_CHANNELS; c++)
        channel_enable(c);
      wait_scrub(0, REFRESH_CHANNELS - 1);

      step("one-epoch intervals past the 6-bit tag, with the refresh pointer's halves set by the gaps");
      half_gap_channel = 0;
      samples_on();
      wait_epochs(0, REFRESH_EPOCHS);
      half_gap_channel = -1;
      finish_test();

      // words of interval 0 that no later sample reaches, in each half
      s     = current(0);
      stale = '{0, 0};
      for (int a = 0; a < BIN_WORDS; a++) begin
        sum   = 0;
        later = 1'b0;
        foreach (s.word_sample[a][p]) begin
          if (s.word_sample[a][p] <= s.interval_end_sample[0])
            sum += s.word_value[a][p];
          else
            later = 1'b1;
        end
        if (sum != 0 && !later)
          stale[a / 256]++;
      end
      note($sformatf("words left to the refresh after interval 0: %0d rising, %0d falling", stale[0], stale[1]));
      if (stale[0] == 0 || stale[1] == 0 || s.bin_records.size() < REFRESH_EPOCHS)
        fail("stimulus: no word of each half was left to the refresh for 64 intervals");
    endtask

    // ========================================================================
    // shortepoch
    // ========================================================================

    // Just under one chip a sample, so every epoch is 1,023 samples, the shortest (4,092 clocks)
    localparam logic [31:0] SHORT_CODE_STEP    = 32'hFFFF_FFFF;
    localparam int          SHORT_EPOCHS       = 6;
    localparam int          SHORT_BIN_CHANNELS = `SQM_TB_SHORT_BIN_CHANNELS;

    int skips_read [MAX_CHANNELS];

    task automatic test_shortepoch();
      watchdog_ns = 1.5e6;
      sink        = SINK_READY;
      noise_sigma = 0.5;
      metric_setup(1'b1, PROMPT_TAP, 100);
      standard_pairs();

      step("epochs of every channel ending on one sample, intervals of 256 epochs");
      short_epochs(1'b0);

      step($sformatf("epoch ends spread evenly over the epoch, one-epoch intervals on %0d channels",
                     SHORT_BIN_CHANNELS));
      short_epochs(1'b1);
      finish_test();
    endtask

    // The metric unit serves every channel within the shortest epoch, so while the sink stays
    // ready no dump copy is skipped and every dump has its ratio record, whether the ratio
    // records wait behind dumps or behind a bin record.
    task automatic short_epochs(bit spread);
      int          chip;
      int          prn;
      int          interval;
      int          ratios;
      int          bins_before;
      logic [31:0] carr_step;
      logic [31:0] value;
      channel_ref  s;

      // The stream cannot carry a bin record of every channel in each shortest epoch, and
      // binning stopped across an epoch end is not modelled, so only some channels drain
      // at every epoch end.
      satellites = 0;
      for (int c = 0; c < num_channels; c++) begin
        prn       = (3 * c + 6) % 32 + 1;
        chip      = spread ? 1000 - c * CODE_LENGTH / num_channels : 1000;
        carr_step = 32'h0246_8ACE + 32'(c * 'h0013_5790);
        interval  = spread && (c + 1) * SHORT_BIN_CHANNELS / num_channels != c * SHORT_BIN_CHANNELS / num_channels
                    ? 1 : 256;
        channel_setup(c, prn, carr_step, SHORT_CODE_STEP, chip, 0, standard_offsets, interval);
        channel_satellite(prn, 1.2, chip, 0, SHORT_CODE_STEP, carr_step, 0);
        skips_read[c] = 0;
      end
      for (int c = 0; c < num_channels; c++)
        channel_enable(c);
      wait_scrub(0, num_channels - 1);
      bins_before = records_done[TYPE_BIN];
      samples_on();

      // skip counters after each epoch end
      for (int epoch = 1; epoch <= SHORT_EPOCHS; epoch++) begin
        for (int c = 0; c < num_channels; c++)
          wait_epochs(c, epoch);
        for (int c = 0; c < num_channels; c++) begin
          reg_read(channel_addr(c, DUMP_SKIP), value);
          if (int'(value[15:0]) != skips_read[c])
            fail($sformatf("channel %0d DUMP_SKIP reads %0d once every channel has ended %0d epochs, expected 0",
                           c, value[15:0], epoch));
          skips_read[c] = int'(value[15:0]);
        end
      end
      samples_off();
      wait_stream_quiet();
      while (overdue_pending())
        wait_cycles(64);

      // dump and ratio records
      for (int c = 0; c < num_channels; c++) begin
        s      = current(c);
        ratios = 0;
        for (int e = 0; e < s.epochs; e++)
          ratios += s.ratio_done_cycle[e] >= 0;
        if (s.dumps_received != s.epochs || ratios != s.epochs)
          fail($sformatf("%s: %0d epochs ended, %0d dump and %0d ratio records arrived",
                         s.name(), s.epochs, s.dumps_received, ratios));
      end
      if (spread && records_done[TYPE_BIN] == bins_before)
        fail("stimulus: no bin record in the spread case");
      for (int c = 0; c < num_channels; c++)
        channel_disable(c);
    endtask

    // ========================================================================
    // handover
    // ========================================================================

    localparam logic [31:0] HANDOVER_CODE_STEP = 32'hFFF0_0000;
    localparam int          HANDOVER_CHANNELS  = 4;
    localparam int          HANDOVER_ROUNDS    = 12;

    // The channels share one code timing with one-epoch intervals, and a sample comes every
    // eighth clock, so that a random sink catches up within two epochs. Each round stalls the
    // sink while the drains of one epoch end are under way, until the next intervals have ended
    // with every drain overdue, and then takes words at random. Each overdue drain starts as the
    // record before it leaves, whose last word the output stages may still hold.
    task automatic test_handover();
      logic [31:0] status;
      logic [31:0] carr_step;
      int          prn;
      int          epoch;
      int          stops;
      watchdog_ns  = $realtime + 5.0e6;
      sink         = SINK_READY;
      noise_sigma  = 1.0;
      sample_gap   = 8;
      watch_stalls = 1'b1;
      metric_setup(1'b0, PROMPT_TAP, 0);
      for (int c = 0; c < HANDOVER_CHANNELS; c++) begin
        prn       = 8 * c + 5;
        carr_step = 32'h0246_8000 + 32'(c * 'h0013_5790);
        channel_setup(c, prn, carr_step, HANDOVER_CODE_STEP, 1010, 'h8000, standard_offsets, 1);
        channel_satellite(prn, 1.5, 1010, 'h8000, HANDOVER_CODE_STEP, carr_step, 20 * c - 30);
      end
      for (int c = 0; c < HANDOVER_CHANNELS; c++)
        channel_enable(c);
      wait_scrub(0, HANDOVER_CHANNELS - 1);
      samples_on();

      for (int round = 0; round < HANDOVER_ROUNDS && !stream_stuck; round++) begin
        epoch = current(0).epochs;
        wait_epochs(0, epoch + 1);
        while (!(record_open && record_type == TYPE_BIN && record_words.size() > 100) && !stream_stuck)
          @(posedge vif.core_clk);
        if (stream_stuck)
          break;
        step($sformatf("round %0d: sink stalled under the drains of epoch %0d", round, epoch));
        sink = SINK_STALL;
        wait_epochs(0, epoch + 2);
        for (int c = 0; c < HANDOVER_CHANNELS; c++) begin
          reg_read(channel_addr(c, STATUS), status);
          if (status[3:2] != 2'b11)
            fail($sformatf("stimulus: channel %0d STATUS %h shows no overdue drain under the stall", c, status));
        end
        sink             = SINK_RANDOM;
        sink_low_percent = 40;
      end
      wait_epochs(0, current(0).epochs + 1);
      finish_test();

      stops = 0;
      for (int c = 0; c < HANDOVER_CHANNELS; c++)
        stops += current(c).drop_count.size();
      note($sformatf("%0d overdue drains", stops));
      if (!stream_stuck && stops < HANDOVER_CHANNELS * HANDOVER_ROUNDS)
        fail($sformatf("stimulus: %0d overdue drains, expected %0d", stops, HANDOVER_CHANNELS * HANDOVER_ROUNDS));
    endtask

    // ========================================================================
    // epoch_edge
    // ========================================================================

    // PRN 12 has chips 1022 and 0 unequal, so the last sample of each epoch is binned, while
    // the three before it and the three after it are not.
    localparam int EDGE_PRN      = 12;
    localparam int EDGE_EARLIEST = -7;
    localparam int EDGE_LATEST   = 10;
    localparam int EDGE_ATTEMPTS = 24;

    // One channel with one-epoch intervals at just under a chip per sample. The sink stalls from
    // the enable until interval 1 has ended under the drain of interval 0, and is ready again
    // from a clock chosen so that that drain's last word is taken at a given offset from the
    // last sample of epoch 2. Every offset from EDGE_EARLIEST to EDGE_LATEST clocks is run from
    // a core reset of its own, which also restarts the refresh pointer, so that the offset that
    // a release reaches is the same at each try. The drain waits a clock whenever a refresh
    // write meets its read, so a release one clock later can move the last word by none or by
    // two. The offsets between are reached by holding the epoch's last sample back by up to
    // three clocks.
    task automatic test_epoch_edge();
      bit          covered [EDGE_LATEST - EDGE_EARLIEST + 1];
      int          reached [longint];
      bit          tried   [longint];
      logic [31:0] status;
      channel_ref  s;
      channel_ref  ahead;
      bit          interval_end;
      int          target;
      int          offset;
      int          count;
      int          delay;
      int          last_sample;
      longint      last_cycle;
      longint      latency;
      longint      release_offset;
      string       verdict;
      watchdog_ns = $realtime + 6.0e6;
      foreach (covered[n])
        covered[n] = 1'b0;

      // the waiting dump record at up to four clocks a word, then the bin record
      latency = 4 * (DUMP_LENGTH + 1) + BIN_LENGTH + 1;

      for (int attempt = 0; attempt < EDGE_ATTEMPTS; attempt++) begin
        target = EDGE_EARLIEST;
        while (target <= EDGE_LATEST && covered[target - EDGE_EARLIEST])
          target++;
        if (target > EDGE_LATEST)
          break;
        choose_release(reached, tried, target, latency, release_offset, delay);
        tried[4 * release_offset + delay] = 1'b1;

        // fresh start under a stalled sink
        if (attempt > 0)
          bench_reset(1'b0);
        sink         = SINK_STALL;
        noise_sigma  = 0.5;
        sample_gap   = 4;
        watch_stalls = 1'b1;
        satellites   = 0;
        add_satellite(EDGE_PRN, 2.5, 0, 32'h0, 32'hFFFF_FFFF, 32'h0, 0, 0);
        channel_setup(0, EDGE_PRN, 32'h0, 32'hFFFF_FFFF, 0, 0, standard_offsets, 1);
        channel_enable(0);
        wait_scrub(0, 0);
        samples_on();
        wait_epochs(0, 2);
        reg_read(channel_addr(0, STATUS), status);
        if (status[3:2] != 2'b11)
          fail($sformatf("stimulus: STATUS %h shows no overdue drain after epoch 1", status));

        // release timed from where the last sample of epoch 2 comes without the hold
        s     = current(0);
        ahead = s.clone_state();
        count = 0;
        do
          count++;
        while (!ahead.take(0, 0, 0, 1'b0, 0, interval_end));
        last_sample   = s.samples + count - 1;
        last_cycle    = accept_cycle[accept_cycle.size() - 1] + longint'(sample_gap * count);
        hold_sample   = s.first_sample + last_sample;
        hold_clocks   = delay;
        release_cycle = last_cycle + release_offset;
        sink          = SINK_RELEASE;
        wait_epochs(0, 3);
        stop_at_epoch_end[0] = 1'b1;
        wait_source_off();
        wait_settled();

        // records and counters of this start
        offset = int'(s.bin_records[0].done_cycle - accept_cycle[s.first_sample + last_sample]);
        if (delay == 0) begin
          reached[release_offset] = offset;
          latency                 = s.bin_records[0].done_cycle - release_cycle;
        end
        if (offset >= EDGE_EARLIEST && offset <= EDGE_LATEST)
          covered[offset - EDGE_EARLIEST] = 1'b1;
        check_bins(s);
        if (s.bin_records.size() != s.intervals)
          fail($sformatf("%s: %0d intervals ended but %0d bin records arrived", s.name(), s.intervals,
                         s.bin_records.size()));
        expect_counters(0, $sformatf("with the last word at offset %0d", offset));
        verdict = s.dropped(last_sample) ? "not binned" : "binned";
        note($sformatf("release %0d clocks before the last sample of epoch 2, held %0d: last word of interval 0 at %0d, sample %0d %s; interval 2 ended at sample %0d",
                       -release_offset, delay, offset, last_sample, verdict,
                       s.intervals > 2 ? s.interval_end_sample[2] : -1));
      end
      finish_test();

      for (int n = 0; n < $size(covered); n++)
        if (!covered[n])
          fail($sformatf("stimulus: no run took the drain's last word %0d clocks from the epoch's last sample",
                         EDGE_EARLIEST + n));
    endtask

    // A release that reached a little beyond the target, with the last sample held back by the
    // difference, else a release not tried yet, aimed two clocks beyond the target, or at the
    // middle of the range before any has been measured.
    function void choose_release(int reached [longint], bit tried [longint], int target, longint latency,
                                 output longint release_offset, output int delay);
      int best;
      best = 4;
      foreach (reached[l])
        if (reached[l] > target && reached[l] - target < best && !tried.exists(4 * l + reached[l] - target)) begin
          release_offset = l;
          best           = reached[l] - target;
        end
      if (best < 4) begin
        delay = best;
        return;
      end
      delay          = 0;
      release_offset = (reached.size() == 0 ? (EDGE_EARLIEST + EDGE_LATEST) / 2 : target + 2) - latency;
      while (tried.exists(4 * release_offset))
        release_offset++;
    endfunction

  endclass
