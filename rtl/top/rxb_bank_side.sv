// Bank side of one edge
module rxb_bank_side (
  input  logic         xclk,
  input  logic         rst_n,
  input  logic         writer_crst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [119:0] wr_data,
  input  logic         wr_mark,
  input  logic         wr_mark_kind,
  input  logic [6:0]   wr_mark_row,
  output logic [2:0]   wr_ready,

  input  logic         rd_valid,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_row,
  output logic [119:0] rd_data,
  output logic [6:0]   done_recon,
  output logic [6:0]   done_filt,
  output logic [1:0]   done_valid
);
  logic [2:0]   rd_hit;
  logic [2:0]   wr_hit;
  logic [2:0]   wr_take;
  logic [2:0]   held_valid_next;
  logic [2:0]   return_select;
  logic [119:0] bank_data [3];

  // Decode bank hits once for the three arbiters
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      rd_hit[b] = rd_valid & (rd_bank == 2'(b));
      wr_hit[b] = wr_valid & (wr_bank == 2'(b));
    end
  end

  // Arbitrate and store each bank
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [119:0] sram_wdata;
    logic [127:0] sram_rdata;

    rxb_bank_arbiter arbiter (
      .xclk            (xclk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .rd_hit          (rd_hit[b]),
      .rd_row          (rd_row),
      .wr_hit          (wr_hit[b]),
      .wr_row          (wr_row),
      .wr_data         (wr_data),
      .wr_ready        (wr_ready[b]),
      .wr_take         (wr_take[b]),
      .held_valid_next (held_valid_next[b]),
      .sram_ce         (sram_ce),
      .sram_we         (sram_we),
      .sram_addr       (sram_addr),
      .sram_wdata      (sram_wdata)
    );

    sram_256x128 bank (
      .clk   (xclk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({8'd0, sram_wdata}),
      .rdata (sram_rdata)
    );

    logic unused_rdata;

    assign unused_rdata = &{1'b0, sram_rdata[127:120]};
    assign bank_data[b] = sram_rdata[119:0];
  end

  // Register the return bank select
  always_ff @(posedge xclk) begin
    if (!rst_n) begin
      return_select <= 3'd0;
    end
    else begin
      return_select <= rd_hit;
    end
  end

  // Select the returning bank, zero when none was read
  assign rd_data = ({120{return_select[0]}} & bank_data[0])
                 | ({120{return_select[1]}} & bank_data[1])
                 | ({120{return_select[2]}} & bank_data[2]);

  // Take completion marks from the writer
  logic       mark_rst;
  logic       mark_take;
  logic       new_recon;
  logic       new_filt;
  logic       drained;
  logic       pend_recon;
  logic       pend_filt;
  logic [6:0] pend_recon_row;
  logic [6:0] pend_filt_row;
  logic       pend_recon_next;
  logic       pend_filt_next;
  logic [6:0] pend_recon_row_next;
  logic [6:0] pend_filt_row_next;

  assign mark_rst = ~rst_n | writer_crst;
  assign mark_take = wr_mark & (|wr_take);
  assign new_recon = mark_take & ~wr_mark_kind;
  assign new_filt = mark_take & wr_mark_kind;

  // Apply the newest mark of each kind only in a cycle that leaves every held
  // entry empty. The completion word may sit behind a held write on another
  // bank, and the reader must never see a mark ahead of its data.
  assign pend_recon_next = pend_recon | new_recon;
  assign pend_filt_next = pend_filt | new_filt;
  assign pend_recon_row_next = new_recon ? wr_mark_row : pend_recon_row;
  assign pend_filt_row_next = new_filt ? wr_mark_row : pend_filt_row;
  assign drained = ~|held_valid_next;

  // A pending mark is dropped by an exchange reset, which also drops the
  // held writes that it waits for.
  always_ff @(posedge xclk) begin
    if (mark_rst) begin
      pend_recon <= 1'b0;
      pend_filt <= 1'b0;
      pend_recon_row <= 7'd0;
      pend_filt_row <= 7'd0;
    end
    else begin
      pend_recon <= pend_recon_next & ~drained;
      pend_filt <= pend_filt_next & ~drained;
      pend_recon_row <= pend_recon_row_next;
      pend_filt_row <= pend_filt_row_next;
    end
  end

  // The applied marks describe what the SRAMs hold, so they keep through an
  // exchange reset, which keeps the SRAM contents. Only the writer's core
  // reset makes them invalid, until its first completion word of each kind
  // is applied.
  always_ff @(posedge xclk) begin
    if (writer_crst) begin
      done_recon <= 7'd0;
      done_filt <= 7'd0;
      done_valid <= 2'b00;
    end
    else if (rst_n) begin
      if (pend_recon_next && drained) begin
        done_recon <= pend_recon_row_next;
        done_valid[0] <= 1'b1;
      end
      if (pend_filt_next && drained) begin
        done_filt <= pend_filt_row_next;
        done_valid[1] <= 1'b1;
      end
    end
  end
endmodule
