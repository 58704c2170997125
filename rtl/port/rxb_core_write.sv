// Core-side write port

module rxb_core_write
  import rxb_port_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  input  logic                        cclk,
  input  logic                        core_open_next,

  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [WORD_BITS-1:0]        wr_data,
  input  logic [15:0]                 wr_tag,

  input  logic [7:0]                  stamp,
  input  logic [7:0]                  request_count,
  output logic                        position_limit,
  input  logic [4:0]                  fifo_count,
  input  logic [FIFO_DEPTH-1:0]       fifo_occupied,
  input  logic [FIFO_DEPTH-1:0][WRITE_ENTRY_BITS-1:0] fifo_stored,
  output logic                        fifo_push,
  output logic [WRITE_ENTRY_BITS-1:0] fifo_entry
);

  logic                 is_position;
  logic                 open;
  logic [WORD_BITS-1:0] entry_data;
  logic [FIFO_DEPTH-1:0] stamp_far;

  // Stamp position words with the request count
  assign is_position = (wr_tag[7:0] == POSITION_WORD);
  assign entry_data = is_position ? {104'b0, stamp, 3'b0, wr_data[4:0]} : wr_data;

  assign fifo_push = wr_valid & wr_ready;
  assign fifo_entry = {wr_tag, entry_data};

  // Register the ready, counting this cycle's push. It rises one cycle after
  // the port opens, so that the core sees rd_restart before any transfer.
  always_ff @(posedge cclk) begin
    open <= core_open_next;
  end

  always_ff @(posedge cclk) begin
    if (fifo_push) begin
      wr_ready <= core_open_next & open & (fifo_count < 5'(FIFO_DEPTH - 1));
    end else begin
      wr_ready <= core_open_next & open & (fifo_count < 5'(FIFO_DEPTH));
    end
  end

  // Stop requests before a waiting position word's stamp can alias. The
  // entries are read where the core side wrote them, and the read pointer
  // seen here lags the exchange side, so a word counts a little longer than
  // it stays, which only holds requests back sooner. The registered count
  // lags this cycle's request by one, so the limit is one short of the span
  // and the ready that it drives ends exactly at the span.
  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      stamp_far[i] = fifo_occupied[i] & (fifo_stored[i][WORD_BITS +: 8] == POSITION_WORD)
                   & (8'(request_count - fifo_stored[i][15:8]) >= POSITION_SPAN - 8'd1);
    end
  end

  assign position_limit = |stamp_far;

endmodule
