// Port partition

module rxb_port
  import rxb_port_pkg::*;
#(
  parameter int FIFO_DEPTH = 12
) (
  input  logic         xclk,
  input  logic         cclk,
  input  logic         xrst_n,
  input  logic         crst_n,

  input  logic         wr_valid,
  output logic         wr_ready,
  // Bits 127 to 120 of a written word are never stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [119:0] wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  wr_tag,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [25:0]  rq_rect,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [119:0] rd_data,
  output logic         rd_last,
  output logic         rd_restart,

  output logic         wb_wr_valid,
  output logic [1:0]   wb_wr_bank,
  output logic [7:0]   wb_wr_row,
  output logic [119:0] wb_wr_data,
  output logic         wb_wr_mark,
  output logic         wb_wr_mark_kind,
  output logic [6:0]   wb_wr_mark_row,
  input  logic [2:0]   wb_wr_ready,
  output logic         wb_rd_valid,
  output logic [1:0]   wb_rd_bank,
  output logic [7:0]   wb_rd_row,
  input  logic [119:0] wb_rd_data,
  input  logic [6:0]   wb_done_recon,
  input  logic [6:0]   wb_done_filt,
  input  logic [1:0]   wb_done_valid,

  output logic         eb_wr_valid,
  output logic [1:0]   eb_wr_bank,
  output logic [7:0]   eb_wr_row,
  output logic [119:0] eb_wr_data,
  output logic         eb_wr_mark,
  output logic         eb_wr_mark_kind,
  output logic [6:0]   eb_wr_mark_row,
  input  logic [2:0]   eb_wr_ready,
  output logic         eb_rd_valid,
  output logic [1:0]   eb_rd_bank,
  output logic [7:0]   eb_rd_row,
  input  logic [119:0] eb_rd_data,
  input  logic [6:0]   eb_done_recon,
  input  logic [6:0]   eb_done_filt,
  input  logic [1:0]   eb_done_valid,

  output logic         sb_pos_valid,
  output logic [6:0]   sb_pos_row,
  output logic [4:0]   sb_pos_col,
  input  logic         sb_lim_hold,
  input  logic         sb_lim_en,
  input  logic [6:0]   sb_lim_row,
  output logic         sb_stall,
  output logic         sb_crst,
  output logic         sb_xreset,
  output logic         sb_err_tag,
  output logic         sb_err_rect,
  output logic [3:0]   sb_status,
  input  logic         sb_nbr_west,
  input  logic         sb_nbr_east,
  // Reserved for metal-only changes, read and driven by nothing yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   sb_spare_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   sb_spare_out,

  input  logic         scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Resets and port state
  logic core_flush;
  logic core_open_next;
  logic exchange_seen;
  logic exchange_reset;

  // Write path
  logic                        wr_fifo_push;
  logic [WRITE_ENTRY_BITS-1:0] wr_fifo_entry;
  logic [4:0]                  wr_fifo_count;
  logic [FIFO_DEPTH-1:0]       wr_fifo_occupied;
  logic [FIFO_DEPTH-1:0][WRITE_ENTRY_BITS-1:0] wr_fifo_stored;
  logic                        wr_fifo_pop;
  logic [WRITE_ENTRY_BITS-1:0] wr_fifo_head;
  logic                        wr_fifo_empty;

  // Read path
  logic                       rq_push;
  logic [4:0]                 rq_fifo_count;
  logic [7:0]                 stamp;
  logic [7:0]                 rq_count;
  logic                       rq_fifo_pop;
  logic [25:0]                rq_fifo_head;
  logic                       rq_fifo_empty;
  logic                       position_limit;
  logic [7:0]                 delivered_gray;
  logic [7:0]                 delivered_gray_sync;
  logic [7:0]                 delivered;
  logic                       walker_busy;
  logic                       walker_queued;
  logic                       write_head_valid;
  logic                       word_valid;
  logic                       word_read;
  logic                       word_side;
  logic                       word_last;
  logic [LANES-1:0]           word_mask;
  logic [3:0]                 word_offset;
  logic                       rd_fifo_push;
  logic [READ_ENTRY_BITS-1:0] rd_fifo_entry;
  logic [4:0]                 rd_read_index;
  logic [4:0]                 rd_fifo_count;
  logic                       rd_fifo_pop;
  logic [READ_ENTRY_BITS-1:0] rd_fifo_head;
  logic                       rd_fifo_empty;

  // The write and request FIFOs need only their occupancy on the core side.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] wr_read_index;
  logic [4:0] rq_read_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sequence the resets of both sides
  rxb_reset_ctrl reset_ctrl (
    .cclk           (cclk),
    .xclk           (xclk),
    .crst_n         (crst_n),
    .xrst_n         (xrst_n),
    .core_flush     (core_flush),
    .core_open_next (core_open_next),
    .exchange_seen  (exchange_seen),
    .exchange_reset (exchange_reset),
    .sb_xreset      (sb_xreset),
    .sb_crst        (sb_crst)
  );

  // Core-side write port
  rxb_core_write #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) core_write (
    .cclk           (cclk),
    .core_open_next (core_open_next),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_tag         (wr_tag),
    .stamp          (stamp),
    .request_count  (rq_count),
    .position_limit (position_limit),
    .fifo_count     (wr_fifo_count),
    .fifo_occupied  (wr_fifo_occupied),
    .fifo_stored    (wr_fifo_stored),
    .fifo_push      (wr_fifo_push),
    .fifo_entry     (wr_fifo_entry)
  );

  // Write FIFO into the exchange clock
  rxb_gray_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (WRITE_ENTRY_BITS)
  ) wr_fifo (
    .scan_en      (scan_en),
    .wclk         (cclk),
    .wrst         (core_flush),
    .push         (wr_fifo_push),
    .wdata        (wr_fifo_entry),
    .w_read_index (wr_read_index),
    .w_count      (wr_fifo_count),
    .w_occupied   (wr_fifo_occupied),
    .w_stored     (wr_fifo_stored),
    .rclk         (xclk),
    .rrst         (exchange_reset),
    .pop          (wr_fifo_pop),
    .rdata        (wr_fifo_head),
    .r_empty      (wr_fifo_empty)
  );

  // Scoreboard check and gap write requests
  rxb_write_ctrl write_ctrl (
    .xclk            (xclk),
    .exchange_reset  (exchange_reset),
    .scan_en         (scan_en),
    .sb_nbr_west     (sb_nbr_west),
    .sb_nbr_east     (sb_nbr_east),
    .wr_empty        (wr_fifo_empty),
    .wr_entry        (wr_fifo_head),
    .wr_pop          (wr_fifo_pop),
    .sb_lim_hold     (sb_lim_hold),
    .sb_lim_en       (sb_lim_en),
    .sb_lim_row      (sb_lim_row),
    .delivered       (delivered),
    .wb_wr_valid     (wb_wr_valid),
    .wb_wr_bank      (wb_wr_bank),
    .wb_wr_row       (wb_wr_row),
    .wb_wr_data      (wb_wr_data),
    .wb_wr_mark      (wb_wr_mark),
    .wb_wr_mark_kind (wb_wr_mark_kind),
    .wb_wr_mark_row  (wb_wr_mark_row),
    .wb_wr_ready     (wb_wr_ready),
    .eb_wr_valid     (eb_wr_valid),
    .eb_wr_bank      (eb_wr_bank),
    .eb_wr_row       (eb_wr_row),
    .eb_wr_data      (eb_wr_data),
    .eb_wr_mark      (eb_wr_mark),
    .eb_wr_mark_kind (eb_wr_mark_kind),
    .eb_wr_mark_row  (eb_wr_mark_row),
    .eb_wr_ready     (eb_wr_ready),
    .sb_pos_valid    (sb_pos_valid),
    .sb_pos_row      (sb_pos_row),
    .sb_pos_col      (sb_pos_col),
    .sb_stall        (sb_stall),
    .sb_err_tag      (sb_err_tag),
    .head_valid      (write_head_valid)
  );

  // Core-side read port
  rxb_core_read #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) core_read (
    .cclk           (cclk),
    .scan_en        (scan_en),
    .core_flush     (core_flush),
    .core_open_next (core_open_next),
    .exchange_seen  (exchange_seen),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_push        (rq_push),
    .rq_fifo_count  (rq_fifo_count),
    .stamp          (stamp),
    .rq_count       (rq_count),
    .position_limit (position_limit),
    .delivered_gray (delivered_gray),
    .rd_fifo_empty  (rd_fifo_empty),
    .rd_fifo_entry  (rd_fifo_head),
    .rd_fifo_pop    (rd_fifo_pop),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_restart     (rd_restart)
  );


  // Request FIFO into the exchange clock
  rxb_gray_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (26)
  ) rq_fifo (
    .scan_en      (scan_en),
    .wclk         (cclk),
    .wrst         (core_flush),
    .push         (rq_push),
    .wdata        (rq_rect),
    .w_read_index (rq_read_index),
    .w_count      (rq_fifo_count),
    .w_occupied   (),
    .w_stored     (),
    .rclk         (xclk),
    .rrst         (exchange_reset),
    .pop          (rq_fifo_pop),
    .rdata        (rq_fifo_head),
    .r_empty      (rq_fifo_empty)
  );

  // Rectangle walker
  rxb_walker #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) walker (
    .xclk           (xclk),
    .exchange_reset (exchange_reset),
    .sb_nbr_west    (sb_nbr_west),
    .sb_nbr_east    (sb_nbr_east),
    .rq_empty       (rq_fifo_empty),
    .rq_rect        (rq_fifo_head),
    .rq_pop         (rq_fifo_pop),
    .rd_read_index  (rd_read_index),
    .wb_done_recon  (wb_done_recon),
    .wb_done_filt   (wb_done_filt),
    .eb_done_recon  (eb_done_recon),
    .eb_done_filt   (eb_done_filt),
    .wb_done_valid  (wb_done_valid),
    .eb_done_valid  (eb_done_valid),
    .wb_rd_valid    (wb_rd_valid),
    .wb_rd_bank     (wb_rd_bank),
    .wb_rd_row      (wb_rd_row),
    .eb_rd_valid    (eb_rd_valid),
    .eb_rd_bank     (eb_rd_bank),
    .eb_rd_row      (eb_rd_row),
    .word_valid     (word_valid),
    .word_read      (word_read),
    .word_side      (word_side),
    .word_last      (word_last),
    .word_mask      (word_mask),
    .word_offset    (word_offset),
    .sb_err_rect    (sb_err_rect),
    .busy           (walker_busy),
    .queued         (walker_queued)
  );

  // Align returned words into the read FIFO
  rxb_aligner aligner (
    .xclk           (xclk),
    .exchange_reset (exchange_reset),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_read      (word_read),
    .word_side      (word_side),
    .word_last      (word_last),
    .word_mask      (word_mask),
    .word_offset    (word_offset),
    .wb_rd_data     (wb_rd_data),
    .eb_rd_data     (eb_rd_data),
    .rd_push        (rd_fifo_push),
    .rd_entry       (rd_fifo_entry)
  );

  // Read FIFO back into the core clock
  rxb_gray_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (READ_ENTRY_BITS)
  ) rd_fifo (
    .scan_en      (scan_en),
    .wclk         (xclk),
    .wrst         (exchange_reset),
    .push         (rd_fifo_push),
    .wdata        (rd_fifo_entry),
    .w_read_index (rd_read_index),
    .w_count      (rd_fifo_count),
    .w_occupied   (),
    .w_stored     (),
    .rclk         (cclk),
    .rrst         (core_flush),
    .pop          (rd_fifo_pop),
    .rdata        (rd_fifo_head),
    .r_empty      (rd_fifo_empty)
  );

  // Bring the count of rectangles taken by the core into the exchange clock
  rxb_sync #(
    .WIDTH (8)
  ) delivered_sync (
    .clk (xclk),
    .rst (exchange_reset),
    .d   (delivered_gray),
    .q   (delivered_gray_sync)
  );

  assign delivered = count_from_gray(delivered_gray_sync);

  // Register the exchange-side status. The write controller's head register
  // and the rectangles queued in the walker count as FIFO entries, because
  // the core sees them as words and requests not yet taken.
  always_ff @(posedge xclk) begin
    sb_status <= {walker_busy, (rd_fifo_count == 5'd0), rq_fifo_empty & !walker_queued, wr_fifo_empty & !write_head_valid};
  end

  assign sb_spare_out = '0;
  assign scan_out = '0;

endmodule
