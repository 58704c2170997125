// Reference exchange top
module rxb_top (
  input  logic         xclk,
  input  logic         cclk0,
  input  logic         cclk1,
  input  logic         cclk2,
  input  logic         cclk3,
  input  logic         fclk,
  input  logic         xrst_n,
  input  logic         crst0_n,
  input  logic         crst1_n,
  input  logic         crst2_n,
  input  logic         crst3_n,
  input  logic         frst_n,

  input  logic         wr0_valid,
  output logic         wr0_ready,
  input  logic [127:0] wr0_data,
  input  logic [15:0]  wr0_tag,
  input  logic         rq0_valid,
  output logic         rq0_ready,
  input  logic [25:0]  rq0_rect,
  output logic         rd0_valid,
  input  logic         rd0_ready,
  output logic [127:0] rd0_data,
  output logic         rd0_last,
  output logic         rd0_restart,

  input  logic         wr1_valid,
  output logic         wr1_ready,
  input  logic [127:0] wr1_data,
  input  logic [15:0]  wr1_tag,
  input  logic         rq1_valid,
  output logic         rq1_ready,
  input  logic [25:0]  rq1_rect,
  output logic         rd1_valid,
  input  logic         rd1_ready,
  output logic [127:0] rd1_data,
  output logic         rd1_last,
  output logic         rd1_restart,

  input  logic         wr2_valid,
  output logic         wr2_ready,
  input  logic [127:0] wr2_data,
  input  logic [15:0]  wr2_tag,
  input  logic         rq2_valid,
  output logic         rq2_ready,
  input  logic [25:0]  rq2_rect,
  output logic         rd2_valid,
  input  logic         rd2_ready,
  output logic [127:0] rd2_data,
  output logic         rd2_last,
  output logic         rd2_restart,

  input  logic         wr3_valid,
  output logic         wr3_ready,
  input  logic [127:0] wr3_data,
  input  logic [15:0]  wr3_tag,
  input  logic         rq3_valid,
  output logic         rq3_ready,
  input  logic [25:0]  rq3_rect,
  output logic         rd3_valid,
  input  logic         rd3_ready,
  output logic [127:0] rd3_data,
  output logic         rd3_last,
  output logic         rd3_restart,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);
  // Synchronize and order the resets
  logic [3:0] sb_xreset;
  logic       port_xrst_n;
  logic       exchange_rst_n;
  logic       frst_n_sync;

  rxb_reset resets (
    .xclk           (xclk),
    .fclk           (fclk),
    .xrst_n         (xrst_n),
    .frst_n         (frst_n),
    .port_xreset    (sb_xreset),
    .port_xrst_n    (port_xrst_n),
    .exchange_rst_n (exchange_rst_n),
    .frst_n_sync    (frst_n_sync)
  );

  // Tie the top's own chains, which are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = &{1'b0, scan_in[18:16]};
  assign scan_out[18:16] = 3'd0;

  // Drive the unused top byte of every read word low
  assign rd0_data[127:120] = 8'd0;
  assign rd1_data[127:120] = 8'd0;
  assign rd2_data[127:120] = 8'd0;
  assign rd3_data[127:120] = 8'd0;

  // Ignore the unused top byte of every write word
  logic unused_write_bits;

  assign unused_write_bits = &{1'b0, wr0_data[127:120], wr1_data[127:120], wr2_data[127:120], wr3_data[127:120]};

  // East gap interfaces of partitions 0 to 2
  logic         eb_wr_valid [3];
  logic [1:0]   eb_wr_bank [3];
  logic [7:0]   eb_wr_row [3];
  logic [119:0] eb_wr_data [3];
  logic         eb_wr_mark [3];
  logic         eb_wr_mark_kind [3];
  logic [6:0]   eb_wr_mark_row [3];
  logic [2:0]   eb_wr_ready [3];
  logic         eb_rd_valid [3];
  logic [1:0]   eb_rd_bank [3];
  logic [7:0]   eb_rd_row [3];
  logic [119:0] eb_rd_data [3];
  logic [6:0]   eb_done_recon [3];
  logic [6:0]   eb_done_filt [3];
  logic [1:0]   eb_done_valid [3];

  // West gap interfaces of partitions 1 to 3
  logic         wb_wr_valid [1:3];
  logic [1:0]   wb_wr_bank [1:3];
  logic [7:0]   wb_wr_row [1:3];
  logic [119:0] wb_wr_data [1:3];
  logic         wb_wr_mark [1:3];
  logic         wb_wr_mark_kind [1:3];
  logic [6:0]   wb_wr_mark_row [1:3];
  logic [2:0]   wb_wr_ready [1:3];
  logic         wb_rd_valid [1:3];
  logic [1:0]   wb_rd_bank [1:3];
  logic [7:0]   wb_rd_row [1:3];
  logic [119:0] wb_rd_data [1:3];
  logic [6:0]   wb_done_recon [1:3];
  logic [6:0]   wb_done_filt [1:3];
  logic [1:0]   wb_done_valid [1:3];

  // Scoreboard interfaces
  logic [3:0]   sb_pos_valid;
  logic [6:0]   sb_pos_row [4];
  logic [4:0]   sb_pos_col [4];
  logic [3:0]   sb_lim_hold;
  logic [3:0]   sb_lim_en;
  logic [6:0]   sb_lim_row [4];
  logic [3:0]   sb_stall;
  logic [3:0]   sb_crst;
  logic [3:0]   sb_err_tag;
  logic [3:0]   sb_err_rect;
  logic [3:0]   sb_status [4];

  // Partitions, west to east
  rxb_port partition0 (
    .xclk            (xclk),
    .cclk            (cclk0),
    .xrst_n          (port_xrst_n),
    .crst_n          (crst0_n),
    .wr_valid        (wr0_valid),
    .wr_ready        (wr0_ready),
    .wr_data         (wr0_data[119:0]),
    .wr_tag          (wr0_tag),
    .rq_valid        (rq0_valid),
    .rq_ready        (rq0_ready),
    .rq_rect         (rq0_rect),
    .rd_valid        (rd0_valid),
    .rd_ready        (rd0_ready),
    .rd_data         (rd0_data[119:0]),
    .rd_last         (rd0_last),
    .rd_restart      (rd0_restart),
    .wb_wr_valid     (),
    .wb_wr_bank      (),
    .wb_wr_row       (),
    .wb_wr_data      (),
    .wb_wr_mark      (),
    .wb_wr_mark_kind (),
    .wb_wr_mark_row  (),
    .wb_wr_ready     (3'd0),
    .wb_rd_valid     (),
    .wb_rd_bank      (),
    .wb_rd_row       (),
    .wb_rd_data      (120'd0),
    .wb_done_recon   (7'd0),
    .wb_done_filt    (7'd0),
    .wb_done_valid   (2'b00),
    .eb_wr_valid     (eb_wr_valid[0]),
    .eb_wr_bank      (eb_wr_bank[0]),
    .eb_wr_row       (eb_wr_row[0]),
    .eb_wr_data      (eb_wr_data[0]),
    .eb_wr_mark      (eb_wr_mark[0]),
    .eb_wr_mark_kind (eb_wr_mark_kind[0]),
    .eb_wr_mark_row  (eb_wr_mark_row[0]),
    .eb_wr_ready     (eb_wr_ready[0]),
    .eb_rd_valid     (eb_rd_valid[0]),
    .eb_rd_bank      (eb_rd_bank[0]),
    .eb_rd_row       (eb_rd_row[0]),
    .eb_rd_data      (eb_rd_data[0]),
    .eb_done_recon   (eb_done_recon[0]),
    .eb_done_filt    (eb_done_filt[0]),
    .eb_done_valid   (eb_done_valid[0]),
    .sb_pos_valid    (sb_pos_valid[0]),
    .sb_pos_row      (sb_pos_row[0]),
    .sb_pos_col      (sb_pos_col[0]),
    .sb_lim_hold     (sb_lim_hold[0]),
    .sb_lim_en       (sb_lim_en[0]),
    .sb_lim_row      (sb_lim_row[0]),
    .sb_stall        (sb_stall[0]),
    .sb_crst         (sb_crst[0]),
    .sb_xreset       (sb_xreset[0]),
    .sb_err_tag      (sb_err_tag[0]),
    .sb_err_rect     (sb_err_rect[0]),
    .sb_status       (sb_status[0]),
    .sb_nbr_west     (1'b0),
    .sb_nbr_east     (1'b1),
    .sb_spare_in     (4'b0000),
    .sb_spare_out    (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  rxb_port partition1 (
    .xclk            (xclk),
    .cclk            (cclk1),
    .xrst_n          (port_xrst_n),
    .crst_n          (crst1_n),
    .wr_valid        (wr1_valid),
    .wr_ready        (wr1_ready),
    .wr_data         (wr1_data[119:0]),
    .wr_tag          (wr1_tag),
    .rq_valid        (rq1_valid),
    .rq_ready        (rq1_ready),
    .rq_rect         (rq1_rect),
    .rd_valid        (rd1_valid),
    .rd_ready        (rd1_ready),
    .rd_data         (rd1_data[119:0]),
    .rd_last         (rd1_last),
    .rd_restart      (rd1_restart),
    .wb_wr_valid     (wb_wr_valid[1]),
    .wb_wr_bank      (wb_wr_bank[1]),
    .wb_wr_row       (wb_wr_row[1]),
    .wb_wr_data      (wb_wr_data[1]),
    .wb_wr_mark      (wb_wr_mark[1]),
    .wb_wr_mark_kind (wb_wr_mark_kind[1]),
    .wb_wr_mark_row  (wb_wr_mark_row[1]),
    .wb_wr_ready     (wb_wr_ready[1]),
    .wb_rd_valid     (wb_rd_valid[1]),
    .wb_rd_bank      (wb_rd_bank[1]),
    .wb_rd_row       (wb_rd_row[1]),
    .wb_rd_data      (wb_rd_data[1]),
    .wb_done_recon   (wb_done_recon[1]),
    .wb_done_filt    (wb_done_filt[1]),
    .wb_done_valid   (wb_done_valid[1]),
    .eb_wr_valid     (eb_wr_valid[1]),
    .eb_wr_bank      (eb_wr_bank[1]),
    .eb_wr_row       (eb_wr_row[1]),
    .eb_wr_data      (eb_wr_data[1]),
    .eb_wr_mark      (eb_wr_mark[1]),
    .eb_wr_mark_kind (eb_wr_mark_kind[1]),
    .eb_wr_mark_row  (eb_wr_mark_row[1]),
    .eb_wr_ready     (eb_wr_ready[1]),
    .eb_rd_valid     (eb_rd_valid[1]),
    .eb_rd_bank      (eb_rd_bank[1]),
    .eb_rd_row       (eb_rd_row[1]),
    .eb_rd_data      (eb_rd_data[1]),
    .eb_done_recon   (eb_done_recon[1]),
    .eb_done_filt    (eb_done_filt[1]),
    .eb_done_valid   (eb_done_valid[1]),
    .sb_pos_valid    (sb_pos_valid[1]),
    .sb_pos_row      (sb_pos_row[1]),
    .sb_pos_col      (sb_pos_col[1]),
    .sb_lim_hold     (sb_lim_hold[1]),
    .sb_lim_en       (sb_lim_en[1]),
    .sb_lim_row      (sb_lim_row[1]),
    .sb_stall        (sb_stall[1]),
    .sb_crst         (sb_crst[1]),
    .sb_xreset       (sb_xreset[1]),
    .sb_err_tag      (sb_err_tag[1]),
    .sb_err_rect     (sb_err_rect[1]),
    .sb_status       (sb_status[1]),
    .sb_nbr_west     (1'b1),
    .sb_nbr_east     (1'b1),
    .sb_spare_in     (4'b0000),
    .sb_spare_out    (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rxb_port partition2 (
    .xclk            (xclk),
    .cclk            (cclk2),
    .xrst_n          (port_xrst_n),
    .crst_n          (crst2_n),
    .wr_valid        (wr2_valid),
    .wr_ready        (wr2_ready),
    .wr_data         (wr2_data[119:0]),
    .wr_tag          (wr2_tag),
    .rq_valid        (rq2_valid),
    .rq_ready        (rq2_ready),
    .rq_rect         (rq2_rect),
    .rd_valid        (rd2_valid),
    .rd_ready        (rd2_ready),
    .rd_data         (rd2_data[119:0]),
    .rd_last         (rd2_last),
    .rd_restart      (rd2_restart),
    .wb_wr_valid     (wb_wr_valid[2]),
    .wb_wr_bank      (wb_wr_bank[2]),
    .wb_wr_row       (wb_wr_row[2]),
    .wb_wr_data      (wb_wr_data[2]),
    .wb_wr_mark      (wb_wr_mark[2]),
    .wb_wr_mark_kind (wb_wr_mark_kind[2]),
    .wb_wr_mark_row  (wb_wr_mark_row[2]),
    .wb_wr_ready     (wb_wr_ready[2]),
    .wb_rd_valid     (wb_rd_valid[2]),
    .wb_rd_bank      (wb_rd_bank[2]),
    .wb_rd_row       (wb_rd_row[2]),
    .wb_rd_data      (wb_rd_data[2]),
    .wb_done_recon   (wb_done_recon[2]),
    .wb_done_filt    (wb_done_filt[2]),
    .wb_done_valid   (wb_done_valid[2]),
    .eb_wr_valid     (eb_wr_valid[2]),
    .eb_wr_bank      (eb_wr_bank[2]),
    .eb_wr_row       (eb_wr_row[2]),
    .eb_wr_data      (eb_wr_data[2]),
    .eb_wr_mark      (eb_wr_mark[2]),
    .eb_wr_mark_kind (eb_wr_mark_kind[2]),
    .eb_wr_mark_row  (eb_wr_mark_row[2]),
    .eb_wr_ready     (eb_wr_ready[2]),
    .eb_rd_valid     (eb_rd_valid[2]),
    .eb_rd_bank      (eb_rd_bank[2]),
    .eb_rd_row       (eb_rd_row[2]),
    .eb_rd_data      (eb_rd_data[2]),
    .eb_done_recon   (eb_done_recon[2]),
    .eb_done_filt    (eb_done_filt[2]),
    .eb_done_valid   (eb_done_valid[2]),
    .sb_pos_valid    (sb_pos_valid[2]),
    .sb_pos_row      (sb_pos_row[2]),
    .sb_pos_col      (sb_pos_col[2]),
    .sb_lim_hold     (sb_lim_hold[2]),
    .sb_lim_en       (sb_lim_en[2]),
    .sb_lim_row      (sb_lim_row[2]),
    .sb_stall        (sb_stall[2]),
    .sb_crst         (sb_crst[2]),
    .sb_xreset       (sb_xreset[2]),
    .sb_err_tag      (sb_err_tag[2]),
    .sb_err_rect     (sb_err_rect[2]),
    .sb_status       (sb_status[2]),
    .sb_nbr_west     (1'b1),
    .sb_nbr_east     (1'b1),
    .sb_spare_in     (4'b0000),
    .sb_spare_out    (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rxb_port partition3 (
    .xclk            (xclk),
    .cclk            (cclk3),
    .xrst_n          (port_xrst_n),
    .crst_n          (crst3_n),
    .wr_valid        (wr3_valid),
    .wr_ready        (wr3_ready),
    .wr_data         (wr3_data[119:0]),
    .wr_tag          (wr3_tag),
    .rq_valid        (rq3_valid),
    .rq_ready        (rq3_ready),
    .rq_rect         (rq3_rect),
    .rd_valid        (rd3_valid),
    .rd_ready        (rd3_ready),
    .rd_data         (rd3_data[119:0]),
    .rd_last         (rd3_last),
    .rd_restart      (rd3_restart),
    .wb_wr_valid     (wb_wr_valid[3]),
    .wb_wr_bank      (wb_wr_bank[3]),
    .wb_wr_row       (wb_wr_row[3]),
    .wb_wr_data      (wb_wr_data[3]),
    .wb_wr_mark      (wb_wr_mark[3]),
    .wb_wr_mark_kind (wb_wr_mark_kind[3]),
    .wb_wr_mark_row  (wb_wr_mark_row[3]),
    .wb_wr_ready     (wb_wr_ready[3]),
    .wb_rd_valid     (wb_rd_valid[3]),
    .wb_rd_bank      (wb_rd_bank[3]),
    .wb_rd_row       (wb_rd_row[3]),
    .wb_rd_data      (wb_rd_data[3]),
    .wb_done_recon   (wb_done_recon[3]),
    .wb_done_filt    (wb_done_filt[3]),
    .wb_done_valid   (wb_done_valid[3]),
    .eb_wr_valid     (),
    .eb_wr_bank      (),
    .eb_wr_row       (),
    .eb_wr_data      (),
    .eb_wr_mark      (),
    .eb_wr_mark_kind (),
    .eb_wr_mark_row  (),
    .eb_wr_ready     (3'd0),
    .eb_rd_valid     (),
    .eb_rd_bank      (),
    .eb_rd_row       (),
    .eb_rd_data      (120'd0),
    .eb_done_recon   (7'd0),
    .eb_done_filt    (7'd0),
    .eb_done_valid   (2'b00),
    .sb_pos_valid    (sb_pos_valid[3]),
    .sb_pos_row      (sb_pos_row[3]),
    .sb_pos_col      (sb_pos_col[3]),
    .sb_lim_hold     (sb_lim_hold[3]),
    .sb_lim_en       (sb_lim_en[3]),
    .sb_lim_row      (sb_lim_row[3]),
    .sb_stall        (sb_stall[3]),
    .sb_crst         (sb_crst[3]),
    .sb_xreset       (sb_xreset[3]),
    .sb_err_tag      (sb_err_tag[3]),
    .sb_err_rect     (sb_err_rect[3]),
    .sb_status       (sb_status[3]),
    .sb_nbr_west     (1'b1),
    .sb_nbr_east     (1'b0),
    .sb_spare_in     (4'b0000),
    .sb_spare_out    (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Geometry shadow in use
  logic [5:0] tile_width;
  logic [6:0] start_row;
  logic [3:0] core_enable;

  // Bank sides of each edge
  for (genvar e = 0; e < 3; e++) begin : g_edge
    rxb_bank_side side_w (
      .xclk         (xclk),
      .rst_n        (exchange_rst_n),
      .writer_crst  (sb_crst[e]),
      .scan_en      (scan_en),
      .wr_valid     (eb_wr_valid[e]),
      .wr_bank      (eb_wr_bank[e]),
      .wr_row       (eb_wr_row[e]),
      .wr_data      (eb_wr_data[e]),
      .wr_mark      (eb_wr_mark[e]),
      .wr_mark_kind (eb_wr_mark_kind[e]),
      .wr_mark_row  (eb_wr_mark_row[e]),
      .wr_ready     (eb_wr_ready[e]),
      .rd_valid     (wb_rd_valid[e+1]),
      .rd_bank      (wb_rd_bank[e+1]),
      .rd_row       (wb_rd_row[e+1]),
      .rd_data      (wb_rd_data[e+1]),
      .done_recon   (wb_done_recon[e+1]),
      .done_filt    (wb_done_filt[e+1]),
      .done_valid   (wb_done_valid[e+1])
    );

    rxb_bank_side side_e (
      .xclk         (xclk),
      .rst_n        (exchange_rst_n),
      .writer_crst  (sb_crst[e+1]),
      .scan_en      (scan_en),
      .wr_valid     (wb_wr_valid[e+1]),
      .wr_bank      (wb_wr_bank[e+1]),
      .wr_row       (wb_wr_row[e+1]),
      .wr_data      (wb_wr_data[e+1]),
      .wr_mark      (wb_wr_mark[e+1]),
      .wr_mark_kind (wb_wr_mark_kind[e+1]),
      .wr_mark_row  (wb_wr_mark_row[e+1]),
      .wr_ready     (wb_wr_ready[e+1]),
      .rd_valid     (eb_rd_valid[e]),
      .rd_bank      (eb_rd_bank[e]),
      .rd_row       (eb_rd_row[e]),
      .rd_data      (eb_rd_data[e]),
      .done_recon   (eb_done_recon[e]),
      .done_filt    (eb_done_filt[e]),
      .done_valid   (eb_done_valid[e])
    );
  end

  // Track core positions and limits
  logic        clear;
  logic        clear_errors;
  logic [6:0]  position [4];
  logic [4:0]  column [4];
  logic [3:0]  position_valid;
  logic [3:0]  distance_error;
  logic [3:0]  tag_error;
  logic [3:0]  rect_error;
  logic [3:0]  column_error;
  logic [31:0] stall_count [4];

  rxb_scoreboard scoreboard (
    .xclk           (xclk),
    .rst_n          (exchange_rst_n),
    .start_row      (start_row),
    .core_enable    (core_enable),
    .tile_width     (tile_width),
    .pos_valid      (sb_pos_valid),
    .pos_row        (sb_pos_row),
    .pos_col        (sb_pos_col),
    .core_reset     (sb_crst),
    .stall          (sb_stall),
    .err_tag        (sb_err_tag),
    .err_rect       (sb_err_rect),
    .lim_hold       (sb_lim_hold),
    .lim_en         (sb_lim_en),
    .lim_row        (sb_lim_row),
    .clear          (clear),
    .clear_errors   (clear_errors),
    .position       (position),
    .column         (column),
    .position_valid (position_valid),
    .distance_error (distance_error),
    .tag_error      (tag_error),
    .rect_error     (rect_error),
    .column_error   (column_error),
    .stall_count    (stall_count)
  );

  // Pack each core's status word
  logic [21:0] status [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      status[k] = {column_error[k], rect_error[k], tag_error[k], distance_error[k], sb_crst[k], sb_status[k], position_valid[k], column[k], position[k]};
    end
  end

  // Gather the applied marks of the two strips that each core writes
  logic [31:0] marks [4];

  always_comb begin
    marks[0] = {wb_done_valid[1][1], wb_done_filt[1], wb_done_valid[1][0], wb_done_recon[1], 16'd0};
    marks[1] = {wb_done_valid[2][1], wb_done_filt[2], wb_done_valid[2][0], wb_done_recon[2],
                eb_done_valid[0][1], eb_done_filt[0], eb_done_valid[0][0], eb_done_recon[0]};
    marks[2] = {wb_done_valid[3][1], wb_done_filt[3], wb_done_valid[3][0], wb_done_recon[3],
                eb_done_valid[1][1], eb_done_filt[1], eb_done_valid[1][0], eb_done_recon[1]};
    marks[3] = {16'd0, eb_done_valid[2][1], eb_done_filt[2], eb_done_valid[2][0], eb_done_recon[2]};
  end

  // Exchange side of the register crossings
  logic        apply_req;
  logic        apply_ack;
  logic [7:0]  xfer_height;
  logic [5:0]  xfer_width;
  logic [6:0]  xfer_start;
  logic [3:0]  xfer_enable;
  logic        snap_req;
  logic        snap_clear;
  logic        snap_clear_errors;
  logic        snap_ack;
  logic [21:0] snap_status [4];
  logic [31:0] snap_stall [4];
  logic [31:0] snap_marks [4];
  logic [27:0] snap_shadow;

  rxb_exchange_regs exchange_regs (
    .xclk         (xclk),
    .rst_n        (exchange_rst_n),
    .scan_en      (scan_en),
    .apply_req    (apply_req),
    .xfer_height  (xfer_height),
    .xfer_width   (xfer_width),
    .xfer_start   (xfer_start),
    .xfer_enable  (xfer_enable),
    .apply_ack    (apply_ack),
    .tile_width   (tile_width),
    .start_row    (start_row),
    .core_enable  (core_enable),
    .snap_req     (snap_req),
    .snap_clear   (snap_clear),
    .snap_clear_errors (snap_clear_errors),
    .snap_ack     (snap_ack),
    .clear        (clear),
    .clear_errors (clear_errors),
    .status       (status),
    .stall_count  (stall_count),
    .marks        (marks),
    .snap_status  (snap_status),
    .snap_stall   (snap_stall),
    .snap_marks   (snap_marks),
    .snap_shadow  (snap_shadow)
  );

  // AHB-Lite registers
  rxb_ahb_regs ahb_regs (
    .fclk        (fclk),
    .rst_n       (frst_n_sync),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .apply_req   (apply_req),
    .xfer_height (xfer_height),
    .xfer_width  (xfer_width),
    .xfer_start  (xfer_start),
    .xfer_enable (xfer_enable),
    .apply_ack   (apply_ack),
    .snap_req    (snap_req),
    .snap_clear  (snap_clear),
    .snap_clear_errors (snap_clear_errors),
    .snap_ack    (snap_ack),
    .snap_status (snap_status),
    .snap_stall  (snap_stall),
    .snap_marks  (snap_marks),
    .snap_shadow (snap_shadow)
  );
endmodule
