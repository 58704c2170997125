// Rectangle walker

module rxb_walker
  import rxb_gray_pkg::*;
  import rxb_port_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  input  logic             xclk,
  input  logic             exchange_reset,
  input  logic             sb_nbr_west,
  input  logic             sb_nbr_east,

  input  logic             rq_empty,
  input  logic [25:0]      rq_rect,
  output logic             rq_pop,

  input  logic [4:0]       rd_read_index,

  input  logic [6:0]       wb_done_recon,
  input  logic [6:0]       wb_done_filt,
  input  logic [6:0]       eb_done_recon,
  input  logic [6:0]       eb_done_filt,
  input  logic [1:0]       wb_done_valid,
  input  logic [1:0]       eb_done_valid,

  output logic             wb_rd_valid,
  output logic [1:0]       wb_rd_bank,
  output logic [7:0]       wb_rd_row,
  output logic             eb_rd_valid,
  output logic [1:0]       eb_rd_bank,
  output logic [7:0]       eb_rd_row,

  output logic             word_valid,
  output logic             word_read,
  output logic             word_side,
  output logic             word_last,
  output logic [LANES-1:0] word_mask,
  output logic [3:0]       word_offset,

  output logic             sb_err_rect,
  output logic             busy,
  output logic             queued
);

  // Popped rectangle
  logic        l_valid;
  logic [25:0] l_rect;
  logic        l_side;
  logic [6:0]  l_row;
  logic        l_filt;
  logic        l_chroma;
  logic [5:0]  l_first;
  logic [5:0]  l_count;
  logic [3:0]  l_offset;
  logic [7:0]  l_base;
  logic [7:0]  l_word;
  logic        l_absent;
  logic        l_offset_bad;

  // Prepared rectangle
  logic             n_valid;
  logic             n_side;
  logic [6:0]       n_row;
  logic             n_filt;
  logic             n_chroma;
  logic [6:0]       n_sample;
  logic [5:0]       n_count;
  logic             n_last;
  logic [1:0]       n_bank;
  logic [7:0]       n_bank_row;
  logic             n_zero_all;
  logic             n_zero;
  logic [LANES-1:0] n_mask;
  logic [3:0]       n_offset;

  // Active rectangle, current word
  logic             a_valid;
  logic             a_side;
  logic [6:0]       a_row;
  logic             a_filt;
  logic             a_chroma;
  logic [6:0]       a_sample;
  logic [5:0]       a_count;
  logic             a_last;
  logic [1:0]       a_bank;
  logic [7:0]       a_bank_row;
  logic             a_zero_all;
  logic             a_zero;
  logic [LANES-1:0] a_mask;
  logic [3:0]       a_offset;

  logic       mark_ok;
  logic       credit_ok;
  logic [4:0] issue_index;
  logic [4:0] used;
  logic       issue;
  logic       a_finish;
  logic       a_take;
  logic       n_to_a;
  logic       n_take;
  logic       l_to_n;
  logic       l_take;
  logic [6:0] n_done;
  logic [6:0] a_done;
  logic       n_done_valid;
  logic       a_done_valid;
  logic [6:0] a_sample_next;
  logic       a_past_next;

  // Move rectangles along: FIFO head, popped, prepared, active
  assign issue = a_valid & credit_ok & (a_zero | mark_ok);
  assign a_finish = issue & a_last;
  assign a_take = !a_valid | a_finish;
  assign n_to_a = n_valid & a_take;
  assign n_take = !n_valid | n_to_a;
  assign l_to_n = l_valid & n_take;
  assign l_take = !l_valid | l_to_n;
  assign rq_pop = !rq_empty & l_take;

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      l_valid <= 1'b0;
      n_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      l_valid <= rq_pop | (l_valid & !l_to_n);
      n_valid <= l_to_n | (n_valid & !n_to_a);
      a_valid <= n_to_a | (a_valid & !a_finish);
    end
  end

  always_ff @(posedge xclk) begin
    if (rq_pop) begin
      l_rect <= rq_rect;
    end
  end

  // Split the request
  assign l_side = l_rect[25];
  assign l_row = l_rect[24:18];
  assign l_filt = l_rect[17];
  assign l_chroma = l_rect[16];
  assign l_first = l_rect[15:10];
  assign l_count = l_rect[9:4];
  assign l_offset = l_rect[3:0];

  // Find the first word and its bank
  always_comb begin
    case ({l_filt, l_chroma})
      2'b00: l_base = 8'd0;
      2'b01: l_base = 8'd64;
      2'b10: l_base = 8'd96;
      default: l_base = 8'd160;
    endcase
  end

  assign l_word = l_base + {2'b0, l_first};
  assign l_absent = l_side ? !sb_nbr_east : !sb_nbr_west;
  assign l_offset_bad = l_chroma ? (l_offset >= 4'd6) : (l_offset >= 4'd12);

  always_ff @(posedge xclk) begin
    if (l_to_n) begin
      n_side <= l_side;
      n_row <= l_row;
      n_filt <= l_filt;
      n_chroma <= l_chroma;
      n_sample <= {1'b0, l_first};
      n_count <= l_count;
      n_last <= (l_count == 6'd0);
      n_bank <= word_bank(l_word);
      n_bank_row <= word_row(l_row[1:0], l_word);
      n_zero_all <= l_absent | l_offset_bad;
      n_zero <= l_absent | l_offset_bad | (l_chroma & l_first[5]);
      n_mask <= lane_mask(l_offset, l_chroma);
      n_offset <= l_offset;
    end
  end

  // Step the active rectangle one word per issue
  assign a_sample_next = a_sample + 7'd1;
  assign a_past_next = a_chroma ? (a_sample_next[6] | a_sample_next[5]) : a_sample_next[6];

  always_ff @(posedge xclk) begin
    if (n_to_a) begin
      a_side <= n_side;
      a_row <= n_row;
      a_filt <= n_filt;
      a_chroma <= n_chroma;
      a_sample <= n_sample;
      a_count <= n_count;
      a_last <= n_last;
      a_bank <= n_bank;
      a_bank_row <= n_bank_row;
      a_zero_all <= n_zero_all;
      a_zero <= n_zero;
      a_mask <= n_mask;
      a_offset <= n_offset;
    end else if (issue) begin
      a_sample <= a_sample_next;
      a_count <= a_count - 6'd1;
      a_last <= (a_count == 6'd1);
      a_zero <= a_zero_all | a_past_next;
      if (a_bank == 2'd2) begin
        a_bank <= 2'd0;
        a_bank_row <= a_bank_row + 8'd1;
      end else begin
        a_bank <= a_bank + 2'd1;
      end
    end
  end

  // Compare the done marks for both rectangles and keep the one that will
  // be active next cycle, so the issue decision reads a flop. A side with no
  // valid mark holds every word of that kind.
  assign n_done = n_side ? (n_filt ? eb_done_filt : eb_done_recon) : (n_filt ? wb_done_filt : wb_done_recon);
  assign a_done = a_side ? (a_filt ? eb_done_filt : eb_done_recon) : (a_filt ? wb_done_filt : wb_done_recon);
  assign n_done_valid = n_side ? eb_done_valid[n_filt] : wb_done_valid[n_filt];
  assign a_done_valid = a_side ? eb_done_valid[a_filt] : wb_done_valid[a_filt];

  always_ff @(posedge xclk) begin
    if (n_to_a) begin
      mark_ok <= n_done_valid & row_not_before(n_done, n_row);
    end else begin
      mark_ok <= a_done_valid & row_not_before(a_done, a_row);
    end
  end

  // Count read FIFO entries taken by words issued and not yet read out
  assign used = ring_distance(issue_index, rd_read_index, FIFO_DEPTH);

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      issue_index <= ring_first(FIFO_DEPTH);
      credit_ok <= 1'b1;
    end else if (issue) begin
      issue_index <= ring_next(issue_index, FIFO_DEPTH);
      credit_ok <= (used < 5'(FIFO_DEPTH - 1));
    end else begin
      credit_ok <= (used < 5'(FIFO_DEPTH));
    end
  end

  // Issue the word into the gap request register
  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      wb_rd_valid <= 1'b0;
      eb_rd_valid <= 1'b0;
      word_valid <= 1'b0;
      word_read <= 1'b0;
      sb_err_rect <= 1'b0;
    end else begin
      wb_rd_valid <= issue & !a_zero & !a_side;
      eb_rd_valid <= issue & !a_zero & a_side;
      word_valid <= issue;
      word_read <= issue & !a_zero;
      sb_err_rect <= issue & a_zero;
    end
  end

  always_ff @(posedge xclk) begin
    if (issue & !a_zero & !a_side) begin
      wb_rd_bank <= a_bank;
      wb_rd_row <= a_bank_row;
    end
    if (issue & !a_zero & a_side) begin
      eb_rd_bank <= a_bank;
      eb_rd_row <= a_bank_row;
    end
  end

  // Pass the word's alignment to the aligner
  always_ff @(posedge xclk) begin
    word_side <= a_side;
    word_last <= a_last;
    word_mask <= a_zero ? '0 : a_mask;
    word_offset <= a_offset;
  end

  assign busy = l_valid | n_valid | a_valid;

  // Count the rectangles held behind the one being walked
  assign queued = (l_valid & n_valid) | (l_valid & a_valid) | (n_valid & a_valid);

endmodule
