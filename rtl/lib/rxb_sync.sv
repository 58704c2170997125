// Two-flop synchronizer

module rxb_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Capture the asynchronous input
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  // Only the second stage takes the destination reset, so the first stage
  // keeps sampling the source without any logic in front of it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2 <= RESET_VALUE;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
