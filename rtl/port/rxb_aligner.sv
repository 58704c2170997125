// Read word aligner

module rxb_aligner
  import rxb_port_pkg::*;
(
  input  logic                       xclk,
  input  logic                       exchange_reset,
  input  logic                       scan_en,

  input  logic                       word_valid,
  input  logic                       word_read,
  input  logic                       word_side,
  input  logic                       word_last,
  input  logic [LANES-1:0]           word_mask,
  input  logic [3:0]                 word_offset,

  input  logic [WORD_BITS-1:0]       wb_rd_data,
  input  logic [WORD_BITS-1:0]       eb_rd_data,

  output logic                       rd_push,
  output logic [READ_ENTRY_BITS-1:0] rd_entry
);

  logic             return_valid;
  logic             return_read;
  logic             return_side;
  logic             return_last;
  logic [LANES-1:0] return_mask;
  logic [3:0]       return_offset;

  logic             align_valid;
  logic             align_side;
  logic             align_last;
  logic [LANES-1:0] align_mask;
  logic [3:0]       align_offset;

  logic                 west_clk;
  logic                 east_clk;
  logic [WORD_BITS-1:0] west_data;
  logic [WORD_BITS-1:0] east_data;

  logic [LANE_BITS-1:0] lanes [LANES];
  logic [LANE_BITS-1:0] shift1 [LANES];
  logic [LANE_BITS-1:0] shift2 [LANES];
  logic [LANE_BITS-1:0] shift4 [LANES];
  logic [LANE_BITS-1:0] shift8 [LANES];
  logic [WORD_BITS-1:0] aligned;

  // Follow the word while the top reads the bank (X1)
  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      return_valid <= 1'b0;
      return_read <= 1'b0;
    end else begin
      return_valid <= word_valid;
      return_read <= word_read;
    end
  end

  always_ff @(posedge xclk) begin
    return_side <= word_side;
    return_last <= word_last;
    return_mask <= word_mask;
    return_offset <= word_offset;
  end

  // Capture the returned word in its gap's input register (X2)
  rxb_clock_gate west_gate (
    .clk       (xclk),
    .enable    (return_read & !return_side),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  rxb_clock_gate east_gate (
    .clk       (xclk),
    .enable    (return_read & return_side),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= wb_rd_data;
  end

  always_ff @(posedge east_clk) begin
    east_data <= eb_rd_data;
  end

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= return_valid;
    end
  end

  always_ff @(posedge xclk) begin
    align_side <= return_side;
    align_last <= return_last;
    align_mask <= return_mask;
    align_offset <= return_offset;
  end

  // Shift lanes down by the offset, then clear the lanes past the strip;
  // the read FIFO entry is the X3 register
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lanes[j] = align_side ? east_data[LANE_BITS*j +: LANE_BITS] : west_data[LANE_BITS*j +: LANE_BITS];
    end
    for (int j = 0; j < LANES; j++) begin
      shift1[j] = lanes[j];
      if (align_offset[0]) begin
        shift1[j] = (j + 1 < LANES) ? lanes[(j + 1) % LANES] : '0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      shift2[j] = shift1[j];
      if (align_offset[1]) begin
        shift2[j] = (j + 2 < LANES) ? shift1[(j + 2) % LANES] : '0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      shift4[j] = shift2[j];
      if (align_offset[2]) begin
        shift4[j] = (j + 4 < LANES) ? shift2[(j + 4) % LANES] : '0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      shift8[j] = shift4[j];
      if (align_offset[3]) begin
        shift8[j] = (j + 8 < LANES) ? shift4[(j + 8) % LANES] : '0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      aligned[LANE_BITS*j +: LANE_BITS] = align_mask[j] ? shift8[j] : '0;
    end
  end

  assign rd_push = align_valid;
  assign rd_entry = {align_last, aligned};

endmodule
