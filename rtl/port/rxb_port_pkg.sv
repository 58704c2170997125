// Port partition constants and address helpers

package rxb_port_pkg;

  localparam int WORD_BITS = 120;
  localparam int LANES     = 12;
  localparam int LANE_BITS = 10;

  // Write FIFO entry: tag, data
  localparam int WRITE_ENTRY_BITS = 16 + WORD_BITS;

  // Read FIFO entry: last flag, data
  localparam int READ_ENTRY_BITS = 1 + WORD_BITS;

  localparam logic [7:0] RECON_DONE_WORD = 8'd95;
  localparam logic [7:0] FILT_DONE_WORD  = 8'd191;
  localparam logic [7:0] POSITION_WORD   = 8'd255;
  localparam logic [7:0] FIRST_BAD_WORD  = 8'd192;

  // Rectangles that may be accepted after a position word still in the wr
  // FIFO, so that its 8-bit stamp compares without aliasing
  localparam logic [7:0] POSITION_SPAN = 8'd127;

  // Divide a word number by three
  function automatic logic [7:0] quotient_by_three(input logic [7:0] value);
    logic [7:0] quotient;
    logic [2:0] remainder;
    remainder = '0;
    for (int i = 7; i >= 0; i--) begin
      remainder = {remainder[1:0], value[i]};
      quotient[i] = (remainder >= 3'd3);
      if (quotient[i]) begin
        remainder = remainder - 3'd3;
      end
    end
    return quotient;
  endfunction

  function automatic logic [1:0] remainder_by_three(input logic [7:0] value);
    logic [2:0] remainder;
    remainder = '0;
    for (int i = 7; i >= 0; i--) begin
      remainder = {remainder[1:0], value[i]};
      if (remainder >= 3'd3) begin
        remainder = remainder - 3'd3;
      end
    end
    return remainder[1:0];
  endfunction

  // Bank of a word in its slot; the slot base of 192 words is a multiple of three
  function automatic logic [1:0] word_bank(input logic [7:0] word);
    return remainder_by_three(word);
  endfunction

  // Bank row of a word of a slot
  function automatic logic [7:0] word_row(input logic [1:0] slot, input logic [7:0] word);
    return {slot, 6'b0} + quotient_by_three(word);
  endfunction

  // Compare rows by their signed 7-bit difference
  function automatic logic row_not_after(input logic [6:0] first, input logic [6:0] second);
    return signed'(7'(first - second)) <= 7'sd0;
  endfunction

  function automatic logic row_not_before(input logic [6:0] first, input logic [6:0] second);
    return signed'(7'(first - second)) >= 7'sd0;
  endfunction

  // Compare counts by their signed 8-bit difference
  function automatic logic count_not_before(input logic [7:0] first, input logic [7:0] second);
    return signed'(8'(first - second)) >= 8'sd0;
  endfunction

  // Convert an 8-bit count to and from its reflected Gray code
  function automatic logic [7:0] count_to_gray(input logic [7:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [7:0] count_from_gray(input logic [7:0] gray);
    logic [7:0] count;
    count[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      count[i] = count[i + 1] ^ gray[i];
    end
    return count;
  endfunction

  // Lanes that receive a sample after the shift by the offset
  function automatic logic [LANES-1:0] lane_mask(input logic [3:0] offset, input logic chroma);
    logic [LANES-1:0] mask;
    for (int j = 0; j < LANES; j++) begin
      if (chroma) begin
        mask[j] = (5'(j % 6) + {1'b0, offset}) < 5'd6;
      end else begin
        mask[j] = (5'(j) + {1'b0, offset}) < 5'd12;
      end
    end
    return mask;
  endfunction

endpackage
