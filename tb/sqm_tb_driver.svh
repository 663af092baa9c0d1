// ============================================================================
// sqm_tb_driver.svh
// Bench state, stimulus, APB driver and register shadow
// ============================================================================

  typedef enum int {SOURCE_OFF, SOURCE_SIGNAL, SOURCE_BUFFER} source_e;
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALL, SINK_RELEASE} sink_e;

  localparam int MAX_SATELLITES = 16;
  localparam int APB_TIMEOUT    = 64;
  localparam int EDGE_HISTORY   = 256;

  class sqm_driver;

    virtual sqm_bench_if vif;

    string       test_name;
    int          num_channels;
    int          errors;
    longint      cycle;
    realtime     watchdog_ns;

    logic [31:0] shadow [1024];
    channel_ref  sessions [MAX_CHANNELS][$];
    int          sessions_opened;

    // reset windows
    bit          core_in_reset;
    int          core_release_edges;
    longint      core_release_cycle;
    int          core_release_pclk_edges;
    bit          apb_in_reset;
    int          apb_release_pclk_edges;

    // random streams
    logic [31:0] noise_state    = 32'h1F2E_3D4C;
    logic [31:0] sink_state     = 32'h5A5A_0F0F;
    logic [31:0] stimulus_state = 32'h0BAD_F00D;

    // sample source
    source_e     source;
    int          sample_gap = 4;
    bit          random_gaps;
    int          gap_countdown;
    int          buffer_i [$];
    int          buffer_q [$];
    int          buffer_next;
    int          hold_sample;
    int          hold_clocks;
    bit          stop_at_epoch_end    [MAX_CHANNELS];
    bit          stop_at_interval_end [MAX_CHANNELS];

    // refresh pointer of each channel, which only a core reset clears
    int          refresh_count [MAX_CHANNELS];
    int          half_gap_channel;

    int          satellites;
    logic [CODE_LENGTH-1:0] sat_code [MAX_SATELLITES];
    real         sat_amplitude  [MAX_SATELLITES];
    logic [31:0] sat_code_step  [MAX_SATELLITES];
    logic [31:0] sat_code_phase [MAX_SATELLITES];
    int          sat_chip       [MAX_SATELLITES];
    logic [31:0] sat_carr_step  [MAX_SATELLITES];
    logic [31:0] sat_carr_phase [MAX_SATELLITES];
    int          sat_data       [MAX_SATELLITES];
    int          sat_bit_epochs [MAX_SATELLITES];
    int          sat_bit_count  [MAX_SATELLITES];
    real         noise_sigma;

    // stream sink
    sink_e       sink;
    int          sink_low_percent = 15;
    longint      release_cycle;

    // values for the next core clock edge, applied by the bench module
    logic        drive_valid;
    logic [3:0]  drive_i;
    logic [3:0]  drive_q;
    logic        drive_ready;

    bit          apb_busy;
    logic [3:0]  read_strobes;
    bit          trace;
    realtime     core_period;
    longint      last_valid_cycle;
    realtime     edge_time;
    realtime     edge_period;

    // checks added after release 1.0, which its bench leaves out
    bit          later_checks;

    // times of the recent clock edges
    realtime     core_edge_times [$];
    realtime     pclk_edge_times [$];

    // Every member is set here, since gate-level runs start bench variables at random values.
    function new(virtual sqm_bench_if vif);
      this.vif                = vif;
      test_name               = "";
      num_channels            = 0;
      errors                  = 0;
      cycle                   = 0;
      watchdog_ns             = 0.0;
      sessions_opened         = 0;
      core_in_reset           = 1'b1;
      core_release_edges      = 0;
      core_release_cycle      = 0;
      core_release_pclk_edges = 0;
      apb_in_reset            = 1'b1;
      apb_release_pclk_edges  = 0;
      source                  = SOURCE_OFF;
      sample_gap              = 4;
      random_gaps             = 1'b0;
      gap_countdown           = 0;
      buffer_next             = 0;
      hold_sample             = -1;
      hold_clocks             = 0;
      half_gap_channel        = -1;
      satellites              = 0;
      noise_sigma             = 0.0;
      sink                    = SINK_READY;
      sink_low_percent        = 15;
      release_cycle           = 0;
      drive_valid             = 1'b0;
      drive_i                 = '0;
      drive_q                 = '0;
      drive_ready             = 1'b0;
      apb_busy                = 1'b0;
      read_strobes            = 4'h0;
      trace                   = 1'b0;
      core_period             = 9.615;
      last_valid_cycle        = 0;
      edge_time               = 0.0;
      edge_period             = 9.615;
      later_checks            = 1'b0;
      foreach (shadow[w])
        shadow[w] = '0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        stop_at_epoch_end[c]    = 1'b0;
        stop_at_interval_end[c] = 1'b0;
        refresh_count[c]        = 0;
      end
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      errors++;
      if (errors <= 60)
        $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
      if (errors == 60)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void note(string message);
      $display("%0.1f ns [%s] %s", $realtime, test_name, message);
    endfunction

    function void step(string what);
      $display("%0.1f ns [%s] %s", $realtime, test_name, what);
    endfunction

    function void finish_bench();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $error("%0d checks failed", errors);
      end
      $finish;
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    function logic [31:0] noise_random();
      noise_state = xorshift(noise_state);
      return noise_state;
    endfunction

    function logic [31:0] sink_random();
      sink_state = xorshift(sink_state);
      return sink_state;
    endfunction

    function logic [31:0] stimulus_random();
      stimulus_state = xorshift(stimulus_state);
      return stimulus_state;
    endfunction

    function int stimulus_range(int low, int high);
      return low + int'(stimulus_random() % (high - low + 1));
    endfunction

    // ========================================================================
    // Signal source
    // ========================================================================

    function void add_satellite(int prn, real amplitude, int chip, logic [31:0] code_phase,
                                logic [31:0] code_step, logic [31:0] carr_step, int bit_epochs,
                                int bit_count);
      sat_code[satellites]       = ca_code(prn);
      sat_amplitude[satellites]  = amplitude;
      sat_chip[satellites]       = chip;
      sat_code_phase[satellites] = code_phase;
      sat_code_step[satellites]  = code_step;
      sat_carr_step[satellites]  = carr_step;
      sat_carr_phase[satellites] = '0;
      sat_data[satellites]       = 1;
      sat_bit_epochs[satellites] = bit_epochs;
      sat_bit_count[satellites]  = bit_count;
      satellites++;
    endfunction

    // Signal of one channel's satellite, delayed by the given 1/2048 chips.
    function void channel_satellite(int prn, real amplitude, int chip, int phase,
                                    logic [31:0] code_step, logic [31:0] carr_step,
                                    int delay, int bit_epochs = 0, int bit_count = 0);
      longint position;
      longint period;
      period   = longint'(CODE_LENGTH) << 32;
      position = (longint'(chip) << 32) + (longint'(phase) << 16) - (longint'(delay) << 21);
      position = ((position % period) + period) % period;
      add_satellite(prn, amplitude, int'(position >> 32), position[31:0], code_step, carr_step,
                    bit_epochs, bit_count);
    endfunction

    function real gaussian();
      real total;
      total = 0.0;
      for (int n = 0; n < 4; n++)
        total += real'(noise_random() % 65536) / 65536.0 - 0.5;
      return total * 1.7320508;
    endfunction

    function int quantize(real value);
      int level;
      level = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
      if (level > 7)
        level = 7;
      if (level < -8)
        level = -8;
      return level;
    endfunction

    function void signal_sample(output int i, output int q);
      real         in_phase;
      real         quadrature;
      real         angle;
      real         level;
      logic [32:0] advanced;
      in_phase   = noise_sigma > 0.0 ? noise_sigma * gaussian() : 0.0;
      quadrature = noise_sigma > 0.0 ? noise_sigma * gaussian() : 0.0;
      for (int s = 0; s < satellites; s++) begin
        angle      = 6.283185307179586 * real'(sat_carr_phase[s]) / 4294967296.0;
        level      = sat_amplitude[s] * sat_data[s] * chip_value(sat_code[s], sat_chip[s]);
        in_phase   += level * $cos(angle);
        quadrature += level * $sin(angle);
        sat_carr_phase[s] = sat_carr_phase[s] + sat_carr_step[s];
        advanced          = {1'b0, sat_code_phase[s]} + {1'b0, sat_code_step[s]};
        sat_code_phase[s] = advanced[31:0];
        if (advanced[32]) begin
          sat_chip[s]++;
          if (sat_chip[s] == CODE_LENGTH) begin
            sat_chip[s] = 0;
            if (sat_bit_epochs[s] > 0) begin
              sat_bit_count[s]++;
              if (sat_bit_count[s] >= sat_bit_epochs[s]) begin
                sat_bit_count[s] = 0;
                sat_data[s] = -sat_data[s];
              end
            end
          end
        end
      end
      i = quantize(in_phase);
      q = quantize(quadrature);
    endfunction

    // ========================================================================
    // Sample and sink drive, once a core clock
    // ========================================================================

    function void drive_sample();
      int i;
      int q;
      drive_valid = 1'b0;
      drive_i     = 4'(stimulus_random());
      drive_q     = 4'(stimulus_random());
      if (source == SOURCE_OFF)
        return;
      if (gap_countdown > 0)
        gap_countdown--;
      if (gap_countdown != 0)
        return;

      // one sample held back by a few clocks, counted among the accepted samples
      if (hold_clocks > 0 && next_sample_number() == hold_sample) begin
        gap_countdown = hold_clocks;
        hold_clocks   = 0;
        return;
      end
      gap_countdown = random_gaps ? next_random_gap() : sample_gap;
      if (source == SOURCE_SIGNAL) begin
        signal_sample(i, q);
      end else if (buffer_next < buffer_i.size()) begin
        i = buffer_i[buffer_next];
        q = buffer_q[buffer_next];
        buffer_next++;
      end else begin
        source = SOURCE_OFF;
        return;
      end
      drive_valid = 1'b1;
      drive_i     = 4'(i);
      drive_q     = 4'(q);
    endfunction

    virtual function int next_sample_number();
      return -1;
    endfunction

    function int next_random_gap();
      int choices [10] = '{1, 2, 3, 4, 4, 4, 5, 6, 9, 17};
      return choices[stimulus_random() % 10];
    endfunction

    // A released sink is ready from the edge numbered release_cycle on.
    function void drive_sink();
      case (sink)
        SINK_READY:   drive_ready = 1'b1;
        SINK_STALL:   drive_ready = 1'b0;
        SINK_RELEASE: drive_ready = cycle + 1 >= release_cycle;
        default:      drive_ready = (sink_random() % 100) >= sink_low_percent;
      endcase
    endfunction

    // ========================================================================
    // pclk-side reset checks
    // ========================================================================

    // The given edge of core_clk or pclk after a time, counted from 1, or -1 beyond the history
    function realtime edge_after(bit pclk_side, realtime after, int number);
      realtime times [$];
      int      count;
      times = pclk_side ? pclk_edge_times : core_edge_times;
      count = 0;
      foreach (times[n])
        if (times[n] > after) begin
          count++;
          if (count == number)
            return times[n];
        end
      return -1.0;
    endfunction

    function void pclk_edge();
      pclk_edge_times.push_back($realtime);
      if (pclk_edge_times.size() > EDGE_HISTORY)
        void'(pclk_edge_times.pop_front());
      if (trace && vif.apb_psel)
        $display("%0.1f ns pclk edge: penable %b pready %b pslverr %b, %0d edges since core reset", $realtime,
                 vif.apb_penable, vif.apb_pready, vif.apb_pslverr, vif.core_rst_n ? core_release_pclk_edges + 1 : 0);
      if (!vif.core_rst_n)
        core_release_pclk_edges = 0;
      else if (core_release_pclk_edges < 1000)
        core_release_pclk_edges++;

      if (!vif.presetn) begin
        apb_in_reset           = 1'b1;
        apb_release_pclk_edges = 0;
      end else if (apb_in_reset) begin
        apb_release_pclk_edges++;
        if (apb_release_pclk_edges > 2)
          apb_in_reset = 1'b0;
      end
      if (apb_in_reset && (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0))
        fail("apb_pready or apb_pslverr not 0 during APB reset or its release");
    endfunction

    // ========================================================================
    // APB transfers
    // ========================================================================

    task automatic apb_acquire();
      while (apb_busy)
        @(posedge vif.pclk);
      apb_busy = 1'b1;
    endtask

    function void apb_release();
      apb_busy = 1'b0;
    endfunction

    // APB inputs change 1 ns after a pclk edge, away from the edge the dut samples them on.
    // Reads drive read_strobes, normally 0, and with strobes set the inverse of the shadow.
    function void apb_setup(bit write, int addr, logic [31:0] data, logic [3:0] strobes);
      vif.apb_psel    = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = write;
      vif.apb_paddr   = 12'(addr);
      vif.apb_pwdata  = write ? data : read_strobes != 4'h0 ? ~shadow[(addr >> 2) & 1023] : stimulus_random();
      vif.apb_pstrb   = write ? strobes : read_strobes;
      vif.apb_pprot   = 3'(stimulus_random());
    endfunction

    function void apb_access();
      vif.apb_penable = 1'b1;
    endfunction

    function void apb_idle();
      vif.apb_psel    = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = 1'b0;
      vif.apb_paddr   = 12'(stimulus_random());
    endfunction

    task automatic pclk_drive_point();
      @(posedge vif.pclk);
      #(1.0);
    endtask

    // Setup phase at the next pclk edge, access phase from the one after. Waits counts the
    // access cycles with apb_pready at 0.
    task automatic apb_transfer(bit write, int addr, logic [31:0] data, logic [3:0] strobes,
                                output logic [31:0] read_data, output bit error, output int waits);
      pclk_drive_point();
      apb_setup(write, addr, data, strobes);
      pclk_drive_point();
      apb_access();
      waits = 0;
      forever begin
        @(posedge vif.pclk);
        if (vif.apb_pready === 1'b1)
          break;
        if (vif.apb_pready !== 1'b0)
          fail($sformatf("apb_pready unknown, address %h", addr));
        waits++;
        if (waits >= APB_TIMEOUT) begin
          fail($sformatf("APB transfer to %h not completed after %0d cycles", addr, waits));
          break;
        end
      end
      read_data = vif.apb_prdata;
      error     = vif.apb_pslverr === 1'b1;
      if (vif.apb_pslverr !== 1'b0 && vif.apb_pslverr !== 1'b1)
        fail($sformatf("apb_pslverr unknown, address %h", addr));
      if (trace)
        $display("%0.1f ns APB %s %h data %h pslverr %0d after %0d waits", $realtime,
                 write ? "write" : "read", addr, write ? data : read_data, error, waits);
      if (error && !write && read_data !== '0)
        fail($sformatf("read of %h with error returned %h", addr, read_data));
      #(1.0);
      apb_idle();
    endtask

    // Waits for the end of a transfer whose access phase the caller started by hand.
    task automatic apb_complete(string what, output bit error, output int waits);
      waits = 0;
      forever begin
        @(posedge vif.pclk);
        if (vif.apb_pready === 1'b1)
          break;
        if (++waits >= APB_TIMEOUT) begin
          fail($sformatf("%s: no apb_pready", what));
          break;
        end
      end
      error = vif.apb_pslverr === 1'b1;
      if (error && !vif.apb_pwrite && vif.apb_prdata !== '0)
        fail($sformatf("%s: read of %h with error returned %h", what, vif.apb_paddr, vif.apb_prdata));
      #(1.0);
      apb_idle();
    endtask

    // ========================================================================
    // Register shadow
    // ========================================================================

    function logic [31:0] strobe_mask(logic [3:0] strobes);
      return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    endfunction

    // CODE_START.CHIP above 1022 is taken as 1022, and either form may read back.
    function bit clamped_chip(int addr, logic [31:0] value);
      logic [31:0] written;
      written = shadow[(addr >> 2) & 1023];
      return (addr & 'hFFC) >= CHANNEL_BASE && ((addr & 'hFFC) - CHANNEL_BASE) % CHANNEL_STRIDE == CODE_START &&
             written[9:0] == 10'd1023 && value == {written[31:10], 10'd1022};
    endfunction

    task automatic reg_write(int addr, logic [31:0] data, logic [3:0] strobes = 4'hF);
      logic [31:0] mask;
      logic [31:0] read_data;
      reg_kind_e   kind;
      bit          error;
      int          waits;
      kind = reg_kind(addr, num_channels, mask);
      apb_acquire();
      apb_transfer(1'b1, addr, data, strobes, read_data, error, waits);
      apb_release();
      if (error != (kind != REG_RW))
        fail($sformatf("write %h to %h: pslverr %0d, expected %0d", data, addr, error, kind != REG_RW));
      if (!error && kind == REG_RW)
        apply_write(addr, (shadow[(addr >> 2) & 1023] & ~strobe_mask(strobes)) |
                          (data & strobe_mask(strobes) & mask));
    endtask

    task automatic reg_read(int addr, output logic [31:0] value);
      logic [31:0] mask;
      reg_kind_e   kind;
      bit          error;
      int          waits;
      kind = reg_kind(addr, num_channels, mask);
      apb_acquire();
      apb_transfer(1'b0, addr, '0, 4'h0, value, error, waits);
      apb_release();
      if (error != (kind == REG_UNMAPPED))
        fail($sformatf("read of %h: pslverr %0d, expected %0d", addr, error, kind == REG_UNMAPPED));
      if (kind == REG_RW && value !== shadow[(addr >> 2) & 1023] && !clamped_chip(addr, value))
        fail($sformatf("read of %h gave %h, expected %h", addr, value, shadow[(addr >> 2) & 1023]));
    endtask

    task automatic reg_expect(int addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
      logic [31:0] value;
      reg_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
    endtask

    function channel_ref current(int channel);
      return sessions[channel][sessions[channel].size() - 1];
    endfunction

    // Follow one write that the dut made: enables open a reference, live settings reach it.
    function void apply_write(int addr, logic [31:0] value);
      int          word;
      int          channel;
      int          offset;
      logic [31:0] previous;
      logic [31:0] code_start;
      int          prn;
      channel_ref  s;
      word     = (addr >> 2) & 1023;
      previous = shadow[word];
      shadow[word] = value;
      if ((addr & 'hFFC) < CHANNEL_BASE)
        return;
      channel = ((addr & 'hFFC) - CHANNEL_BASE) / CHANNEL_STRIDE;
      offset  = ((addr & 'hFFC) - CHANNEL_BASE) % CHANNEL_STRIDE;
      s = sessions[channel].size() > 0 ? current(channel) : null;
      if (offset == CH_CTRL && value[0] && !previous[0]) begin
        code_start = shadow[word + (CODE_START >> 2)];
        prn = int'(value[12:8]) + 1;
        s = new(channel, sessions_opened, prn, code_start);
        s.enable_cycle = cycle;
        if (trace)
          $display("%0.1f ns %s starts at chip %0d phase %h, PRN %0d", $realtime, s.name(), s.chip,
                   s.code_phase, s.prn);
        sessions_opened++;
        sessions[channel].push_back(s);
        load_live_settings(s);
        return;
      end
      if (s == null || s.stopped)
        return;
      if (offset == CH_CTRL && !value[0]) begin
        s.stopped = 1'b1;
        s.running = 1'b0;
        return;
      end
      load_live_settings(s);

      // A shorter interval than the epochs already counted ends the open interval at once.
      if (offset == CH_CTRL && s.running && s.open_epochs >= s.interval_epochs) begin
        s.interval_end_sample.push_back(s.samples - 1);
        s.interval_end_cycle.push_back(cycle);
        s.intervals++;
        s.open_epochs = 0;
        interval_ended(s);
      end
    endfunction

    virtual function void interval_ended(channel_ref s);
    endfunction

    function void load_live_settings(channel_ref s);
      int          base;
      logic [31:0] taps;
      base = channel_addr(s.channel, 0) >> 2;
      s.carr_freq       = shadow[base + (CARR_FREQ >> 2)];
      s.code_freq       = shadow[base + (CODE_FREQ >> 2)];
      s.interval_epochs = int'(shadow[base][23:16]) + 1;
      for (int t = 0; t < TAPS; t += 2) begin
        taps = shadow[base + (TAP01 >> 2) + t / 2];
        s.offset[t]     = sext13(int'(taps[12:0]));
        s.offset[t + 1] = sext13(int'(taps[28:16]));
      end
    endfunction

    function metric_config_t metric_now();
      metric_config_t config_now;
      config_now.control = shadow[METRIC_CTRL_ADDR >> 2];
      config_now.min_prompt  = shadow[MIN_PROMPT_ADDR >> 2];
      for (int k = 0; k < PAIRS; k++) begin
        config_now.taps[k] = shadow[pair_addr(k, 'h0) >> 2];
        config_now.diff[k] = shadow[pair_addr(k, 'h4) >> 2];
        config_now.sum[k]  = shadow[pair_addr(k, 'h8) >> 2];
      end
      return config_now;
    endfunction

    // ========================================================================
    // Channel and metric set-up
    // ========================================================================

    task automatic channel_setup(int channel, int prn, logic [31:0] carr_freq, logic [31:0] code_freq,
                                 int start_chip, int start_phase, int offsets [TAPS], int interval_epochs);
      reg_write(channel_addr(channel, CARR_FREQ), carr_freq);
      reg_write(channel_addr(channel, CODE_FREQ), code_freq);
      reg_write(channel_addr(channel, CODE_START), {16'(start_phase), 6'h00, 10'(start_chip)});
      for (int t = 0; t < TAPS; t += 2)
        reg_write(channel_addr(channel, TAP01 + 2 * t), {3'b000, 13'(offsets[t + 1]), 3'b000, 13'(offsets[t])});
      reg_write(channel_addr(channel, CH_CTRL), {8'h00, 8'(interval_epochs - 1), 3'b000, 5'(prn - 1), 8'h00});
    endtask

    task automatic channel_enable(int channel);
      reg_write(channel_addr(channel, CH_CTRL), shadow[channel_addr(channel, CH_CTRL) >> 2] | 32'h1);
    endtask

    task automatic channel_disable(int channel);
      reg_write(channel_addr(channel, CH_CTRL), shadow[channel_addr(channel, CH_CTRL) >> 2] & ~32'h1);
    endtask

    // Samples stay off until every named channel has finished its scrub and any drain.
    task automatic wait_scrub(int first, int last);
      logic [31:0] status;
      channel_ref  s;
      longint      settled;
      for (int c = first; c <= last; c++) begin
        s = current(c);
        settled = s.enable_cycle + 520;
        forever begin
          reg_read(channel_addr(c, STATUS), status);
          if (status[0] !== 1'b1)
            fail($sformatf("channel %0d STATUS %h does not show it enabled", c, status));
          if (status[2])
            settled = cycle + 520;
          if (!status[1] && !status[2] && cycle >= settled)
            break;
          if (cycle > s.enable_cycle + 200000) begin
            fail($sformatf("channel %0d still scrubbing or draining, STATUS %h", c, status));
            break;
          end
          wait_cycles(40);
        end
        s.scrubbing = 1'b0;
        s.running   = 1'b1;
      end
    endtask

    task automatic metric_setup(bit enable, int prompt_tap, int min_prompt);
      reg_write(MIN_PROMPT_ADDR, min_prompt);
      reg_write(METRIC_CTRL_ADDR, {20'h0, 4'(prompt_tap), 7'h00, enable});
    endtask

    task automatic pair_setup(int pair, bit enable, int early, int late, int diff_expect,
                              int diff_thresh, int sum_expect, int sum_thresh);
      reg_write(pair_addr(pair, 'h0), {enable, 19'h0, 4'(late), 4'h0, 4'(early)});
      reg_write(pair_addr(pair, 'h4), {16'(diff_thresh), 16'(diff_expect)});
      reg_write(pair_addr(pair, 'h8), {16'(sum_thresh), 16'(sum_expect)});
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    // Long waits are timed rather than counted edge by edge, which keeps the simulator's event
    // queue short.
    task automatic wait_cycles(int count);
      #(count * core_period);
    endtask

    task automatic samples_on();
      gap_countdown = 0;
      source = SOURCE_SIGNAL;
    endtask

    task automatic samples_off();
      source = SOURCE_OFF;
      wait_cycles(12);
    endtask

    task automatic wait_source_off();
      while (source != SOURCE_OFF)
        wait_cycles(4);
      wait_cycles(12);
    endtask

    task automatic play_buffer();
      buffer_next   = 0;
      gap_countdown = 0;
      source        = SOURCE_BUFFER;
      wait_source_off();
    endtask

    // The stream is quiet once dump_valid has stayed 0 for the given number of cycles.
    task automatic wait_stream_quiet(int quiet = 400, int limit = 400000);
      longint start;
      start = cycle;
      while (cycle - last_valid_cycle < quiet) begin
        wait_cycles(16);
        if (cycle - start > limit) begin
          fail("stream did not go quiet");
          break;
        end
      end
    endtask

    task automatic wait_epochs(int channel, int count);
      while (current(channel).epochs < count)
        wait_cycles(32);
    endtask

    task automatic wait_bin_records(int channel, int count);
      while (current(channel).bin_records.size() < count)
        wait_cycles(32);
    endtask

  endclass
