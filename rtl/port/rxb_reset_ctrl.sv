// Port reset controller

module rxb_reset_ctrl (
  input  logic cclk,
  input  logic xclk,
  input  logic crst_n,
  input  logic xrst_n,
  output logic core_flush,
  output logic core_open_next,
  output logic exchange_seen,
  output logic exchange_reset,
  output logic sb_xreset,
  output logic sb_crst
);

  logic       core_reset_n_sync;
  logic       core_reset;
  logic       core_closed;
  logic       exchange_closing;
  logic       seen_sync;
  logic       exchange_running;
  logic       closing_sync;
  logic       running_sync;
  logic       closing;
  logic       waiting;
  logic       open;
  logic       closed_next;
  logic       waiting_next;
  logic [15:0] closed_history;
  logic        dwell_done;

  // Synchronize the core reset
  rxb_sync core_reset_sync (
    .clk (cclk),
    .rst (1'b0),
    .d   (crst_n),
    .q   (core_reset_n_sync)
  );

  always_ff @(posedge cclk) begin
    core_reset <= !core_reset_n_sync;
  end

  // Flag the exchange reset for the core side. Hold the flag until the core
  // side has seen it, because a reset of one or two xclk cycles is shorter
  // than the cclk synchronizer can be sure to catch.
  always_ff @(posedge xclk) begin
    exchange_closing <= !xrst_n | (exchange_closing & !seen_sync);
  end

  rxb_sync closing_to_core (
    .clk (cclk),
    .rst (1'b0),
    .d   (exchange_closing),
    .q   (closing_sync)
  );

  rxb_sync running_to_core (
    .clk (cclk),
    .rst (1'b0),
    .d   (exchange_running),
    .q   (running_sync)
  );

  // Return the core side's seen flag to the exchange side
  rxb_sync seen_to_exchange (
    .clk (xclk),
    .rst (1'b0),
    .d   (exchange_seen),
    .q   (seen_sync)
  );

  // Step the port state: closed, waiting, open
  assign closing = core_reset | closing_sync;
  assign dwell_done = &closed_history;
  assign closed_next = closing | (core_closed & !core_flush);
  assign waiting_next = !closing & ((core_closed & core_flush) | (waiting & !running_sync));
  assign core_open_next = !closing & ((waiting & running_sync) | open);

  always_ff @(posedge cclk) begin
    core_closed <= closed_next;
    waiting <= waiting_next;
    open <= core_open_next;
  end

  // Remember an exchange reset until the ports open again
  always_ff @(posedge cclk) begin
    if (closing_sync) begin
      exchange_seen <= 1'b1;
    end else if (open) begin
      exchange_seen <= 1'b0;
    end
  end

  // The acknowledgement is trusted only after the closed flag has had time
  // to reach the exchange side and come back, because a stale running flag
  // would otherwise flush the pointers under a running exchange side. A shift
  // register rather than a counter, so that it settles from any power-up
  // state without a reset of its own.
  always_ff @(posedge cclk) begin
    closed_history <= {closed_history[14:0], core_closed & !core_reset};
  end

  // Hold the core-side pointers once the exchange side is in reset
  always_ff @(posedge cclk) begin
    core_flush <= closed_next & !running_sync & dwell_done;
  end

  // Reset the exchange side from the acknowledged close
  rxb_sync closed_to_exchange (
    .clk (xclk),
    .rst (1'b0),
    .d   (core_closed),
    .q   (exchange_reset)
  );

  always_ff @(posedge xclk) begin
    exchange_running <= !exchange_reset;
  end

  // Acknowledge the closed exchange side to the top
  always_ff @(posedge xclk) begin
    sb_xreset <= exchange_reset;
  end

  // Report the core reset to the scoreboard
  rxb_sync core_reset_to_exchange (
    .clk (xclk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (sb_crst)
  );

endmodule
