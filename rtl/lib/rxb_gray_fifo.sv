// Dual-clock Gray pointer FIFO

module rxb_gray_fifo
  import rxb_gray_pkg::*;
#(
  parameter int DEPTH = 10,
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             wclk,
  input  logic             wrst,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic [4:0]       w_read_index,
  output logic [4:0]       w_count,
  output logic [DEPTH-1:0] w_occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] w_stored,

  input  logic             rclk,
  input  logic             rrst,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             r_empty
);

  localparam logic [4:0] RESET_GRAY = to_gray(ring_first(DEPTH));

  logic [4:0]       w_index;
  logic [4:0]       w_gray;
  logic [DEPTH-1:0] w_select;
  logic [4:0]       r_gray_sync;
  logic [4:0]       r_gray;
  logic [DEPTH-1:0] r_select;
  logic [4:0]       w_gray_sync;
  logic [DEPTH-1:0][WIDTH-1:0] stored;

  // The read side works from the Gray code and the entry select alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]       r_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write pointer
  rxb_gray_ptr #(
    .DEPTH (DEPTH)
  ) write_pointer (
    .clk     (wclk),
    .rst     (wrst),
    .advance (push),
    .index   (w_index),
    .gray    (w_gray),
    .select  (w_select)
  );

  // Write the storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rxb_clock_gate gate (
      .clk       (wclk),
      .enable    (push & w_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wdata;
    end

    assign stored[i] = value;
  end

  // Bring the read pointer into the write domain
  rxb_sync #(
    .WIDTH       (5),
    .RESET_VALUE (RESET_GRAY)
  ) read_pointer_sync (
    .clk (wclk),
    .rst (wrst),
    .d   (r_gray),
    .q   (r_gray_sync)
  );

  always_ff @(posedge wclk) begin
    if (wrst) begin
      w_read_index <= ring_first(DEPTH);
    end else begin
      w_read_index <= from_gray(r_gray_sync);
    end
  end

  assign w_count = ring_distance(w_index, w_read_index, DEPTH);

  // Flag the entries that hold unread words, as the write side sees them
  logic [4:0] read_offset;
  logic [4:0] read_entry;

  assign read_offset = w_read_index - ring_first(DEPTH);
  assign read_entry = (read_offset >= 5'(DEPTH)) ? read_offset - 5'(DEPTH) : read_offset;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (5'(i) >= read_entry) begin
        w_occupied[i] = (5'(i) - read_entry) < w_count;
      end else begin
        w_occupied[i] = (5'(i) + 5'(DEPTH) - read_entry) < w_count;
      end
    end
  end

  assign w_stored = stored;

  // Read pointer
  rxb_gray_ptr #(
    .DEPTH (DEPTH)
  ) read_pointer (
    .clk     (rclk),
    .rst     (rrst),
    .advance (pop),
    .index   (r_index),
    .gray    (r_gray),
    .select  (r_select)
  );

  // Bring the write pointer into the read domain
  rxb_sync #(
    .WIDTH       (5),
    .RESET_VALUE (RESET_GRAY)
  ) write_pointer_sync (
    .clk (rclk),
    .rst (rrst),
    .d   (w_gray),
    .q   (w_gray_sync)
  );

  assign r_empty = (w_gray_sync == r_gray);

  // Select the head entry
  always_comb begin
    rdata = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rdata = rdata | (stored[i] & {WIDTH{r_select[i]}});
    end
  end

endmodule
