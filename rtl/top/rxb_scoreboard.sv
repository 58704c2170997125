// Scoreboard of core positions
module rxb_scoreboard (
  input  logic        xclk,
  input  logic        rst_n,

  input  logic [6:0]  start_row,
  input  logic [3:0]  core_enable,
  input  logic [5:0]  tile_width,

  input  logic [3:0]  pos_valid,
  input  logic [6:0]  pos_row [4],
  input  logic [4:0]  pos_col [4],
  input  logic [3:0]  core_reset,
  input  logic [3:0]  stall,
  input  logic [3:0]  err_tag,
  input  logic [3:0]  err_rect,

  output logic [3:0]  lim_hold,
  output logic [3:0]  lim_en,
  output logic [6:0]  lim_row [4],

  input  logic        clear,
  input  logic        clear_errors,
  output logic [6:0]  position [4],
  output logic [4:0]  column [4],
  output logic [3:0]  position_valid,
  output logic [3:0]  distance_error,
  output logic [3:0]  tag_error,
  output logic [3:0]  rect_error,
  output logic [3:0]  column_error,
  output logic [31:0] stall_count [4]
);
  // Update positions
  always_ff @(posedge xclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        position[k] <= start_row;
        column[k] <= 5'd0;
        position_valid[k] <= 1'b0;
      end
      else if (core_reset[k]) begin
        position[k] <= start_row;
        position_valid[k] <= 1'b0;
      end
      else if (pos_valid[k]) begin
        position[k] <= pos_row[k];
        column[k] <= pos_col[k];
        position_valid[k] <= 1'b1;
      end
    end
  end

  // Compare neighbor positions. A signed 7-bit distance beyond 60 either way
  // is the unsigned range 61 to 67.
  logic [6:0] pair_diff [3];
  logic [6:0] outer_diff [2];
  logic [2:0] pair_live;
  logic [2:0] pair_far;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      pair_diff[a] = position[a] - position[a+1];
      pair_live[a] = core_enable[a] & core_enable[a+1] & position_valid[a] & position_valid[a+1];
      pair_far[a] = pair_live[a] & (pair_diff[a] >= 7'd61) & (pair_diff[a] <= 7'd67);
    end
    for (int k = 1; k < 3; k++) begin
      outer_diff[k-1] = position[k-1] - position[k+1];
    end
  end

  // Compute each writer's limit from the enabled neighbor that is further
  // behind. The modulo keeps every index in range for cores 0 and 3, whose
  // missing neighbor is masked off.
  logic [3:0] west_enabled;
  logic [3:0] east_enabled;
  logic [3:0] west_live;
  logic [3:0] east_live;
  logic [3:0] pick_west;
  logic [6:0] west_diff [4];
  logic [6:0] lim_row_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      west_enabled[k] = (k > 0) ? core_enable[(k+3)%4] : 1'b0;
      east_enabled[k] = (k < 3) ? core_enable[(k+1)%4] : 1'b0;
      west_live[k] = west_enabled[k] & position_valid[(k+3)%4];
      east_live[k] = east_enabled[k] & position_valid[(k+1)%4];
      west_diff[k] = (k == 1 || k == 2) ? outer_diff[(k+1)%2] : 7'd0;
      pick_west[k] = west_live[k] & (~east_live[k] | west_diff[k][6] | (west_diff[k] == 7'd0));
      lim_row_next[k] = (pick_west[k] ? position[(k+3)%4] : position[(k+1)%4]) + 7'd3;
    end
  end

  always_ff @(posedge xclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        lim_hold[k] <= 1'b1;
        lim_en[k] <= 1'b0;
        lim_row[k] <= 7'd0;
      end
      else begin
        lim_hold[k] <= (west_enabled[k] & ~position_valid[(k+3)%4]) | (east_enabled[k] & ~position_valid[(k+1)%4]);
        lim_en[k] <= west_live[k] | east_live[k];
        lim_row[k] <= lim_row_next[k];
      end
    end
  end

  // Keep sticky errors and stall counts. A clear restarts them from this
  // cycle's events, so nothing is lost between capture and clear.
  logic [2:0] pair_error;
  logic [3:0] column_bad;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_bad[k] = pos_valid[k] & ~core_reset[k] & ({1'b0, pos_col[k]} >= tile_width);
    end
  end

  always_ff @(posedge xclk) begin
    if (!rst_n) begin
      pair_error <= 3'd0;
      tag_error <= 4'd0;
      rect_error <= 4'd0;
      column_error <= 4'd0;
    end
    else if (clear_errors) begin
      pair_error <= pair_far;
      tag_error <= err_tag;
      rect_error <= err_rect;
      column_error <= column_bad;
    end
    else begin
      pair_error <= pair_error | pair_far;
      tag_error <= tag_error | err_tag;
      rect_error <= rect_error | err_rect;
      column_error <= column_error | column_bad;
    end
  end

  assign distance_error = {pair_error[2], pair_error[2] | pair_error[1], pair_error[1] | pair_error[0], pair_error[0]};

  always_ff @(posedge xclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        stall_count[k] <= 32'd0;
      end
      else if (clear) begin
        stall_count[k] <= {31'd0, stall[k]};
      end
      else if (stall[k] && !(&stall_count[k])) begin
        stall_count[k] <= stall_count[k] + 32'd1;
      end
    end
  end
endmodule
