// Geometry shadow and status snapshot
module rxb_exchange_regs (
  input  logic        xclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apply_req,
  input  logic [7:0]  xfer_height,
  input  logic [5:0]  xfer_width,
  input  logic [6:0]  xfer_start,
  input  logic [3:0]  xfer_enable,
  output logic        apply_ack,

  output logic [5:0]  tile_width,
  output logic [6:0]  start_row,
  output logic [3:0]  core_enable,

  input  logic        snap_req,
  input  logic        snap_clear,
  input  logic        snap_clear_errors,
  output logic        snap_ack,
  output logic        clear,
  output logic        clear_errors,
  input  logic [21:0] status [4],
  input  logic [31:0] stall_count [4],
  input  logic [31:0] marks [4],
  output logic [21:0] snap_status [4],
  output logic [31:0] snap_stall [4],
  output logic [31:0] snap_marks [4],
  output logic [27:0] snap_shadow
);
  logic [7:0] frame_height;
  logic       apply_seen;
  logic       snap_seen;
  logic       apply_load;
  logic       snap_load;
  logic       snap_clk;

  // Keep the synchronizers and acknowledges free of the exchange reset. A
  // short reset that cleared an acknowledge while the first stage still holds
  // the request would end the handshake at the fabric side, and the shadow or
  // the held registers would then load a second time.
  rxb_sync apply_sync (
    .clk (xclk),
    .rst (1'b0),
    .d   (apply_req),
    .q   (apply_seen)
  );

  rxb_sync snap_sync (
    .clk (xclk),
    .rst (1'b0),
    .d   (snap_req),
    .q   (snap_seen)
  );

  // Load the shadow from the transfer register while the request is new. The
  // fabric side holds that register still from before the request until the
  // acknowledge returns, so it is read here without a synchronizer.
  assign apply_load = apply_seen & ~apply_ack;

  // Hold a new acknowledge back during the exchange reset, which would clear
  // the load, so that a request that arrives in the reset loads once the reset
  // has ended. An acknowledge that is already high stays high until the
  // request falls.
  always_ff @(posedge xclk) begin
    apply_ack <= apply_seen & (rst_n | apply_ack);
  end

  // Return the shadow to its reset geometry on an exchange reset, which wins
  // over a load in the same cycle
  always_ff @(posedge xclk) begin
    if (!rst_n) begin
      frame_height <= 8'd68;
      tile_width <= 6'd30;
      start_row <= 7'd0;
      core_enable <= 4'hf;
    end
    else if (apply_load) begin
      frame_height <= xfer_height;
      tile_width <= xfer_width;
      start_row <= xfer_start;
      core_enable <= xfer_enable;
    end
  end

  // Capture the snapshot and request the clears in the same cycle. The clear
  // bits are held by the fabric side from the request until the next SNAP
  // write, and no reset changes them, so they are read here without a
  // synchronizer. The errors are cleared by either bit, the stall counters
  // only by the first.
  assign snap_load = snap_seen & ~snap_ack;
  assign clear = snap_load & snap_clear;
  assign clear_errors = snap_load & (snap_clear | snap_clear_errors);

  always_ff @(posedge xclk) begin
    snap_ack <= snap_seen;
  end

  // Check that the clear bits hold while the request can be sampled, and
  // that a request loads the held registers once, as it arrives. Both checks
  // wait for 16 cycles of exchange reset, as the state before any reset is
  // arbitrary. The count feeds the checks alone, so synthesis removes it.
  bit [4:0] reset_cycles = 5'd0;

  always_ff @(posedge xclk) begin
    if (!rst_n && !reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  clear_bits_held: assert property (@(posedge xclk) disable iff (!reset_cycles[4])
    ($past(snap_req) | snap_seen) |-> ($stable(snap_clear) && $stable(snap_clear_errors)))
    else $error("snapshot clear bits changed while the request could be sampled");

  one_load_per_request: assert property (@(posedge xclk) disable iff (!reset_cycles[4])
    snap_load |-> !$past(snap_req, 3))
    else $error("snapshot registers loaded again within one request");

  rxb_clock_gate snap_gate (
    .clk       (xclk),
    .enable    (snap_load),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int k = 0; k < 4; k++) begin
      snap_status[k] <= status[k];
      snap_stall[k] <= stall_count[k];
      snap_marks[k] <= marks[k];
    end
    snap_shadow <= {core_enable, 1'b0, start_row, 2'b00, tile_width, frame_height};
  end
endmodule
