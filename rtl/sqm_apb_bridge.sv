// ============================================================================
// sqm_apb_bridge.sv
// APB4 completer with request/acknowledge clock crossing
// ============================================================================

module sqm_apb_bridge (
  // ---------------------------------------------------------------------------
  // APB side, pclk
  // ---------------------------------------------------------------------------
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_alive,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // ---------------------------------------------------------------------------
  // Register file side, core_clk
  // ---------------------------------------------------------------------------
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // pclk side
  logic        busy;
  logic        request;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        start;
  logic        reject;
  logic        abort;
  logic        launch;
  logic        respond;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  // core side
  logic        request_core;
  logic        acknowledge;
  logic        pending;
  logic        aborted;
  logic        capture;
  logic [31:0] held_rdata;
  logic        held_error;

  // ===========================================================================
  // APB side
  // ===========================================================================

  assign start   = apb_psel && !(apb_penable && apb_pready);
  assign reject  = !busy && start && !core_alive;
  assign abort   = busy && !core_alive;
  assign launch  = core_alive && (busy || start) && !request && !acknowledge_sync;
  assign respond = busy && core_alive && request && acknowledge_seen;

  // Transfer state
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy        <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (abort || respond) begin
        busy <= 1'b0;
      end else if (start && core_alive) begin
        busy <= 1'b1;
      end

      if (abort || respond || !core_alive) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end

      apb_pready  <= reject || abort || respond;
      apb_pslverr <= reject || abort || (respond && held_error);
    end
  end

  // Request held for the core, no reset
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_wstrb <= apb_pstrb;
    end
  end

  // Read data, no reset
  always_ff @(posedge pclk) begin
    if (reject || abort) begin
      apb_prdata <= '0;
    end else if (respond) begin
      apb_prdata <= held_rdata;
    end
  end

  // Both handshake synchronizers reset to 1, so that after either reset the
  // side that was not reset is seen as busy until the other side has
  // returned to idle. This keeps a request from a core-reset window from
  // being made once the core runs again.
  sqm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A core reset sets the acknowledge, and it reaches here through the same
  // number of stages as the core reset's own fall through core_alive. The
  // response waits one more clock for it, so that the acknowledge of a reset
  // is never taken for a response: by then core_alive has fallen and the
  // transfer is aborted.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_seen <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  sqm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign capture = request_core && !acknowledge && !pending;

  // A request that falls while its access is in the register file was cut by
  // an APB reset. Its response is dropped, so that a new request raised soon
  // after is never acknowledged with it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b1;
      pending     <= 1'b0;
      aborted     <= 1'b0;
      access      <= 1'b0;
    end else begin
      access <= capture;

      if (capture) begin
        aborted <= 1'b0;
      end else if (pending && !request_core) begin
        aborted <= 1'b1;
      end

      if (capture) begin
        pending <= 1'b1;
      end else if (response_valid) begin
        pending <= 1'b0;
      end

      if (response_valid) begin
        acknowledge <= request_core && !aborted;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request copy, no reset
  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      access_wstrb <= request_wstrb;
    end
  end

  // Response held for pclk, no reset
  always_ff @(posedge core_clk) begin
    if (response_valid) begin
      held_rdata <= response_rdata;
      held_error <= response_error;
    end
  end

endmodule
