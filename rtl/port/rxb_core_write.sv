// Core-side write port

module rxb_core_write
  import rxb_port_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  input  logic                        cclk,
  input  logic                        core_reset,
  input  logic                        core_closed,
  input  logic                        core_restore,
  input  logic                        core_open_next,
  output logic                        restore_done,

  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [WORD_BITS-1:0]        wr_data,
  input  logic [15:0]                 wr_tag,

  input  logic [7:0]                  stamp,
  input  logic [4:0]                  fifo_count,
  output logic                        fifo_push,
  output logic [WRITE_ENTRY_BITS-1:0] fifo_entry
);

  localparam int RESTORE_STEPS = 5;

  logic       accept;
  logic       is_position;
  logic       is_completion;
  logic       position_valid;
  logic [6:0] position_row;
  logic [4:0] position_col;
  logic [3:0] mark_valid;
  logic [6:0] mark_row [4];
  logic [2:0] restore_step;
  logic       restoring;
  logic       restore_position;
  logic       restore_item_valid;
  logic [1:0] restore_mark;

  logic                 entry_flag;
  logic [15:0]          entry_tag;
  logic [WORD_BITS-1:0] entry_data;

  // Decode the offered word
  assign accept = wr_valid & wr_ready;
  assign is_position = (wr_tag[7:0] == POSITION_WORD);
  assign is_completion = (wr_tag[7:0] == RECON_DONE_WORD) | (wr_tag[7:0] == FILT_DONE_WORD);

  // Keep the last position and the last completion mark of each strip and
  // kind, so that they can be replayed after an exchange reset
  always_ff @(posedge cclk) begin
    if (core_reset) begin
      position_valid <= 1'b0;
      mark_valid <= '0;
    end else if (accept) begin
      if (is_position) begin
        position_valid <= 1'b1;
      end
      if (is_completion) begin
        mark_valid[{wr_tag[15], wr_tag[7]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (accept & is_position) begin
      position_row <= wr_tag[14:8];
      position_col <= wr_data[4:0];
    end
    if (accept & is_completion) begin
      mark_row[{wr_tag[15], wr_tag[7]}] <= wr_tag[14:8];
    end
  end

  // Step through the four marks and the position while reopening
  assign restore_done = (restore_step == 3'(RESTORE_STEPS));
  assign restoring = core_restore & !restore_done;
  assign restore_position = restore_step[2];
  assign restore_mark = restore_step[1:0];
  assign restore_item_valid = restore_position ? position_valid : mark_valid[restore_mark];

  always_ff @(posedge cclk) begin
    if (core_closed) begin
      restore_step <= '0;
    end else if (restoring) begin
      restore_step <= restore_step + 3'd1;
    end
  end

  // Build the FIFO entry
  always_comb begin
    entry_flag = 1'b0;
    entry_tag = wr_tag;
    entry_data = wr_data;
    if (restoring) begin
      if (restore_position) begin
        entry_tag = {1'b0, position_row, POSITION_WORD};
        entry_data = {104'b0, stamp, 3'b0, position_col};
      end else begin
        entry_flag = 1'b1;
        entry_tag = {restore_mark[1], mark_row[restore_mark], restore_mark[0] ? FILT_DONE_WORD : RECON_DONE_WORD};
        entry_data = '0;
      end
    end else if (is_position) begin
      entry_data = {104'b0, stamp, 3'b0, wr_data[4:0]};
    end
  end

  assign fifo_push = accept | (restoring & restore_item_valid);
  assign fifo_entry = {entry_flag, entry_tag, entry_data};

  // Register the ready, counting this cycle's push
  always_ff @(posedge cclk) begin
    if (fifo_push) begin
      wr_ready <= core_open_next & (fifo_count < 5'(FIFO_DEPTH - 1));
    end else begin
      wr_ready <= core_open_next & (fifo_count < 5'(FIFO_DEPTH));
    end
  end

endmodule
