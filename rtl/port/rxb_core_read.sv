// Core-side read port

module rxb_core_read
  import rxb_port_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  input  logic                       cclk,
  input  logic                       scan_en,
  input  logic                       core_flush,
  input  logic                       core_open_next,
  input  logic                       exchange_seen,

  input  logic                       rq_valid,
  output logic                       rq_ready,
  output logic                       rq_push,
  input  logic [4:0]                 rq_fifo_count,
  output logic [7:0]                 stamp,
  output logic [7:0]                 rq_count,
  input  logic                       position_limit,
  output logic [7:0]                 delivered_gray,

  input  logic                       rd_fifo_empty,
  input  logic [READ_ENTRY_BITS-1:0] rd_fifo_entry,
  output logic                       rd_fifo_pop,

  output logic                       rd_valid,
  input  logic                       rd_ready,
  output logic [WORD_BITS-1:0]       rd_data,
  output logic                       rd_last,
  output logic                       rd_restart
);

  logic [7:0] delivered;
  logic [7:0] delivered_next;
  logic       last_taken;
  logic       open;
  logic       output_clk;

  // Accept read requests
  assign rq_push = rq_valid & rq_ready;

  always_ff @(posedge cclk) begin
    if (rq_push) begin
      rq_ready <= core_open_next & open & !position_limit & (rq_fifo_count < 5'(FIFO_DEPTH - 1));
    end else begin
      rq_ready <= core_open_next & open & !position_limit & (rq_fifo_count < 5'(FIFO_DEPTH));
    end
  end

  // Count accepted requests; a request accepted with a position word counts
  // ahead of it, so the position waits for that rectangle too.
  always_ff @(posedge cclk) begin
    if (core_flush) begin
      rq_count <= '0;
    end else if (rq_push) begin
      rq_count <= rq_count + 8'd1;
    end
  end

  assign stamp = rq_count + {7'b0, rq_push};

  // Load the read data output register
  assign rd_fifo_pop = core_open_next & !rd_fifo_empty & (!rd_valid | rd_ready);

  always_ff @(posedge cclk) begin
    rd_valid <= core_open_next & (rd_fifo_pop | (rd_valid & !rd_ready));
  end

  rxb_clock_gate output_gate (
    .clk       (cclk),
    .enable    (rd_fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= rd_fifo_entry[WORD_BITS-1:0];
  end

  // Keep the last flag on the free clock, cleared while the port is closed,
  // so that it is known from the first cycle after any reset
  always_ff @(posedge cclk) begin
    if (!core_open_next) begin
      rd_last <= 1'b0;
    end else if (rd_fifo_pop) begin
      rd_last <= rd_fifo_entry[WORD_BITS];
    end
  end

  // Flag the first open cycle after an exchange reset to the core, one cycle
  // before either ready can rise. The flag is made here, beside the other
  // read-port outputs, because the reset controller sits far from the south
  // edge.
  always_ff @(posedge cclk) begin
    open <= core_open_next;
    rd_restart <= core_open_next & !open & exchange_seen;
  end

  // Count the rectangles handed to the core, in Gray code for the exchange
  // side, which releases position words against it. The count reads its own
  // copy of the last flag, so that the output register drives the port alone.
  always_ff @(posedge cclk) begin
    if (!core_open_next) begin
      last_taken <= 1'b0;
    end else if (rd_fifo_pop) begin
      last_taken <= rd_fifo_entry[WORD_BITS];
    end
  end

  assign delivered_next = delivered + 8'd1;

  always_ff @(posedge cclk) begin
    if (core_flush) begin
      delivered <= '0;
      delivered_gray <= '0;
    end else if (rd_valid & rd_ready & last_taken) begin
      delivered <= delivered_next;
      delivered_gray <= count_to_gray(delivered_next);
    end
  end

endmodule
