// Gray ring pointer

module rxb_gray_ptr
  import rxb_gray_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  output logic [4:0]       index,
  output logic [4:0]       gray,
  output logic [DEPTH-1:0] select
);

  logic [4:0] index_next;

  assign index_next = ring_next(index, DEPTH);

  // Keep the index, its Gray code and the one-hot entry select in step
  always_ff @(posedge clk) begin
    if (rst) begin
      index <= ring_first(DEPTH);
      gray <= to_gray(ring_first(DEPTH));
      select <= DEPTH'(1);
    end else if (advance) begin
      index <= index_next;
      gray <= to_gray(index_next);
      select <= {select[DEPTH-2:0], select[DEPTH-1]};
    end
  end

endmodule
