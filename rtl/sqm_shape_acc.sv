// ============================================================================
// sqm_shape_acc.sv
// Chip-shape bins: update, refresh, scrub and drain
// ============================================================================

module sqm_shape_acc #(
  // Port 1 clocked only for a read issued or in flight
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic [7:0]  interval_length,
  // sample
  input  logic        step,
  input  logic        bin_hit,
  input  logic [7:0]  bin_word,
  input  logic [7:0]  bin_i,
  input  logic [7:0]  bin_q,
  input  logic        epoch_tick,
  // status
  output logic        scrubbing,
  output logic        draining,
  output logic        overdue,
  output logic [5:0]  open_interval,
  output logic [15:0] bin_drop,
  output logic        busy,
  // bin memory, read-write port
  output logic        port0_csb,
  output logic        port0_web,
  output logic [8:0]  port0_addr,
  output logic [31:0] port0_din,
  input  logic [31:0] port0_dout,
  // bin memory, read port
  output logic        port1_clk,
  output logic        port1_csb,
  output logic [8:0]  port1_addr,
  input  logic [31:0] port1_dout,
  // bin record
  output logic        bin_pending,
  output logic [15:0] bin_interval,
  output logic        bin_valid,
  output logic [25:0] bin_data,
  input  logic        bin_ready
);

  localparam logic [5:0] SCRUB_TAG = 6'h3F;

  // ==========================================================================
  // Free clock: intervals, drain and record buffer
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Intervals
  // --------------------------------------------------------------------------
  // While a drain is overdue the closed interval stays the open number, so
  // that updates and refresh keep its sums until its own drain starts.
  logic [15:0] interval;
  logic [7:0]  epochs;
  logic        interval_end;
  logic        drain_start;
  logic [15:0] interval_next;
  logic [1:0]  dropped;
  logic        epoch_counted;

  // The epoch end of a sample reaches here two clocks after its step. A
  // sample dropped as overdue belongs to the closed interval, so its epoch
  // end is not counted, even when a drain start has opened the next
  // interval in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= {dropped[0], step && overdue};
    end
  end

  assign epoch_counted = epoch_tick && !dropped[1];

  assign interval_end  = enable && !overdue
                      && (epoch_counted ? (epochs >= interval_length) : (epochs > interval_length));
  assign drain_start   = enable && !start && !draining && (interval_end || overdue);
  assign interval_next = start ? '0 : interval + 16'(drain_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      epochs   <= '0;
      overdue  <= 1'b0;
    end else if (start) begin
      interval <= '0;
      epochs   <= '0;
      overdue  <= 1'b0;
    end else if (!enable) begin
      overdue <= 1'b0;
    end else if (drain_start) begin
      interval <= interval_next;
      epochs   <= '0;
      overdue  <= 1'b0;
    end else if (interval_end) begin
      epochs  <= '0;
      overdue <= 1'b1;
    end else if (epoch_counted && !overdue) begin
      epochs <= epochs + 8'd1;
    end
  end

  assign open_interval = interval[5:0];

  // --------------------------------------------------------------------------
  // Drain reads
  // --------------------------------------------------------------------------
  logic        reading;
  logic [8:0]  drain_addr;
  logic [5:0]  drain_tag;
  logic        in_flight;
  logic [1:0]  fifo_count;
  logic        port0_write;
  logic        collision;
  logic        issue;
  logic        pop;
  logic        last_pop;
  logic        reading_next;
  logic [8:0]  drain_addr_next;
  logic [5:0]  drain_tag_next;

  // The read waits a clock rather than read the word that port 0 writes at
  // the same edge.
  assign port0_write     = !port0_csb && !port0_web;
  assign collision       = port0_write && (port0_addr == drain_addr);
  assign issue           = reading && !collision && ((3'(fifo_count) + 3'(in_flight)) < 3'd3);
  assign pop             = bin_valid && bin_ready;
  assign last_pop        = pop && !reading && !in_flight && (fifo_count == 2'd1);

  assign reading_next    = drain_start || (reading && !(issue && drain_addr == 9'd511));
  assign drain_addr_next = drain_start ? '0 : drain_addr + 9'(issue);
  assign drain_tag_next  = drain_start ? interval[5:0] : drain_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      reading      <= 1'b0;
      drain_addr   <= '0;
      drain_tag    <= '0;
      bin_interval <= '0;
      in_flight    <= 1'b0;
    end else begin
      reading    <= reading_next;
      drain_addr <= drain_addr_next;
      drain_tag  <= drain_tag_next;
      in_flight  <= issue;
      if (drain_start) begin
        draining     <= 1'b1;
        bin_interval <= interval;
      end else if (last_pop) begin
        draining <= 1'b0;
      end
    end
  end

  assign port1_csb  = !issue;
  assign port1_addr = drain_addr;

  // Port 1 clock runs from the drain start to one clock after the last
  // read, or with stage gates only in the clocks that issue a read or take
  // its data, so that a stalled drain stops it.
  sqm_clock_gate u_port1_gate (
    .clk       (clk),
    .enable    (STAGE_GATES ? (issue || in_flight) : (reading || in_flight)),
    .scan_en   (scan_en),
    .gated_clk (port1_clk)
  );

  // --------------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------------
  // Three words cover the read in flight and the register of read data, so
  // the read decision never waits on bin_ready.
  logic [2:0][31:0] fifo;
  logic [2:0]       write_slot;
  logic [2:0]       read_slot;
  logic [31:0]      head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_slot <= 3'b001;
      read_slot  <= 3'b001;
    end else begin
      fifo_count <= fifo_count + 2'(in_flight) - 2'(pop);
      if (in_flight) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (in_flight && write_slot[s]) begin
        fifo[s] <= port1_dout;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int s = 0; s < 3; s++) begin
      head = head | (fifo[s] & {32{read_slot[s]}});
    end
  end

  // a word of another interval is sent as zero
  assign bin_pending = draining;
  assign bin_valid   = (fifo_count != '0);
  assign bin_data    = (head[31:26] == drain_tag) ? head[25:0] : '0;

  // ==========================================================================
  // Gated clock: scrub, sample windows and port 0
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------
  logic       scrub_pending;
  logic       scrub_active;
  logic [8:0] scrub_addr;
  logic       scrub_go;

  assign scrub_go  = scrub_pending && !draining && !start;
  assign scrubbing = scrub_pending || scrub_active;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pending <= 1'b1;
      scrub_active  <= 1'b0;
      scrub_addr    <= '0;
    end else if (start) begin
      scrub_pending <= 1'b1;
      scrub_active  <= 1'b0;
    end else if (scrub_go) begin
      scrub_pending <= 1'b0;
      scrub_active  <= 1'b1;
      scrub_addr    <= '0;
    end else if (scrub_active) begin
      scrub_addr <= scrub_addr + 9'd1;
      if (scrub_addr == 9'd511) begin
        scrub_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample windows
  // --------------------------------------------------------------------------
  // slot 0 reads the I word, slot 1 the Q word, slot 2 writes I, slot 3 Q
  logic [3:0]  slot;
  logic        take_bin;
  logic        window_binned;
  logic [7:0]  window_word;
  logic [7:0]  refresh_word;

  assign take_bin = bin_hit && !overdue;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot          <= '0;
      window_binned <= 1'b0;
      window_word   <= '0;
      refresh_word  <= '0;
      bin_drop      <= '0;
    end else begin
      slot <= {slot[2:0], step};
      if (step) begin
        window_binned <= take_bin;
        window_word   <= take_bin ? bin_word : refresh_word;
        if (!take_bin) begin
          refresh_word <= refresh_word + 8'd1;
        end
      end
      if (start) begin
        bin_drop <= '0;
      end else if (step && overdue && bin_drop != 16'hFFFF) begin
        bin_drop <= bin_drop + 16'd1;
      end
    end
  end

  assign busy = scrubbing || (slot != '0);

  // --------------------------------------------------------------------------
  // Port 0 access
  // --------------------------------------------------------------------------
  assign port0_csb  = !(scrub_active || (slot != '0));
  assign port0_web  = !(scrub_active || slot[2] || slot[3]);
  assign port0_addr = scrub_active ? scrub_addr
                                   : {window_word[7], slot[1] || slot[3], window_word[6:0]};

  // --------------------------------------------------------------------------
  // Write preparation
  // --------------------------------------------------------------------------
  // The tag to write and the sample are registered a clock ahead of the
  // update. The tag decision looks at the drain as it will stand in the
  // update clock: a word the drain has not read yet still belongs to the
  // drained interval.
  logic [8:0]  word_i;
  logic [8:0]  word_q;
  logic [5:0]  tag_i;
  logic [5:0]  tag_q;
  logic [31:0] read_data;
  logic [7:0]  addend;
  logic [5:0]  write_tag;
  logic        fresh;

  assign word_i = {window_word[7], 1'b0, window_word[6:0]};
  assign word_q = {window_word[7], 1'b1, window_word[6:0]};
  assign tag_i  = (reading_next && word_i >= drain_addr_next) ? drain_tag_next : interval_next[5:0];
  assign tag_q  = (reading_next && word_q >= drain_addr_next) ? drain_tag_next : interval_next[5:0];

  always_ff @(posedge gated_clk) begin
    read_data <= port0_dout;
  end

  // No reset here: the scrub that follows reset loads these before the
  // first write, and plain flops keep clock-to-output short on this path.
  always_ff @(posedge gated_clk) begin
    if (scrub_go) begin
      addend    <= '0;
      write_tag <= SCRUB_TAG;
      fresh     <= 1'b1;
    end else if (slot[1]) begin
      addend    <= window_binned ? bin_i : '0;
      write_tag <= tag_i;
      fresh     <= 1'b0;
    end else if (slot[2]) begin
      addend    <= window_binned ? bin_q : '0;
      write_tag <= tag_q;
      fresh     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------
  // Registered read data to the write pins in one clock. The low byte is
  // added while the upper bits are formed plus one, minus one and as they
  // are, and the carry and the addend sign pick one. The tag compare runs
  // beside the add, and the clear is the last select.
  logic [8:0]  low_sum;
  logic [17:0] high_up;
  logic [17:0] high_down;
  logic [17:0] high_sum;
  logic [25:0] addend_wide;
  logic        keep_sum;

  assign low_sum   = {1'b0, read_data[7:0]} + {1'b0, addend};
  assign high_up   = read_data[25:8] + 18'd1;
  assign high_down = read_data[25:8] - 18'd1;

  always_comb begin
    case ({low_sum[8], addend[7]})
      2'b10:   high_sum = high_up;
      2'b01:   high_sum = high_down;
      default: high_sum = read_data[25:8];
    endcase
  end

  assign addend_wide = {{18{addend[7]}}, addend};
  assign keep_sum    = !fresh && (read_data[31:26] == write_tag);
  assign port0_din   = {write_tag, keep_sum ? {high_sum, low_sum[7:0]} : addend_wide};

endmodule
