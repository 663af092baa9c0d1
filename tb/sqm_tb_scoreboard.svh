// ============================================================================
// sqm_tb_scoreboard.svh
// Stream monitor, sample reference and record checks
// ============================================================================

  localparam int COPY_MARGIN     = 8;
  localparam int PRIORITY_MARGIN = `SQM_TB_PRIORITY_MARGIN;
  localparam int RELEASE_EDGES   = `SQM_TB_RELEASE_EDGES;

  // Inside a record each word is ready a few clocks after the one before, so no word may keep a
  // ready sink waiting for as long as a whole bin record takes at one word a clock.
  localparam int STALL_LIMIT     = BIN_LENGTH + 1;

  class sqm_scoreboard extends sqm_driver;

    // sample acceptance
    bit          have_accepted;
    longint      last_accept_cycle;
    int          sample_skips;
    int          accepted_total;
    longint      accept_cycle [$];

    // record assembly
    bit          record_open;
    int          record_type;
    int          record_channel;
    int          record_length;
    int          record_number;
    channel_ref  record_session;
    logic [31:0] record_words [$];
    int          record_limits [$];
    bit          record_cut_allowed;
    bit          header_expected;
    int          records_cut;
    int          records_done [3];
    bit          held_valid;
    longint      held_since;
    logic [31:0] held_data;
    logic        held_first;
    logic        held_last;

    // stalls inside a record
    bit          watch_stalls;
    int          ready_gap;
    bit          stream_stuck;

    longint      header_cycle;
    longint      other_header_cycle [$];
    int          other_header_type [$];
    int          other_header_channel [$];

    bit          golden_capture;
    logic [31:0] golden_words [MAX_CHANNELS][$];

    function new(virtual sqm_bench_if vif);
      super.new(vif);
      have_accepted      = 1'b0;
      last_accept_cycle  = 0;
      sample_skips       = 0;
      accepted_total     = 0;
      record_open        = 1'b0;
      record_type        = 0;
      record_channel     = 0;
      record_length      = 0;
      record_number      = 0;
      record_session     = null;
      record_cut_allowed = 1'b0;
      header_expected    = 1'b0;
      records_cut        = 0;
      records_done       = '{0, 0, 0};
      held_valid         = 1'b0;
      held_since         = 0;
      watch_stalls       = 1'b0;
      ready_gap          = 0;
      stream_stuck       = 1'b0;
      header_cycle       = 0;
      golden_capture     = 1'b0;
    endfunction

    // ========================================================================
    // Core clock edge
    // ========================================================================

    function void core_edge();
      core_edge_times.push_back($realtime);
      if (core_edge_times.size() > EDGE_HISTORY)
        void'(core_edge_times.pop_front());
      cycle++;
      edge_period = $realtime - edge_time;
      edge_time   = $realtime;
      if (!vif.core_rst_n) begin
        core_in_reset      = 1'b1;
        core_release_edges = 0;
      end else if (core_in_reset) begin
        core_release_edges++;
        if (core_release_edges > RELEASE_EDGES) begin
          core_in_reset      = 1'b0;
          core_release_cycle = cycle;
        end
      end
      monitor_stream();
      take_sample();
      drive_sample();
      drive_sink();
    endfunction

    // Every core-domain register returns to 0 and every channel stops.
    function void core_reset_model();
      foreach (shadow[w])
        shadow[w] = '0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        refresh_count[c] = 0;
        foreach (sessions[c][n]) begin
          if (!sessions[c][n].stopped)
            sessions[c][n].cut_by_reset = 1'b1;
          sessions[c][n].stopped = 1'b1;
          sessions[c][n].running = 1'b0;
        end
      end
      have_accepted      = 1'b0;
      sample_skips       = 0;
      record_cut_allowed = record_open;
      header_expected    = 1'b1;
    endfunction

    // ========================================================================
    // Stream monitor
    // ========================================================================

    function void monitor_stream();
      if (core_in_reset) begin
        if (vif.dump_valid !== 1'b0)
          fail("dump_valid is not 0 during core reset or its release");
        held_valid = 1'b0;
        return;
      end

      // handshake hold
      if (held_valid) begin
        if (vif.dump_valid !== 1'b1)
          fail("dump_valid fell while the sink was not ready");
        else if (vif.dump_data !== held_data || vif.dump_first !== held_first || vif.dump_last !== held_last)
          fail($sformatf("stream word changed while not accepted: %h -> %h", held_data, vif.dump_data));
      end
      if (vif.dump_valid !== 1'b0)
        last_valid_cycle = cycle;
      if (!held_valid)
        held_since = cycle;
      held_valid = vif.dump_valid === 1'b1 && vif.dump_ready === 1'b0;
      held_data  = vif.dump_data;
      held_first = vif.dump_first;
      held_last  = vif.dump_last;

      // ready sink left waiting inside a record
      if (watch_stalls && vif.dump_ready === 1'b1) begin
        ready_gap = vif.dump_valid === 1'b1 || !record_open || record_cut_allowed ? 0 : ready_gap + 1;
        if (ready_gap == STALL_LIMIT && !stream_stuck) begin
          fail($sformatf("stream offered no word for %0d clocks with dump_ready at 1, after word %0d of %0d of a type %0d record of channel %0d",
                         STALL_LIMIT, record_words.size() - 1, record_length, record_type, record_channel));
          stream_stuck = 1'b1;
        end
      end

      if (vif.dump_valid === 1'b1 && vif.dump_ready === 1'b1)
        stream_word(vif.dump_data, vif.dump_first, vif.dump_last);
      else if (vif.dump_valid !== 1'b0 && vif.dump_valid !== 1'b1)
        fail("dump_valid is unknown");
    endfunction

    function void stream_word(logic [31:0] word, logic first, logic last);
      if ($isunknown({word, first, last}))
        fail($sformatf("unknown bits in stream word %h", word));

      if (header_expected && first !== 1'b1)
        fail($sformatf("first word after core reset is not a header: %h", word));
      header_expected = 1'b0;

      if (first === 1'b1) begin
        if (record_open) begin
          if (record_cut_allowed)
            records_cut++;
          else
            fail($sformatf("record type %0d of channel %0d cut after %0d of %0d words without a reset",
                           record_type, record_channel, record_words.size() - 1, record_length));
        end
        record_cut_allowed = 1'b0;
        open_record(word);
        if (record_open && last === 1'b1)
          fail("dump_last set on a header");
        return;
      end

      if (!record_open) begin
        fail($sformatf("payload word %h outside a record", word));
        return;
      end
      record_words.push_back(word);
      record_limits.push_back(record_session == null ? 0 : record_session.samples);
      if (record_words.size() - 1 == record_length) begin
        if (last !== 1'b1)
          fail($sformatf("dump_last missing on word %0d of a type %0d record", record_length, record_type));
        close_record();
      end else if (last === 1'b1) begin
        fail($sformatf("dump_last on word %0d of %0d, type %0d channel %0d",
                       record_words.size() - 1, record_length, record_type, record_channel));
        record_open = 1'b0;
      end
    endfunction

    function void open_record(logic [31:0] header);
      int expected_length [3] = '{DUMP_LENGTH, RATIO_LENGTH, BIN_LENGTH};
      record_open    = 1'b0;
      record_type    = int'(header[31:30]);
      record_channel = int'(header[29:26]);
      record_length  = int'(header[25:16]);
      record_number  = int'(header[15:0]);
      if (record_type > TYPE_BIN) begin
        fail($sformatf("header %h has type 3", header));
        return;
      end
      if (record_length != expected_length[record_type]) begin
        fail($sformatf("header %h: length %0d for type %0d", header, record_length, record_type));
        return;
      end
      if (record_channel >= num_channels) begin
        fail($sformatf("header %h names channel %0d", header, record_channel));
        return;
      end
      if (trace)
        $display("%0.1f ns record header %h", $realtime, header);
      header_cycle = held_since;
      if (record_type != TYPE_DUMP) begin
        other_header_cycle.push_back(held_since);
        other_header_type.push_back(record_type);
        other_header_channel.push_back(record_channel);
        if (other_header_cycle.size() > 256) begin
          void'(other_header_cycle.pop_front());
          void'(other_header_type.pop_front());
          void'(other_header_channel.pop_front());
        end
      end
      record_session = route(record_channel, record_type);
      record_words.delete();
      record_limits.delete();
      record_words.push_back(header);
      record_limits.push_back(record_session == null ? 0 : record_session.samples);
      record_open = 1'b1;
    endfunction

    // Records of a new enable cannot appear before its first epoch or interval has ended.
    function channel_ref route(int channel, int kind);
      channel_ref latest;
      int         count;
      count = sessions[channel].size();
      if (count == 0) begin
        fail($sformatf("record of type %0d from channel %0d, which was never enabled", kind, channel));
        return null;
      end
      latest = sessions[channel][count - 1];
      if (count > 1 && (kind == TYPE_BIN ? latest.intervals == 0 : latest.epochs == 0))
        return sessions[channel][count - 2];
      return latest;
    endfunction

    function void close_record();
      record_open = 1'b0;
      records_done[record_type]++;
      if (golden_capture && record_type != TYPE_BIN)
        foreach (record_words[n])
          golden_words[record_channel].push_back(record_words[n]);
      if (record_session == null)
        return;
      case (record_type)
        TYPE_DUMP:  check_dump(record_session);
        TYPE_RATIO: check_ratio(record_session);
        default:    store_bin(record_session);
      endcase
    endfunction

    // ========================================================================
    // Sample acceptance and reference
    // ========================================================================

    function void take_sample();
      channel_ref s;
      int         i;
      int         q;
      bit         epoch_end;
      bit         interval_end;
      int         prompt_tap;
      bit         metric_on;

      if (vif.smp_valid !== 1'b1 || core_in_reset)
        return;
      if (have_accepted && cycle - last_accept_cycle < 4) begin
        sample_skips++;
        return;
      end
      have_accepted     = 1'b1;
      last_accept_cycle = cycle;
      accept_cycle.push_back(cycle);
      accepted_total++;

      i          = int'($signed(vif.smp_i));
      q          = int'($signed(vif.smp_q));
      prompt_tap = int'(shadow[METRIC_CTRL_ADDR >> 2][11:8]);
      metric_on  = shadow[METRIC_CTRL_ADDR >> 2][0];
      for (int c = 0; c < num_channels; c++) begin
        if (sessions[c].size() == 0)
          continue;
        s = current(c);
        if (s.stopped)
          continue;
        if (s.scrubbing) begin
          fail($sformatf("bench drove a sample while %s may still scrub", s.name()));
          continue;
        end
        if (s.samples == 0)
          s.first_sample = accepted_total - 1;
        epoch_end = s.take(i, q, prompt_tap, metric_on, cycle, interval_end);
        if (trace && epoch_end)
          $display("%0.1f ns %s: epoch %0d ends at sample %0d%s", $realtime, s.name(), s.epochs - 1,
                   s.samples - 1, interval_end ? ", interval ends" : "");
        if (interval_end)
          interval_ended(s);

        // A sample that is not binned lends its window to the refresh pointer, whose top bit
        // picks the memory half. Each time the pointer enters the other half, the chosen
        // channel's next sample comes a clock late, so a top bit that followed the clock's
        // parity would stay in one half.
        if (!s.last_binned) begin
          refresh_count[c]++;
          if (c == half_gap_channel && refresh_count[c] % 128 == 0)
            gap_countdown++;
        end
        if ((epoch_end && stop_at_epoch_end[c]) || (interval_end && stop_at_interval_end[c])) begin
          stop_at_epoch_end[c]    = 1'b0;
          stop_at_interval_end[c] = 1'b0;
          source                  = SOURCE_OFF;
        end
      end
    endfunction

    // The sample driven now is taken at the next edge, after every sample driven before it.
    virtual function int next_sample_number();
      return accepted_total;
    endfunction

    // A drain still running when the next interval ends stops binning. BIN_DROP is read once
    // that drain's record is out, and until then later epoch ends are held back, since the next
    // interval counts its epochs only from the sample at which binning resumes.
    virtual function void interval_ended(channel_ref s);
      int ended;
      ended = s.intervals - 1;
      if (ended >= 1 && (s.bin_records.size() < ended ||
                         s.bin_records[ended - 1].done_cycle > s.interval_end_cycle[ended])) begin
        s.overdue_interval.push_back(ended);
        s.intervals_held = 1'b1;
      end
    endfunction

    // ========================================================================
    // Dump and ratio records
    // ========================================================================

    function int epoch_of(int number, int after);
      return after + 1 + ((number - (after + 1)) & 'hFFFF);
    endfunction

    function void check_dump(channel_ref s);
      int epoch;
      int expected;
      int bad;
      epoch = epoch_of(record_number, s.last_dump_epoch);
      if (epoch >= s.epochs) begin
        fail($sformatf("%s: dump record %0d repeats an epoch or precedes its end (%0d ended, last dump %0d)",
                       s.name(), record_number, s.epochs, s.last_dump_epoch));
        return;
      end

      bad = 0;
      for (int t = 0; t < TAPS; t++) begin
        expected = sext24(int'(s.dump_i[epoch][t]));
        if (record_words[1 + 2 * t] !== 32'(expected)) begin
          if (bad == 0)
            fail($sformatf("%s: dump of epoch %0d, tap %0d I sum %h, expected %h",
                           s.name(), epoch, t, record_words[1 + 2 * t], 32'(expected)));
          bad++;
        end
        expected = sext24(int'(s.dump_q[epoch][t]));
        if (record_words[2 + 2 * t] !== 32'(expected)) begin
          if (bad == 0)
            fail($sformatf("%s: dump of epoch %0d, tap %0d Q sum %h, expected %h",
                           s.name(), epoch, t, record_words[2 + 2 * t], 32'(expected)));
          bad++;
        end
      end
      s.dump_matched[epoch] = bad == 0;

      for (int k = s.last_dump_epoch + 1; k < epoch; k++)
        check_skip(s, k);
      if (s.last_dump_epoch >= 0 &&
          s.dump_done_cycle[s.last_dump_epoch] > s.epoch_end_cycle[epoch] + COPY_MARGIN)
        fail($sformatf("%s: epoch %0d was copied at cycle %0d while the dump of epoch %0d was sent only at %0d",
                       s.name(), epoch, s.epoch_end_cycle[epoch], s.last_dump_epoch,
                       s.dump_done_cycle[s.last_dump_epoch]));
      check_priority(s, epoch);
      s.dumps_skipped += epoch - s.last_dump_epoch - 1;
      s.dumps_received++;
      s.last_dump_epoch = epoch;
      s.dump_done_cycle[epoch] = cycle;
    endfunction

    // No ratio or bin header may be offered while a dump record waits. A header offered before
    // the dump was raised holds until the sink takes it.
    function void check_priority(channel_ref s, int epoch);
      longint waiting;
      waiting = s.epoch_end_cycle[epoch] + PRIORITY_MARGIN;
      foreach (other_header_cycle[n])
        if (other_header_cycle[n] > waiting && other_header_cycle[n] < header_cycle)
          fail($sformatf("%s: type %0d record of channel %0d started at cycle %0d while the dump of epoch %0d waited from %0d",
                         s.name(), other_header_type[n], other_header_channel[n], other_header_cycle[n],
                         epoch, s.epoch_end_cycle[epoch]));
    endfunction

    // A copy may be skipped only while the last dump is unsent or, with ratios on, unread.
    function void check_skip(channel_ref s, int epoch);
      int     pending;
      longint released;
      pending = s.last_dump_epoch;
      if (pending < 0) begin
        fail($sformatf("%s: dump of epoch %0d skipped with no dump pending", s.name(), epoch));
        return;
      end
      released = s.dump_done_cycle[pending];
      if (s.epoch_metric_on[pending]) begin
        if (s.ratio_done_cycle[pending] < 0)
          return;
        if (s.ratio_done_cycle[pending] > released)
          released = s.ratio_done_cycle[pending];
      end
      if (released < s.epoch_end_cycle[epoch])
        fail($sformatf("%s: dump of epoch %0d skipped at cycle %0d, but epoch %0d had been sent at %0d",
                       s.name(), epoch, s.epoch_end_cycle[epoch], pending, released));
    endfunction

    function void check_ratio(channel_ref s);
      logic [RATIO_LENGTH-1:0][31:0] expected;
      string names [RATIO_LENGTH] = '{"prompt", "pair 0", "pair 1", "pair 2", "pair 3", "pair 4", "flags"};
      int epoch;
      epoch = epoch_of(record_number, s.last_ratio_epoch);
      if (epoch >= s.epochs || s.dump_done_cycle[epoch] < 0) begin
        fail($sformatf("%s: ratio record %0d without its dump record before it", s.name(), record_number));
        return;
      end
      if (!s.epoch_metric_on[epoch])
        fail($sformatf("%s: ratio record for epoch %0d, which ended with the metric off", s.name(), epoch));
      ratio_payload(s.dump_i[epoch], metric_now(), expected);
      for (int w = 0; w < RATIO_LENGTH; w++)
        if (record_words[1 + w] !== expected[w])
          fail($sformatf("%s: ratio of epoch %0d, %s word %h, expected %h",
                         s.name(), epoch, names[w], record_words[1 + w], expected[w]));
      s.last_ratio_epoch = epoch;
      s.ratio_done_cycle[epoch] = cycle;
    endfunction

    // ========================================================================
    // Bin records
    // ========================================================================

    function void store_bin(channel_ref s);
      bin_record r;
      int        interval;
      interval = s.bin_records.size();
      if (record_number != (interval & 'hFFFF))
        fail($sformatf("%s: bin record %0d, expected interval %0d", s.name(), record_number, interval));
      if (interval >= s.intervals) begin
        fail($sformatf("%s: bin record for interval %0d before that interval ended", s.name(), interval));
        return;
      end
      r = new;
      r.number          = interval;
      r.done_cycle      = cycle;
      r.samples_at_done = s.samples;
      for (int a = 0; a < BIN_WORDS; a++) begin
        r.word[a]  = record_words[1 + a];
        r.limit[a] = record_limits[1 + a];
        if (record_words[1 + a][31:26] !== {6{record_words[1 + a][25]}})
          fail($sformatf("%s: bin word %0d of interval %0d is %h, not a sign-extended 26-bit sum",
                         s.name(), a, interval, record_words[1 + a]));
      end
      s.bin_records.push_back(r);
    endfunction

    function int bin_sum(channel_ref s, int a, int start, int from, int below);
      int sum;
      sum = start;
      for (int p = from; p < s.word_sample[a].size() && s.word_sample[a][p] < below; p++)
        if (!s.dropped(s.word_sample[a][p]))
          sum += s.word_value[a][p];
      return sum;
    endfunction

    function void check_bins(channel_ref s);
      settle_splits(s);
      void'(bin_mismatches(s, s.bin_records.size() - 1, 1'b0));
      s.bins_checked = 1'b1;
    endfunction

    // Word a of record n holds the samples from where record n-1 stopped up to some sample
    // between the end of interval n and the word's transfer; the earliest such end is kept.
    // Records after the given one are left out, and a quiet count reports nothing.
    function int bin_mismatches(channel_ref s, int last, bit quiet);
      int        cursor [BIN_WORDS];
      int        total  [BIN_WORDS];
      int        next   [BIN_WORDS];
      int        low;
      int        high;
      int        sum;
      int        target;
      int        p;
      int        found;
      int        bad;
      int        wrong;
      bin_record r;
      for (int a = 0; a < BIN_WORDS; a++) begin
        cursor[a] = 0;
        total[a]  = 0;
        next[a]   = 0;
      end
      wrong = 0;
      for (int n = 0; n <= last && n < s.bin_records.size(); n++) begin
        r   = s.bin_records[n];
        bad = 0;
        for (int a = 0; a < BIN_WORDS; a++) begin
          low = s.interval_end_sample[n] + 1;
          if (cursor[a] > low)
            low = cursor[a];
          high = r.limit[a];
          if (high < low) begin
            if (bad == 0 && !quiet)
              fail($sformatf("%s: bin word %0d of interval %0d sent before the interval could close",
                             s.name(), a, n));
            bad++;
            continue;
          end

          // samples that must be in this word, then the ones that may be
          target = total[a] + int'($signed(r.word[a][25:0]));
          sum    = total[a];
          p      = next[a];
          while (p < s.word_sample[a].size() && s.word_sample[a][p] < low) begin
            if (!s.dropped(s.word_sample[a][p]))
              sum += s.word_value[a][p];
            p++;
          end
          found = sum == target ? low : -1;
          while (found < 0 && p < s.word_sample[a].size() && s.word_sample[a][p] < high) begin
            if (!s.dropped(s.word_sample[a][p]))
              sum += s.word_value[a][p];
            p++;
            if (sum == target)
              found = s.word_sample[a][p - 1] + 1;
          end

          // on a mismatch the next record starts from the earliest possible end
          if (found < 0) begin
            if (bad == 0 && !quiet)
              fail($sformatf("%s: bin word %0d of interval %0d is %0d; samples up to %0d give %0d, up to %0d give %0d",
                             s.name(), a, n, int'($signed(r.word[a][25:0])), low,
                             bin_sum(s, a, total[a], next[a], low) - total[a], high, sum - total[a]));
            bad++;
            target = bin_sum(s, a, total[a], next[a], low);
            found  = low;
            p      = next[a];
            while (p < s.word_sample[a].size() && s.word_sample[a][p] < low)
              p++;
          end
          cursor[a] = found;
          total[a]  = target;
          next[a]   = p;
        end
        if (bad > 1 && !quiet)
          fail($sformatf("%s: %0d bin words of interval %0d wrong", s.name(), bad, n));
        wrong += bad;
      end
      return wrong;
    endfunction

    // Of each pair of stops around one epoch end, the first takes the least count that the bin
    // records agree with. A first stop that takes in the epoch's last sample is no such count:
    // the interval that opens after that sample cannot end with its epoch. It is tried last and
    // reported, so that a design that ends the interval all the same is named for it.
    function void settle_splits(channel_ref s);
      int first;
      int total;
      int last;
      int pick;
      int count;
      foreach (s.split_drop[k]) begin
        first = s.split_drop[k];
        total = s.drop_count[first] + s.drop_count[first + 1];
        last  = s.split_interval[k] + 1;
        pick  = -1;
        for (count = s.split_least[k]; count <= s.split_most[k] && pick < 0; count++) begin
          s.drop_count[first]     = count;
          s.drop_count[first + 1] = total - count;
          if (bin_mismatches(s, last, 1'b1) == 0)
            pick = count;
        end
        if (pick < 0 && s.split_dropped[k] >= 0) begin
          s.drop_count[first]     = s.split_dropped[k];
          s.drop_count[first + 1] = total - s.split_dropped[k];
          if (bin_mismatches(s, last, 1'b1) == 0) begin
            pick = s.split_dropped[k];
            fail($sformatf("%s: sample %0d, the last of epoch %0d, was not binned, yet interval %0d ended with that epoch; binning then stopped again up to sample %0d",
                           s.name(), s.drop_first[first] + pick - 1, s.split_epoch[k], s.split_interval[k],
                           s.drop_first[first + 1] + total - pick - 1));
          end
        end
        if (pick < 0) begin
          fail($sformatf("%s: no split of the %0d samples dropped around the end of epoch %0d agrees with the bin records",
                         s.name(), total, s.split_epoch[k]));
          pick = s.split_least[k] <= s.split_most[k] ? s.split_least[k] : 0;
        end
        s.drop_count[first]     = pick;
        s.drop_count[first + 1] = total - pick;
      end
    endfunction

    // ========================================================================
    // Overdue drains
    // ========================================================================

    // The stages from a bin memory to the port hold far fewer words than this, so a drain has
    // not finished before this many words from the end of its record were taken.
    localparam int DRAIN_STAGE_WORDS = 16;

    // After the late drain's record is out, BIN_DROP tells how many samples followed the
    // interval end unbinned, and STATUS whether binning has stopped again since.
    task automatic follow_bin_drops();
      channel_ref  s;
      int          interval;
      logic [31:0] value;
      logic [31:0] status;
      forever begin
        wait_cycles(16);
        for (int c = 0; c < num_channels; c++) begin
          if (sessions[c].size() == 0)
            continue;
          s = current(c);
          if (s.overdue_interval.size() == 0)
            continue;
          if (s.stopped) begin
            s.overdue_interval.delete();
            continue;
          end
          interval = s.overdue_interval[0];
          if (s.bin_records.size() < interval || cycle < s.bin_records[interval - 1].done_cycle + 40)
            continue;
          reg_read(channel_addr(c, BIN_DROP), value);
          reg_read(channel_addr(c, STATUS), status);
          void'(s.overdue_interval.pop_front());
          if (s.stopped || current(c) != s)
            continue;
          if (int'(value[15:0]) < s.bin_drop_read) begin
            fail($sformatf("%s: BIN_DROP fell to %0d", s.name(), value[15:0]));
            s.bin_drop_read = int'(value[15:0]);
            reopen_intervals(s, s.interval_end_sample[interval] + 1);
          end else if (s.split_open) begin
            settle_stops(s, interval, int'(value[15:0]), status[3]);
          end else if (status[3]) begin
            second_stop(s, interval, int'(value[15:0]));
          end else begin
            resume_binning(s, interval, int'(value[15:0]));
          end
        end
      end
    endtask

    // Binning resumes at most two samples after the one taken with the drain's last transfer.
    function int latest_resume(channel_ref s, int interval);
      return s.bin_records[interval - 1].samples_at_done + 2;
    endfunction

    function int earliest_resume(channel_ref s, int interval);
      int earliest;
      earliest = s.bin_records[interval - 1].limit[BIN_WORDS - DRAIN_STAGE_WORDS] - 2;
      return earliest > s.interval_end_sample[interval] + 1 ? earliest : s.interval_end_sample[interval] + 1;
    endfunction

    // One stop, over by the time of the reads
    function void resume_binning(channel_ref s, int interval, int value);
      int first;
      int count;
      first = s.interval_end_sample[interval] + 1;
      count = value - s.bin_drop_read;
      s.bin_drop_read = value;
      if (count > 0) begin
        note($sformatf("%s: drain of interval %0d overdue, %0d samples not binned", s.name(), interval - 1, count));
        if (first + count > latest_resume(s, interval))
          fail($sformatf("%s: %0d samples dropped after interval %0d, but its drain ended by sample %0d",
                         s.name(), count, interval, latest_resume(s, interval)));
        s.drop_first.push_back(first);
        s.drop_count.push_back(count);
      end
      reopen_intervals(s, first + count);
    endfunction

    // Binning stopped again before the reads. The interval that opened when the drain finished
    // has ended already, so it opened in the epoch whose end closed it, and the next drain runs.
    // BIN_DROP holds part of the second stop, and the count of the first is settled with the
    // second's.
    function void second_stop(channel_ref s, int interval, int value);
      int first;
      int ended;
      int epoch;
      first = s.interval_end_sample[interval] + 1;
      ended = -1;
      for (int resumed = earliest_resume(s, interval); resumed <= latest_resume(s, interval); resumed++) begin
        epoch = s.interval_end_from(resumed);
        if (epoch < 0 || (ended >= 0 && epoch != ended))
          break;
        if (ended < 0)
          s.split_earliest = resumed;
        ended            = epoch;
        s.split_latest   = resumed;
      end
      if (ended < 0) begin
        fail($sformatf("%s: STATUS shows binning stopped after the drain of interval %0d, but no interval can have ended since",
                       s.name(), interval - 1));
        resume_binning(s, interval, value);
        return;
      end

      note($sformatf("%s: drain of interval %0d overdue, and binning stopped again at the end of epoch %0d",
                     s.name(), interval - 1, ended));
      s.split_open  = 1'b1;
      s.split_first = first;
      s.split_end   = s.epoch_end_sample[ended];
      s.interval_end_sample.push_back(s.split_end);
      s.interval_end_cycle.push_back(s.epoch_end_cycle[ended]);
      s.intervals++;
      s.open_epochs    = 0;
      s.intervals_held = 1'b0;
      interval_ended(s);
      if (!s.intervals_held)
        fail($sformatf("%s: interval %0d ended after the drain of interval %0d had finished, yet binning stopped",
                       s.name(), s.intervals - 1, interval - 1));
    endfunction

    // The second stop is over. The two counts add up to the rise of BIN_DROP since the first
    // began, and each split must let binning resume within the drain's limits.
    function void settle_stops(channel_ref s, int interval, int value, bit stopped);
      int second;
      int total;
      int least;
      int most;
      int dropped;
      int resumed;
      int first;
      s.split_open = 1'b0;
      second = s.interval_end_sample[interval] + 1;
      total  = value - s.bin_drop_read;
      s.bin_drop_read = value;
      if (stopped)
        fail($sformatf("%s: binning stopped a third time at the end of interval %0d, which the bench does not model",
                       s.name(), interval));

      least = 0;
      most  = -1;
      for (first = s.split_earliest - s.split_first; first <= s.split_latest - s.split_first; first++) begin
        resumed = second + total - first;
        if (first <= total && resumed >= earliest_resume(s, interval) && resumed <= latest_resume(s, interval)) begin
          if (most < least)
            least = first;
          most = first;
        end
      end
      dropped = s.split_end + 1 - s.split_first;
      resumed = second + total - dropped;
      if (dropped > total || resumed < earliest_resume(s, interval) || resumed > latest_resume(s, interval))
        dropped = -1;
      if (most < least && dropped < 0) begin
        fail($sformatf("%s: %0d samples dropped from sample %0d, more than two stops ending by samples %0d and %0d allow",
                       s.name(), total, s.split_first, s.split_latest, latest_resume(s, interval)));
        least = total < s.split_latest - s.split_first ? total : s.split_latest - s.split_first;
        most  = least;
      end

      // every split must open the next interval in the same epoch
      first   = most >= least ? least : dropped;
      resumed = second + total - first;
      if (s.epoch_at(second + total - (most >= least ? most : dropped)) != s.epoch_at(resumed))
        fail($sformatf("%s: binning resumed at an epoch end after interval %0d, which the bench does not model",
                       s.name(), interval));
      note($sformatf("%s: %0d samples not binned in the two stops around sample %0d", s.name(), total, s.split_end));
      s.drop_first.push_back(s.split_first);
      s.drop_count.push_back(first);
      s.drop_first.push_back(second);
      s.drop_count.push_back(total - first);
      s.split_drop.push_back(s.drop_first.size() - 2);
      s.split_least.push_back(least);
      s.split_most.push_back(most);
      s.split_dropped.push_back(dropped);
      s.split_epoch.push_back(s.epoch_at(s.split_end));
      s.split_interval.push_back(interval);
      reopen_intervals(s, resumed);
    endfunction

    // The interval after an overdue one opens at the sample with which binning resumed. Epoch
    // ends from there on count toward it, up to an interval end that is overdue in turn.
    function void reopen_intervals(channel_ref s, int from);
      s.intervals_held = 1'b0;
      s.open_epochs    = 0;
      for (int e = s.epoch_at(from); e < s.epoch_end_sample.size(); e++) begin
        s.open_epochs++;
        if (s.open_epochs >= s.interval_epochs) begin
          s.interval_end_sample.push_back(s.epoch_end_sample[e]);
          s.interval_end_cycle.push_back(s.epoch_end_cycle[e]);
          s.intervals++;
          s.open_epochs = 0;
          interval_ended(s);
          if (s.intervals_held)
            return;
        end
      end
    endfunction

    function bit overdue_pending();
      for (int c = 0; c < num_channels; c++)
        if (sessions[c].size() > 0 && current(c).overdue_interval.size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // ========================================================================
    // Scrub order
    // ========================================================================

    // Zero sum with tag 63, the word that every scrub write carries
    localparam logic [31:0] SCRUB_WORD = 32'hFC00_0000;

    // Clocks from the core reset's release to the first scrub write
    localparam int RESET_SCRUB_EDGES = 4;

    // Clocks from the enable's first scrub write to the end of its transfer
    localparam int ENABLE_SCRUB_EDGES = `SQM_TB_ENABLE_SCRUB_EDGES;

    function bit checks_scrub_order();
      return later_checks && test_name == "workload";
    endfunction

    function longint cycle_at(realtime when);
      return cycle - longint'((edge_time - when) / edge_period);
    endfunction

    // The channel whose enable transfer ended first at or after the given clock, and no more
    // than ENABLE_SCRUB_EDGES after it.
    function int enabled_by(longint edge_cycle);
      int     found;
      longint done;
      found = -1;
      for (int c = 0; c < num_channels; c++) begin
        if (sessions[c].size() == 0)
          continue;
        done = current(c).enable_cycle;
        if (done >= edge_cycle && done - edge_cycle <= ENABLE_SCRUB_EDGES &&
            (found < 0 || done < current(found).enable_cycle))
          found = c;
      end
      return found;
    endfunction

    // Between core reset and the end of the enable's scrub, port 0 of each channel's SRAM makes
    // the scrub after reset and the enable's scrub, each 512 writes of the scrub word in address
    // order and one a clock, and no other access. The macros are told apart by the enable that
    // started their second scrub.
    function void check_scrub_order();
      sram_port_log::access_t access;
      int     channel_macro [MAX_CHANNELS];
      int     channel;
      int     count;
      int     bad;
      int     word;
      longint edge_cycle;
      longint last_cycle;
      string  scrub;
      sram_port_log::stop();
      if (sram_port_log::macros != num_channels)
        fail($sformatf("scrub order: %0d SRAM macros in the design, %0d channels", sram_port_log::macros,
                       num_channels));
      for (int c = 0; c < MAX_CHANNELS; c++)
        channel_macro[c] = -1;

      for (int m = 0; m < sram_port_log::macros; m++) begin
        count = sram_port_log::access[m].size();
        if (count != 2 * BIN_WORDS) begin
          fail($sformatf("scrub order: %s made %0d port-0 accesses up to the end of its enable's scrub, expected %0d",
                         sram_port_log::name[m], count, 2 * BIN_WORDS));
          continue;
        end
        channel = enabled_by(cycle_at(sram_port_log::access_time[m][BIN_WORDS]));
        if (channel < 0 || channel_macro[channel] >= 0) begin
          fail($sformatf("scrub order: the second scrub of %s began at clock %0d, where no enable of its own took effect",
                         sram_port_log::name[m], cycle_at(sram_port_log::access_time[m][BIN_WORDS])));
          continue;
        end
        channel_macro[channel] = m;

        bad = 0;
        for (int n = 0; n < count; n++) begin
          access     = sram_port_log::access[m][n];
          edge_cycle = cycle_at(sram_port_log::access_time[m][n]);
          word       = n % BIN_WORDS;
          scrub      = n < BIN_WORDS ? "scrub after core reset" : "scrub of the enable";
          if (!access.write || access.data !== SCRUB_WORD || access.addr !== 9'(word)) begin
            if (bad++ == 0)
              fail($sformatf("scrub order: channel %0d, %s, access %0d is a %s of word %0d with %h, expected a write of word %0d with %h",
                             channel, scrub, word, access.write ? "write" : "read", access.addr, access.data,
                             word, SCRUB_WORD));
          end else if (n == 0 &&
                       (edge_cycle < core_release_cycle || edge_cycle > core_release_cycle + RESET_SCRUB_EDGES)) begin
            if (bad++ == 0)
              fail($sformatf("scrub order: channel %0d, %s began at clock %0d, %0d after the release",
                             channel, scrub, edge_cycle, edge_cycle - core_release_cycle));
          end else if (word != 0 && edge_cycle != last_cycle + 1) begin
            if (bad++ == 0)
              fail($sformatf("scrub order: channel %0d, %s wrote word %0d %0d clocks after word %0d",
                             channel, scrub, word, edge_cycle - last_cycle, word - 1));
          end
          last_cycle = edge_cycle;
        end
        if (bad > 1)
          fail($sformatf("scrub order: channel %0d, %0d of its %0d scrub writes wrong", channel, bad, count));
      end

      for (int c = 0; c < num_channels; c++)
        if (channel_macro[c] < 0)
          fail($sformatf("scrub order: no SRAM made channel %0d's scrub", c));
      note($sformatf("scrub order: %0d SRAMs checked over the scrub after core reset and the enable's",
                     sram_port_log::macros));
      for (int m = 0; m < sram_port_log::macros; m++) begin
        sram_port_log::access[m].delete();
        sram_port_log::access_time[m].delete();
      end
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    task automatic finish_test();
      channel_ref s;
      samples_off();
      wait_stream_quiet();
      while (overdue_pending() && !stream_stuck)
        wait_cycles(64);
      if (record_open)
        fail($sformatf("record type %0d of channel %0d left open after word %0d of %0d", record_type,
                       record_channel, record_words.size() - 1, record_length));

      for (int c = 0; c < num_channels; c++) begin
        foreach (sessions[c][n]) begin
          s = sessions[c][n];
          if (!s.bins_checked)
            check_bins(s);
          if (s.cut_by_reset)
            continue;
          for (int k = s.last_dump_epoch + 1; k < s.epochs; k++)
            check_skip(s, k);
          s.dumps_skipped += s.epochs - 1 - s.last_dump_epoch;
          for (int e = 0; e < s.epochs; e++)
            if (s.dump_done_cycle[e] >= 0 && s.epoch_metric_on[e] && s.ratio_done_cycle[e] < 0 &&
                !(s.stopped && e == s.last_dump_epoch))
              fail($sformatf("%s: no ratio record for epoch %0d", s.name(), e));
          if (s.bin_records.size() != s.intervals)
            fail($sformatf("%s: %0d intervals ended but %0d bin records arrived",
                           s.name(), s.intervals, s.bin_records.size()));
        end

        if (sessions[c].size() == 0 || current(c).stopped) begin
          reg_expect(channel_addr(c, STATUS), 32'h0, 32'h0000_0007, "STATUS of a stopped channel");
          continue;
        end
        s = current(c);
        reg_expect(channel_addr(c, EPOCH), s.epochs > 'hFFFF ? 'hFFFF : s.epochs, 32'hFFFF, "EPOCH");
        reg_expect(channel_addr(c, DUMP_SKIP), s.dumps_skipped, 32'hFFFF, "DUMP_SKIP");
        reg_expect(channel_addr(c, BIN_DROP), s.bin_drop_read, 32'hFFFF, "BIN_DROP");
        reg_expect(channel_addr(c, STATUS), {10'h0, 6'(s.intervals), 16'h0001}, 32'h003F_000F, "STATUS");
      end
      reg_expect(SAMPLE_SKIP_ADDR, sample_skips > 'hFFFF ? 'hFFFF : sample_skips, 32'hFFFF, "SAMPLE_SKIP");
      note($sformatf("records: %0d dump, %0d ratio, %0d bin, %0d cut; samples %0d, skipped %0d",
                     records_done[TYPE_DUMP], records_done[TYPE_RATIO], records_done[TYPE_BIN],
                     records_cut, accepted_total, sample_skips));
    endtask

    // Samples per 1000 core cycles between two sample numbers, counting only samples whose
    // epoch dump matched on every channel and which no channel dropped from binning.
    function real verified_rate(int first, int last);
      bit         verified [];
      channel_ref s;
      int         count;
      int         start;
      int         local_index;
      longint     cycles;
      verified = new[last - first];
      foreach (verified[g])
        verified[g] = 1'b1;
      for (int c = 0; c < num_channels; c++) begin
        s = current(c);
        start = 0;
        foreach (s.epoch_end_sample[e]) begin
          if (!s.dump_matched[e])
            for (int l = start; l <= s.epoch_end_sample[e]; l++)
              if (s.first_sample + l >= first && s.first_sample + l < last)
                verified[s.first_sample + l - first] = 1'b0;
          start = s.epoch_end_sample[e] + 1;
        end
        for (int g = first; g < last; g++) begin
          local_index = g - s.first_sample;
          if (local_index >= start || s.dropped(local_index))
            verified[g - first] = 1'b0;
        end
      end
      count = 0;
      foreach (verified[g])
        count += verified[g];
      cycles = accept_cycle[last - 1] + 4 - accept_cycle[first];
      return 1000.0 * real'(count) / real'(cycles);
    endfunction

  endclass
