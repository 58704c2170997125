// AHB-Lite register slave
module rxb_ahb_regs (
  input  logic        fclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        apply_req,
  output logic [7:0]  xfer_height,
  output logic [5:0]  xfer_width,
  output logic [6:0]  xfer_start,
  output logic [3:0]  xfer_enable,
  input  logic        apply_ack,

  output logic        snap_req,
  output logic        snap_clear,
  output logic        snap_clear_errors,
  input  logic        snap_ack,
  input  logic [21:0] snap_status [4],
  input  logic [31:0] snap_stall [4],
  input  logic [31:0] snap_marks [4],
  input  logic [27:0] snap_shadow
);
  localparam logic [5:0] ADDR_GEOM_SIZE = 6'h00;
  localparam logic [5:0] ADDR_GEOM_START = 6'h01;
  localparam logic [5:0] ADDR_APPLY = 6'h02;
  localparam logic [5:0] ADDR_SNAP = 6'h03;
  localparam logic [5:0] ADDR_SHADOW = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_STALL = 6'h10;
  localparam logic [5:0] ADDR_MARKS = 6'h18;

  logic unused_htrans;

  assign unused_htrans = htrans[0];
  assign hresp = 1'b0;

  // Capture the address phase
  logic       phase_write;
  logic [5:0] phase_addr;
  logic [3:0] phase_lanes;
  logic [3:0] lanes;
  logic       phase_wait;

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // Take the address phase outside the reset. The bus leaves reset up to two
  // cycles before the synchronized reset does, and may start a transfer in
  // its first cycle.
  always_ff @(posedge fclk) begin
    if (hready) begin
      phase_write <= hsel & htrans[1] & hwrite;
      phase_addr <= haddr[7:2];
      phase_lanes <= lanes;
    end
  end

  // Add one wait state to a transfer taken under the synchronized reset, so
  // that its data phase ends with the registers out of reset
  always_ff @(posedge fclk) begin
    phase_wait <= !rst_n & hready & hsel & htrans[1];
  end

  assign hreadyout = !phase_wait;

  // Decode the data phase of a write
  logic [13:0] lane_mask;
  logic        unused_hwdata;
  logic        write_size;
  logic        write_start;
  logic        write_apply;
  logic        write_snap;
  logic        apply_seen;
  logic        snap_seen;
  logic        apply_busy;
  logic        snap_busy;

  assign lane_mask = {{6{phase_lanes[1]}}, {8{phase_lanes[0]}}};
  assign unused_hwdata = &{1'b0, hwdata[31:14], phase_lanes[3:2]};
  assign write_size = phase_write & (phase_addr == ADDR_GEOM_SIZE);
  assign write_start = phase_write & (phase_addr == ADDR_GEOM_START);
  assign write_apply = phase_write & (phase_addr == ADDR_APPLY) & phase_lanes[0] & hwdata[0];
  assign write_snap = phase_write & (phase_addr == ADDR_SNAP) & phase_lanes[0] & hwdata[0];

  rxb_sync apply_ack_sync (
    .clk (fclk),
    .rst (~rst_n),
    .d   (apply_ack),
    .q   (apply_seen)
  );

  rxb_sync snap_ack_sync (
    .clk (fclk),
    .rst (~rst_n),
    .d   (snap_ack),
    .q   (snap_seen)
  );

  assign apply_busy = apply_req | apply_seen;
  assign snap_busy = snap_req | snap_seen;

  // Hold the geometry registers
  logic [7:0] geom_height;
  logic [5:0] geom_width;
  logic [6:0] geom_start;
  logic [3:0] geom_enable;
  logic [7:0] height_next;
  logic [5:0] width_next;
  logic [6:0] start_next;
  logic [3:0] enable_next;

  // Merge the written byte lanes
  assign height_next = (geom_height & ~lane_mask[7:0]) | (hwdata[7:0] & lane_mask[7:0]);
  assign width_next = (geom_width & ~lane_mask[13:8]) | (hwdata[13:8] & lane_mask[13:8]);
  assign start_next = (geom_start & ~lane_mask[6:0]) | (hwdata[6:0] & lane_mask[6:0]);
  assign enable_next = (geom_enable & ~lane_mask[11:8]) | (hwdata[11:8] & lane_mask[11:8]);

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      geom_height <= 8'd68;
      geom_width <= 6'd30;
      geom_start <= 7'd0;
      geom_enable <= 4'hf;
    end
    else if (!apply_busy) begin
      if (write_size) begin
        geom_height <= height_next;
        geom_width <= width_next;
      end
      if (write_start) begin
        geom_start <= start_next;
        geom_enable <= enable_next;
      end
    end
  end

  // Run the apply handshake
  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      apply_req <= 1'b0;
    end
    else if (write_apply && !apply_busy) begin
      apply_req <= 1'b1;
    end
    else if (apply_seen) begin
      apply_req <= 1'b0;
    end
  end

  // Keep the transfer register out of reset so that a fabric reset never feeds the shadow
  always_ff @(posedge fclk) begin
    if (write_apply && !apply_busy) begin
      xfer_height <= geom_height;
      xfer_width <= geom_width;
      xfer_start <= geom_start;
      xfer_enable <= geom_enable;
    end
  end

  // Run the snapshot handshake
  logic snap_copy;

  assign snap_copy = snap_req & snap_seen;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end
    else if (write_snap && !snap_busy) begin
      snap_req <= 1'b1;
    end
    else if (snap_copy) begin
      snap_req <= 1'b0;
    end
  end

  // Keep the clear bits out of reset, because the exchange side may be
  // sampling them when a fabric reset cuts the request
  always_ff @(posedge fclk) begin
    if (rst_n && write_snap && !snap_busy) begin
      snap_clear <= phase_lanes[0] & hwdata[1];
      snap_clear_errors <= phase_lanes[0] & hwdata[2];
    end
  end

  // Copy the snapshot once it is acknowledged
  logic        read_clk;
  logic [21:0] read_status [4];
  logic [31:0] read_stall [4];
  logic [31:0] read_marks [4];
  logic [27:0] read_shadow;

  rxb_clock_gate read_gate (
    .clk       (fclk),
    .enable    (snap_copy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        read_status[k] <= 22'd0;
        read_stall[k] <= 32'd0;
        read_marks[k] <= 32'd0;
      end
      else begin
        read_status[k] <= snap_status[k];
        read_stall[k] <= snap_stall[k];
        read_marks[k] <= snap_marks[k];
      end
    end
    if (!rst_n) begin
      read_shadow <= 28'd0;
    end
    else begin
      read_shadow <= snap_shadow;
    end
  end

  // Return read data in the data phase
  always_comb begin
    hrdata = 32'd0;
    case (phase_addr)
      ADDR_GEOM_SIZE: hrdata = {18'd0, geom_width, geom_height};
      ADDR_GEOM_START: hrdata = {20'd0, geom_enable, 1'b0, geom_start};
      ADDR_APPLY: hrdata = {31'd0, apply_busy};
      ADDR_SNAP: hrdata = {31'd0, snap_busy};
      ADDR_SHADOW: hrdata = {4'd0, read_shadow};
      ADDR_STATUS: hrdata = {10'd0, read_status[0]};
      ADDR_STATUS + 6'd1: hrdata = {10'd0, read_status[1]};
      ADDR_STATUS + 6'd2: hrdata = {10'd0, read_status[2]};
      ADDR_STATUS + 6'd3: hrdata = {10'd0, read_status[3]};
      ADDR_STALL: hrdata = read_stall[0];
      ADDR_STALL + 6'd1: hrdata = read_stall[1];
      ADDR_STALL + 6'd2: hrdata = read_stall[2];
      ADDR_STALL + 6'd3: hrdata = read_stall[3];
      ADDR_MARKS: hrdata = read_marks[0];
      ADDR_MARKS + 6'd1: hrdata = read_marks[1];
      ADDR_MARKS + 6'd2: hrdata = read_marks[2];
      ADDR_MARKS + 6'd3: hrdata = read_marks[3];
      default: hrdata = 32'd0;
    endcase
  end
endmodule
