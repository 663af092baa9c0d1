// ============================================================================
// sqm_stream.sv
// Record arbiter and north output register
// ============================================================================

module sqm_stream #(
  parameter int NUM_CHANNELS = 12,
  parameter int COLUMNS      = 4,
  // The channels register the selects and the dump word
  parameter bit READ_STAGE   = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Dump records
  input  logic [NUM_CHANNELS-1:0]       dump_pending,
  output logic [NUM_CHANNELS-1:0]       dump_select,
  output logic [4:0]                    dump_word,
  output logic [NUM_CHANNELS-1:0]       dump_sent,

  // Bin records
  input  logic [NUM_CHANNELS-1:0]       bin_pending,
  output logic [NUM_CHANNELS-1:0]       bin_select,
  output logic [NUM_CHANNELS-1:0]       bin_ready,

  // Channel read buses, merged by tile column
  input  logic [COLUMNS-1:0][25:0]      record_data,
  input  logic [COLUMNS-1:0][15:0]      record_number,
  input  logic [COLUMNS-1:0]            record_valid,

  // Ratio record
  input  logic                          ratio_pending,
  output logic [2:0]                    ratio_word,
  input  logic [31:0]                   ratio_data,
  output logic                          ratio_done,

  // North port
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic                          out_first,
  output logic                          out_last,
  input  logic                          out_ready
);

  localparam logic [1:0] TYPE_DUMP  = 2'd0;
  localparam logic [1:0] TYPE_RATIO = 2'd1;
  localparam logic [1:0] TYPE_BIN   = 2'd2;

  localparam logic [9:0] LENGTH_DUMP  = 10'd24;
  localparam logic [9:0] LENGTH_RATIO = 10'd7;
  localparam logic [9:0] LENGTH_BIN   = 10'd512;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    GAP
  } state_t;

  state_t                  state;
  logic [1:0]              record_type;
  logic [NUM_CHANNELS-1:0] channel_select;
  logic [3:0]              channel_index;
  logic [9:0]              record_length;
  logic [9:0]              word_index;
  logic [NUM_CHANNELS-1:0] dump_inflight;
  logic [NUM_CHANNELS-1:0] dump_last_grant;
  logic [NUM_CHANNELS-1:0] bin_last_grant;

  logic [NUM_CHANNELS-1:0] dump_request;
  logic [NUM_CHANNELS-1:0] dump_grant;
  logic [NUM_CHANNELS-1:0] bin_grant;

  logic [25:0]             selected_data;
  logic [15:0]             selected_number;
  logic                    selected_valid;
  logic [31:0]             selected_word;
  logic [31:0]             fetched_dump;
  logic                    fetched_fresh;
  logic [31:0]             header;

  logic                    accept;
  logic                    offer;
  logic                    push;
  logic                    push_last;
  logic                    push_dump_end;
  logic [31:0]             push_data;

  logic                    skid_valid;
  logic [31:0]             skid_data;
  logic                    skid_first;
  logic                    skid_last;
  logic                    skid_dump_end;
  logic [3:0]              skid_channel;
  logic                    out_dump_end;
  logic [3:0]              out_channel;
  logic                    transfer;
  logic                    out_free;
  logic [31:0]             next_data;
  logic                    next_first;
  logic                    next_last;
  logic                    next_dump_end;
  logic [3:0]              next_channel;

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  // Lowest request above the last grant, else the lowest request. Each grant
  // bit is a separate OR-reduce to keep carry chains out of the path.
  function automatic logic [NUM_CHANNELS-1:0] round_robin(
    input logic [NUM_CHANNELS-1:0] request,
    input logic [NUM_CHANNELS-1:0] last
  );
    logic [NUM_CHANNELS-1:0] below;
    logic [NUM_CHANNELS-1:0] above;
    logic [NUM_CHANNELS-1:0] masked;
    logic [NUM_CHANNELS-1:0] first_masked;
    logic [NUM_CHANNELS-1:0] first_any;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      below    = (NUM_CHANNELS'(1) << c) - NUM_CHANNELS'(1);
      above[c] = |(last & below);
    end
    masked = request & above;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      below           = (NUM_CHANNELS'(1) << c) - NUM_CHANNELS'(1);
      first_masked[c] = masked[c] && !(|(masked & below));
      first_any[c]    = request[c] && !(|(request & below));
    end
    round_robin = masked != '0 ? first_masked : first_any;
  endfunction

  assign dump_request = dump_pending & ~dump_inflight;
  assign dump_grant   = round_robin(dump_request, dump_last_grant);
  assign bin_grant    = round_robin(bin_pending, bin_last_grant);

  assign channel_select = dump_select | bin_select;

  always_comb begin
    channel_index = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_index = channel_index | (4'(c) & {4{channel_select[c]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Record sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      record_type     <= TYPE_DUMP;
      dump_select     <= '0;
      bin_select      <= '0;
      record_length   <= '0;
      word_index      <= '0;
      dump_word       <= '0;
      dump_last_grant <= '0;
      bin_last_grant  <= '0;
    end else begin
      case (state)
        IDLE: begin
          word_index  <= '0;
          dump_word   <= '0;
          dump_select <= '0;
          bin_select  <= '0;
          if (dump_request != '0) begin
            state           <= HEADER;
            record_type     <= TYPE_DUMP;
            record_length   <= LENGTH_DUMP;
            dump_last_grant <= dump_grant;
            dump_select     <= dump_grant;
          end else if (ratio_pending) begin
            state         <= HEADER;
            record_type   <= TYPE_RATIO;
            record_length <= LENGTH_RATIO;
          end else if (bin_pending != '0) begin
            state          <= HEADER;
            record_type    <= TYPE_BIN;
            record_length  <= LENGTH_BIN;
            bin_last_grant <= bin_grant;
            bin_select     <= bin_grant;
          end
        end
        HEADER: begin
          if (push) begin
            state      <= PAYLOAD;
            word_index <= word_index + 10'd1;
          end
        end
        PAYLOAD: begin
          if (push) begin
            word_index <= word_index + 10'd1;
            dump_word  <= dump_word + 5'd1;
            if (push_last) begin
              state <= GAP;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ratio_word = word_index[2:0];

  // ---------------------------------------------------------------------------
  // Column buses
  // ---------------------------------------------------------------------------

  // The channels gate their buses with dump_select and bin_select, so only
  // an OR of the columns is left here.
  always_comb begin
    selected_data   = '0;
    selected_number = '0;
    selected_valid  = 1'b0;
    for (int j = 0; j < COLUMNS; j++) begin
      selected_data   = selected_data | record_data[j];
      selected_number = selected_number | record_number[j];
      selected_valid  = selected_valid | record_valid[j];
    end
  end

  assign selected_word = {{6{selected_data[25]}}, selected_data};

  logic [15:0] header_number;
  logic        bin_offer;
  logic [31:0] bin_word;

  always_comb begin
    if (record_type == TYPE_DUMP) begin
      header = {TYPE_DUMP, channel_index, LENGTH_DUMP, header_number};
    end else begin
      header = {TYPE_BIN, channel_index, LENGTH_BIN, header_number};
    end
  end

  // The dump word is read across the die and back, so it is registered
  // before the output stage. The register holds the old word for one clock
  // after dump_word moves. Where the channels register the word index and
  // the word, it holds it for three, and a header counts as a move, since
  // the index is set to zero only in IDLE, one clock before it.
  logic word_moved;
  logic header_ready;
  logic bin_full;

  assign word_moved = push && state == PAYLOAD;

  if (READ_STAGE) begin : g_read_stage
    logic [1:0]  moved_before;
    logic [1:0]  header_wait;
    logic [15:0] number_taken;
    logic        bin_taken;
    logic        bin_held;
    logic [31:0] bin_word_held;

    // The record bus ends in registers here, so that no crossing from a
    // channel runs on through the output multiplexers. A header waits one
    // clock for the channel's copy of the new select and one for its
    // number to be taken.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moved_before <= '0;
        header_wait  <= '0;
        number_taken <= '0;
      end else begin
        moved_before <= {moved_before[0], push};
        header_wait  <= {header_wait[0], state == IDLE};
        number_taken <= selected_number;
      end
    end

    // A bin word is taken in the clock in which the channel pops it, and is
    // held until it is sent. It is sent or held whenever the next one is
    // popped, since both wait for the same free skid register. Once the
    // held word is the record's last, the channel must pop no more: its
    // next word may already belong to the next interval's drain.
    assign bin_full  = bin_held && word_index == record_length;
    assign bin_taken = state == PAYLOAD && record_type == TYPE_BIN && accept && !bin_full && selected_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_held      <= 1'b0;
        bin_word_held <= '0;
      end else if (bin_taken) begin
        bin_held      <= 1'b1;
        bin_word_held <= selected_word;
      end else if (push) begin
        bin_held      <= 1'b0;
      end
    end

    assign header_number = number_taken;
    assign bin_offer     = bin_held;
    assign bin_word      = bin_word_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetched_dump  <= '0;
        fetched_fresh <= 1'b0;
      end else begin
        fetched_dump  <= selected_word;
        fetched_fresh <= !push && moved_before == '0;
      end
    end

    assign header_ready = header_wait == '0;
  end else begin : g_read_direct
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetched_dump  <= '0;
        fetched_fresh <= 1'b0;
      end else begin
        fetched_dump  <= selected_word;
        fetched_fresh <= !word_moved;
      end
    end

    assign header_ready  = 1'b1;
    assign bin_full      = 1'b0;
    assign header_number = selected_number;
    assign bin_offer     = selected_valid;
    assign bin_word      = selected_word;
  end

  // ---------------------------------------------------------------------------
  // Word offered to the output
  // ---------------------------------------------------------------------------

  assign accept = !skid_valid;

  always_comb begin
    offer     = 1'b0;
    push_data = '0;
    if (state == HEADER) begin
      offer     = header_ready;
      push_data = record_type == TYPE_RATIO ? ratio_data : header;
    end else if (state == PAYLOAD) begin
      case (record_type)
        TYPE_DUMP: begin
          offer     = fetched_fresh;
          push_data = fetched_dump;
        end
        TYPE_RATIO: begin
          offer     = 1'b1;
          push_data = ratio_data;
        end
        default: begin
          offer     = bin_offer;
          push_data = bin_word;
        end
      endcase
    end
  end

  assign push          = offer && accept;
  assign push_last     = state == PAYLOAD && word_index == record_length;
  assign push_dump_end = push_last && record_type == TYPE_DUMP;
  assign ratio_done    = push && push_last && record_type == TYPE_RATIO;
  assign bin_ready     = {NUM_CHANNELS{state == PAYLOAD && accept && !bin_full}} & bin_select;

  // ---------------------------------------------------------------------------
  // Output register and skid buffer
  // ---------------------------------------------------------------------------

  // out_ready reaches only the load enables of these two stages. The sequencer
  // sees it one clock late, through skid_valid.
  assign transfer = out_valid && out_ready;
  assign out_free = !out_valid || transfer;

  // The word for the output register is chosen without out_ready, so the
  // port drives nothing but the enable. Words loaded while out_valid stays 0
  // are never seen, and the skid register takes every pushed word, since it
  // is read only when the output register was full.
  always_comb begin
    if (skid_valid) begin
      next_data     = skid_data;
      next_first    = skid_first;
      next_last     = skid_last;
      next_dump_end = skid_dump_end;
      next_channel  = skid_channel;
    end else begin
      next_data     = push_data;
      next_first    = state == HEADER;
      next_last     = push_last;
      next_dump_end = push_dump_end;
      next_channel  = channel_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data     <= '0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_dump_end <= 1'b0;
      out_channel  <= '0;
    end else if (out_free) begin
      out_data     <= next_data;
      out_first    <= next_first;
      out_last     <= next_last;
      out_dump_end <= next_dump_end;
      out_channel  <= next_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data     <= '0;
      skid_first    <= 1'b0;
      skid_last     <= 1'b0;
      skid_dump_end <= 1'b0;
      skid_channel  <= '0;
    end else if (push) begin
      skid_data     <= push_data;
      skid_first    <= state == HEADER;
      skid_last     <= push_last;
      skid_dump_end <= push_dump_end;
      skid_channel  <= channel_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Dump sent
  // ---------------------------------------------------------------------------

  // A channel whose last dump word waits in the output stages still shows
  // dump_pending, so it is masked from the arbiter until dump_sent has reached it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sent     <= '0;
      dump_inflight <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        dump_sent[c] <= transfer && out_dump_end && out_channel == 4'(c);
      end
      dump_inflight <= (dump_inflight | ({NUM_CHANNELS{push && push_dump_end}} & dump_select)) &
                       ~dump_sent;
    end
  end

endmodule
