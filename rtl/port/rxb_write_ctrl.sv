// Exchange-side write controller

module rxb_write_ctrl
  import rxb_port_pkg::*;
(
  input  logic                        xclk,
  input  logic                        exchange_reset,
  input  logic                        scan_en,
  input  logic                        sb_nbr_west,
  input  logic                        sb_nbr_east,

  input  logic                        wr_empty,
  input  logic [WRITE_ENTRY_BITS-1:0] wr_entry,
  output logic                        wr_pop,

  input  logic                        sb_lim_hold,
  input  logic                        sb_lim_en,
  input  logic [6:0]                  sb_lim_row,
  input  logic [7:0]                  delivered,

  output logic                        wb_wr_valid,
  output logic [1:0]                  wb_wr_bank,
  output logic [7:0]                  wb_wr_row,
  output logic [WORD_BITS-1:0]        wb_wr_data,
  output logic                        wb_wr_mark,
  output logic                        wb_wr_mark_kind,
  output logic [6:0]                  wb_wr_mark_row,
  input  logic [2:0]                  wb_wr_ready,

  output logic                        eb_wr_valid,
  output logic [1:0]                  eb_wr_bank,
  output logic [7:0]                  eb_wr_row,
  output logic [WORD_BITS-1:0]        eb_wr_data,
  output logic                        eb_wr_mark,
  output logic                        eb_wr_mark_kind,
  output logic [6:0]                  eb_wr_mark_row,
  input  logic [2:0]                  eb_wr_ready,

  output logic                        sb_pos_valid,
  output logic [6:0]                  sb_pos_row,
  output logic [4:0]                  sb_pos_col,
  output logic                        sb_stall,
  output logic                        sb_err_tag,
  output logic                        head_valid
);

  // Head entry fields
  logic [15:0]          head_tag;
  logic [7:0]           head_word;
  logic                 head_gap;
  logic                 head_position;
  logic                 head_data_word;

  // Decoded head register
  logic                 d_valid;
  logic                 d_strip;
  logic [6:0]           d_row;
  logic [7:0]           d_word;
  logic [WORD_BITS-1:0] d_data;
  logic                 d_position;
  logic                 d_data_ok;
  logic                 d_drop;
  logic                 d_mark;
  logic                 d_clk;

  logic       allowed;
  logic [1:0] gap_free;
  logic       d_gap_free;
  logic       to_gap;
  logic       to_queue;
  logic       d_move;
  logic       load_west;
  logic       load_east;
  logic       west_clk;
  logic       east_clk;
  logic [1:0] d_bank;
  logic [7:0] d_bank_row;

  // Pending position queue, entry 0 oldest
  logic [1:0] pq_valid;
  logic [6:0] pq_row [2];
  logic [4:0] pq_col [2];
  logic [7:0] pq_stamp [2];
  logic       release_position;

  // Decode the FIFO head while popping it
  logic [3:0] wb_ready_padded;
  logic [3:0] eb_ready_padded;

  assign head_tag = wr_entry[WORD_BITS +: 16];
  assign head_word = head_tag[7:0];
  assign head_gap = head_tag[15] ? sb_nbr_east : sb_nbr_west;
  assign head_position = (head_word == POSITION_WORD);
  assign head_data_word = (head_word < FIRST_BAD_WORD);

  assign d_move = to_gap | to_queue | (d_valid & d_drop);
  assign wr_pop = !wr_empty & (!d_valid | d_move);

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= wr_pop | (d_valid & !d_move);
    end
  end

  rxb_clock_gate head_gate (
    .clk       (xclk),
    .enable    (wr_pop),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_strip <= head_tag[15];
    d_row <= head_tag[14:8];
    d_word <= head_word;
    d_data <= wr_entry[WORD_BITS-1:0];
    d_position <= head_position;
    d_data_ok <= head_data_word & head_gap;
    d_drop <= !head_position & !(head_data_word & head_gap);
    d_mark <= (head_word == RECON_DONE_WORD) | (head_word == FILT_DONE_WORD);
  end

  // Check the scoreboard limit
  assign allowed = !sb_lim_hold & (!sb_lim_en | row_not_after(d_row, sb_lim_row));

  // Pad the ready vectors so that bank code 3, which no request carries,
  // still reads a defined value
  assign wb_ready_padded = {1'b0, wb_wr_ready};
  assign eb_ready_padded = {1'b0, eb_wr_ready};

  // A gap request register is free when empty or taken by its bank this cycle
  assign gap_free[0] = !wb_wr_valid | wb_ready_padded[wb_wr_bank];
  assign gap_free[1] = !eb_wr_valid | eb_ready_padded[eb_wr_bank];
  assign d_gap_free = gap_free[d_strip];

  assign to_gap = d_valid & d_gap_free & d_data_ok & allowed;
  assign to_queue = d_valid & d_position & !(pq_valid[0] & pq_valid[1]);
  assign load_west = to_gap & !d_strip;
  assign load_east = to_gap & d_strip;

  // Load the gap request registers
  assign d_bank = word_bank(d_word);
  assign d_bank_row = word_row(d_row[1:0], d_word);

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      wb_wr_valid <= 1'b0;
      wb_wr_mark <= 1'b0;
      eb_wr_valid <= 1'b0;
      eb_wr_mark <= 1'b0;
    end else begin
      if (load_west) begin
        wb_wr_valid <= 1'b1;
        wb_wr_mark <= d_mark;
      end else if (gap_free[0]) begin
        wb_wr_valid <= 1'b0;
        wb_wr_mark <= 1'b0;
      end
      if (load_east) begin
        eb_wr_valid <= 1'b1;
        eb_wr_mark <= d_mark;
      end else if (gap_free[1]) begin
        eb_wr_valid <= 1'b0;
        eb_wr_mark <= 1'b0;
      end
    end
  end

  rxb_clock_gate west_gate (
    .clk       (xclk),
    .enable    (load_west),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  rxb_clock_gate east_gate (
    .clk       (xclk),
    .enable    (load_east),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    wb_wr_bank <= d_bank;
    wb_wr_row <= d_bank_row;
    wb_wr_data <= d_data;
    wb_wr_mark_kind <= d_word[7];
    wb_wr_mark_row <= d_row;
  end

  always_ff @(posedge east_clk) begin
    eb_wr_bank <= d_bank;
    eb_wr_row <= d_bank_row;
    eb_wr_data <= d_data;
    eb_wr_mark_kind <= d_word[7];
    eb_wr_mark_row <= d_row;
  end

  // Report stalls and dropped words
  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      sb_stall <= 1'b0;
      sb_err_tag <= 1'b0;
    end else begin
      sb_stall <= d_valid & d_data_ok & !allowed;
      sb_err_tag <= d_valid & d_drop;
    end
  end

  // Release the oldest position once the core has taken every earlier
  // rectangle whole
  assign release_position = pq_valid[0] & count_not_before(delivered, pq_stamp[0]);

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      pq_valid <= '0;
    end else begin
      if (release_position) begin
        pq_valid <= {1'b0, pq_valid[1]};
      end
      if (to_queue) begin
        if (release_position ? !pq_valid[1] : !pq_valid[0]) begin
          pq_valid[0] <= 1'b1;
        end else begin
          pq_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge xclk) begin
    if (release_position) begin
      pq_row[0] <= pq_row[1];
      pq_col[0] <= pq_col[1];
      pq_stamp[0] <= pq_stamp[1];
    end
    if (to_queue) begin
      if (release_position ? !pq_valid[1] : !pq_valid[0]) begin
        pq_row[0] <= d_row;
        pq_col[0] <= d_data[4:0];
        pq_stamp[0] <= d_data[15:8];
      end else begin
        pq_row[1] <= d_row;
        pq_col[1] <= d_data[4:0];
        pq_stamp[1] <= d_data[15:8];
      end
    end
  end

  always_ff @(posedge xclk) begin
    if (exchange_reset) begin
      sb_pos_valid <= 1'b0;
    end else begin
      sb_pos_valid <= release_position;
    end
  end

  always_ff @(posedge xclk) begin
    if (release_position) begin
      sb_pos_row <= pq_row[0];
      sb_pos_col <= pq_col[0];
    end
  end

  assign head_valid = d_valid;

endmodule
