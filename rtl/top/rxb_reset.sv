// Top reset synchronizers
module rxb_reset (
  input  logic       xclk,
  input  logic       fclk,
  input  logic       xrst_n,
  input  logic       frst_n,
  input  logic [3:0] port_xreset,
  output logic       port_xrst_n,
  output logic       exchange_rst_n,
  output logic       frst_n_sync
);
  logic       xrst_n_stage2;
  logic [1:0] xrst_n_pipe;
  logic       xrst_asserted;
  logic       all_closed;
  logic       xrst_request;

  // Synchronize the exchange reset
  rxb_sync xrst_sync (
    .clk (xclk),
    .rst (1'b0),
    .d   (xrst_n),
    .q   (xrst_n_stage2)
  );

  // Add two distribution stages
  always_ff @(posedge xclk) begin
    xrst_n_pipe <= {xrst_n_pipe[0], xrst_n_stage2};
  end

  assign xrst_asserted = !xrst_n_pipe[1];
  assign all_closed = &port_xreset;

  // Hold the request until every partition has closed. A pulse too short for
  // a partition's core clock would otherwise reset the top and slip past it.
  always_ff @(posedge xclk) begin
    xrst_request <= xrst_asserted | (xrst_request & !all_closed);
  end

  // Reset the partitions from the request
  always_ff @(posedge xclk) begin
    port_xrst_n <= !xrst_request;
  end

  // Reset the top only behind closed partitions and release it with the request
  always_ff @(posedge xclk) begin
    exchange_rst_n <= !(xrst_request & all_closed);
  end

  // Synchronize the fabric reset
  rxb_sync frst_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (frst_n),
    .q   (frst_n_sync)
  );
endmodule
