// Bank arbiter
module rxb_bank_arbiter (
  input  logic         xclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_hit,
  input  logic [7:0]   rd_row,
  input  logic         wr_hit,
  input  logic [7:0]   wr_row,
  input  logic [119:0] wr_data,

  output logic         wr_ready,
  output logic         wr_take,
  output logic         held_valid_next,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [119:0] sram_wdata
);
  logic         held_valid;
  logic [7:0]   held_row;
  logic [119:0] held_data;
  logic         held_load;
  logic         held_clk;

  // Accept a new write only while the held entry is empty
  assign wr_take = wr_hit & wr_ready;
  assign held_load = wr_take & rd_hit;
  assign held_valid_next = rd_hit & (held_valid | wr_take);

  // Grant the read, then the held entry, then the new write
  assign sram_ce = rd_hit | held_valid | wr_take;
  assign sram_we = ~rd_hit & (held_valid | wr_take);
  assign sram_addr = rd_hit ? rd_row : (held_valid ? held_row : wr_row);
  assign sram_wdata = held_valid ? held_data : wr_data;

  // Track the held entry. Ready is registered from the next held state, so it
  // always equals an empty entry, and it stays low in reset.
  always_ff @(posedge xclk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      wr_ready <= 1'b0;
    end
    else begin
      held_valid <= held_valid_next;
      wr_ready <= ~held_valid_next;
    end
  end

  // Load the held entry on a write that meets a read
  rxb_clock_gate held_gate (
    .clk       (xclk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= wr_row;
    held_data <= wr_data;
  end
endmodule
