// Exchange top-level testbench

module rxb_tb;

  localparam int CORES = 4;
  localparam int WORDS = 192;
  localparam int POSITION_WORD = 255;

  // Inputs change this share of a period after the clock edge that launches them: of the shortest
  // of xclk and the core clocks for the core ports and resets, of fclk for the bus. At today's
  // periods these are 0.15 ns and 0.4 ns.
  localparam real DRIVE_SHARE = 0.15 / 0.84175;
  localparam real AHB_SHARE = 0.16;

  // the bench assumes a port closes within this many core cycles of its reset
  localparam int CLOSE_CYCLES = 16;

  // a closed port waits this many core cycles before it trusts the exchange side's reset
  localparam int DWELL_CYCLES = 16;

  // exchange cycles from xrst_n at the top to x_closing in the partitions: two synchronizer
  // flops, two distribution stages, the request, the partitions' xrst_n and x_closing
  localparam int XRST_STAGES = 7;

  // the top's exchange logic takes its reset on the edge that sets x_closing, because its reset
  // register stands beside the one that drives the partitions' xrst_n
  localparam int TOP_RESET_EDGE = XRST_STAGES;

  // a writer rewinds over this many accepted words after a core reset, which flushes its FIFO
  localparam int REWIND_WORDS = 96;

  localparam int FIFO_DEPTH = 12;

  // rectangles a core may have accepted after a position word still in its wr FIFO
  localparam int POSITION_SPAN = 127;

  localparam logic [7:0] GEOM_SIZE = 8'h00;
  localparam logic [7:0] GEOM_START = 8'h04;
  localparam logic [7:0] APPLY = 8'h08;
  localparam logic [7:0] SNAP = 8'h0C;
  localparam logic [7:0] SHADOW = 8'h10;
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] STALL = 8'h40;
  localparam logic [7:0] MARKS = 8'h60;

  localparam logic [31:0] SHADOW_RESET = 32'h0F00_1E44;

  // Clocks and resets

  // Periods of the plusargs +period_ns (xclk), +cclk_period_ns (the base of the core clocks),
  // +cclk<k>_period_ns (core k exactly) and +fclk_period_ns; these are their defaults
  localparam real XCLK_PERIOD = 0.84175;
  localparam real CCLK_PERIOD = 0.90909;
  localparam real FCLK_PERIOD = 2.5;

  // each core's period against the base, a few hundred ppm apart so that the cores drift against
  // each other, and its start phase as a fraction of its period, times k
  localparam real CORE_SPREAD [CORES] = '{0.999901, 1.000451, 0.999351, 1.000011};
  localparam real CORE_PHASE = 0.121;

  real xclk_period = XCLK_PERIOD;
  real cclk_period = CCLK_PERIOD;
  real fclk_period = FCLK_PERIOD;
  real core_argument [CORES];
  real core_period [CORES];
  real drive_delay;
  real ahb_delay;
  bit  clocks_set = 1'b0;

  logic xclk = 1'b0;
  logic fclk = 1'b0;
  logic cclk [CORES] = '{default: 1'b0};
  logic xrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic crst_n [CORES] = '{default: 1'b0};

  // Core ports

  logic         wr_valid [CORES] = '{default: 1'b0};
  logic         wr_ready [CORES];
  logic [127:0] wr_data [CORES] = '{default: '0};
  logic [15:0]  wr_tag [CORES] = '{default: '0};
  logic         rq_valid [CORES] = '{default: 1'b0};
  logic         rq_ready [CORES];
  logic [25:0]  rq_rect [CORES] = '{default: '0};
  logic         rd_valid [CORES];
  logic         rd_ready [CORES] = '{default: 1'b0};
  logic [127:0] rd_data [CORES];
  logic         rd_last [CORES];
  logic         rd_restart [CORES];

  // AHB-Lite

  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // The bus returns the hreadyout of the subordinate that owns the data phase: this slave's, or
  // that of another subordinate, which inserts the wait states asked of it at its address phase
  bit          other_phase = 1'b0;
  int          other_waits = 0;
  int          other_wait_request = 0;

  assign hready = other_phase ? other_waits == 0 : hreadyout;

  // the scan inputs are free while scan_en is low
  always @(posedge fclk) scan_in <= 19'($urandom);

  rxb_top dut (
    .xclk(xclk), .cclk0(cclk[0]), .cclk1(cclk[1]), .cclk2(cclk[2]), .cclk3(cclk[3]), .fclk(fclk),
    .xrst_n(xrst_n), .crst0_n(crst_n[0]), .crst1_n(crst_n[1]), .crst2_n(crst_n[2]),
    .crst3_n(crst_n[3]), .frst_n(frst_n),
    .wr0_valid(wr_valid[0]), .wr0_ready(wr_ready[0]), .wr0_data(wr_data[0]), .wr0_tag(wr_tag[0]),
    .rq0_valid(rq_valid[0]), .rq0_ready(rq_ready[0]), .rq0_rect(rq_rect[0]),
    .rd0_valid(rd_valid[0]), .rd0_ready(rd_ready[0]), .rd0_data(rd_data[0]), .rd0_last(rd_last[0]),
    .rd0_restart(rd_restart[0]),
    .wr1_valid(wr_valid[1]), .wr1_ready(wr_ready[1]), .wr1_data(wr_data[1]), .wr1_tag(wr_tag[1]),
    .rq1_valid(rq_valid[1]), .rq1_ready(rq_ready[1]), .rq1_rect(rq_rect[1]),
    .rd1_valid(rd_valid[1]), .rd1_ready(rd_ready[1]), .rd1_data(rd_data[1]), .rd1_last(rd_last[1]),
    .rd1_restart(rd_restart[1]),
    .wr2_valid(wr_valid[2]), .wr2_ready(wr_ready[2]), .wr2_data(wr_data[2]), .wr2_tag(wr_tag[2]),
    .rq2_valid(rq_valid[2]), .rq2_ready(rq_ready[2]), .rq2_rect(rq_rect[2]),
    .rd2_valid(rd_valid[2]), .rd2_ready(rd_ready[2]), .rd2_data(rd_data[2]), .rd2_last(rd_last[2]),
    .rd2_restart(rd_restart[2]),
    .wr3_valid(wr_valid[3]), .wr3_ready(wr_ready[3]), .wr3_data(wr_data[3]), .wr3_tag(wr_tag[3]),
    .rq3_valid(rq_valid[3]), .rq3_ready(rq_ready[3]), .rq3_rect(rq_rect[3]),
    .rd3_valid(rd_valid[3]), .rd3_ready(rd_ready[3]), .rd3_data(rd_data[3]), .rd3_last(rd_last[3]),
    .rd3_restart(rd_restart[3]),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // read the periods before any clock starts
  initial begin
    if ($value$plusargs("period_ns=%f", xclk_period)) ;
    if ($value$plusargs("cclk_period_ns=%f", cclk_period)) ;
    if ($value$plusargs("fclk_period_ns=%f", fclk_period)) ;
    for (int k = 0; k < CORES; k++) begin
      core_argument[k] = cclk_period * CORE_SPREAD[k];
      if ($value$plusargs($sformatf("cclk%0d_period_ns=%%f", k), core_argument[k])) ;
      core_period[k] = core_argument[k];
    end
    drive_delay = DRIVE_SHARE * xclk_period;
    for (int k = 0; k < CORES; k++)
      if (DRIVE_SHARE * core_argument[k] < drive_delay) drive_delay = DRIVE_SHARE * core_argument[k];
    ahb_delay = AHB_SHARE * fclk_period;
    clocks_set = 1'b1;
  end

  // Generate clocks at their average period; 1 ps rounding alternates between edges
  initial begin
    real next_edge;
    wait (clocks_set);
    next_edge = 0.0;
    forever begin
      next_edge += xclk_period / 2.0;
      #(next_edge - $realtime) xclk = ~xclk;
    end
  end

  initial begin
    real next_edge;
    wait (clocks_set);
    next_edge = 0.0;
    forever begin
      next_edge += fclk_period / 2.0;
      #(next_edge - $realtime) fclk = ~fclk;
    end
  end

  // a core clock follows its period from the next half cycle, as a droop would stretch it
  for (genvar k = 0; k < CORES; k++) begin : core_clock
    initial begin
      real next_edge;
      wait (clocks_set);
      next_edge = CORE_PHASE * k * core_period[k];
      forever begin
        next_edge += core_period[k] / 2.0;
        #(next_edge - $realtime) cclk[k] = ~cclk[k];
      end
    end
  end

  // Clock check

  // Each clock's mean period over its first cycles, rise to rise, against its argument. The
  // generators put every edge at its ideal time rounded to the 1 ps step, so the two edges that
  // bound the window are off by 1 ps together at most and the mean by 1 ps / METER_CYCLES
  // (0.0625 ps), which is the tolerance. A generator on a wrong period shows its whole error in
  // the mean.
  localparam int METER_CYCLES = 16;
  localparam int CLOCKS = CORES + 2;
  localparam real METER_TOLERANCE = 0.001 / METER_CYCLES + 1.0e-9;

  logic meter_clock [CLOCKS];
  real  meter_period [CLOCKS] = '{default: 0.0};
  bit   meter_done [CLOCKS] = '{default: 1'b0};

  assign meter_clock[0] = xclk;
  for (genvar k = 0; k < CORES; k++) begin : meter_core
    assign meter_clock[1 + k] = cclk[k];
  end
  assign meter_clock[CLOCKS - 1] = fclk;

  for (genvar c = 0; c < CLOCKS; c++) begin : clock_meter
    initial begin
      real first;
      @(posedge meter_clock[c]);
      first = $realtime;
      repeat (METER_CYCLES) @(posedge meter_clock[c]);
      meter_period[c] = ($realtime - first) / METER_CYCLES;
      meter_done[c] = 1'b1;
    end
  end

  // Bench state

  // a sample word's data comes from its tag when it is offered; junk and positions carry theirs
  typedef struct packed {
    logic        literal;
    logic        row_end;
    logic [15:0] generation;
    logic [15:0] row;
    logic [15:0] tag;
    logic [127:0] data;
  } write_item_t;

  // a rectangle waits until the core has had this many position words accepted
  typedef struct {
    logic [25:0] rect;
    int          gate;
  } request_item_t;

  // an accepted rectangle and the position the core had posted before it
  typedef struct {
    logic [25:0] rect;
    int          row;
    int          column;
  } issued_t;

  // the strip, kind and row that a read word comes from; writer -1 for a zero word
  typedef struct {
    int writer;
    int strip;
    int kind;
    int row;
    int epoch;
  } source_t;

  write_item_t   write_queue [CORES][$];
  request_item_t request_queue [CORES][$];
  logic [128:0]  expect_queue [CORES][$];
  source_t       expect_source [CORES][$];
  issued_t       outstanding [CORES][$];
  longint        rect_accept_cycle [CORES][$];

  longint xclk_cycles = 0;
  longint core_cycles [CORES] = '{default: 0};
  longint writes_accepted [CORES] = '{default: 0};
  longint data_accepted [CORES] = '{default: 0};
  longint positions_accepted [CORES] = '{default: 0};
  longint requests_accepted [CORES] = '{default: 0};
  longint reads_accepted [CORES] = '{default: 0};
  longint rects_delivered [CORES] = '{default: 0};
  longint write_blocked [CORES] = '{default: 0};
  longint read_idle [CORES] = '{default: 0};

  // rd_ready: 0 takes every word, 1 none, 2 at random, 3 up to rd_budget words read in all, 4 tied high
  int  rd_policy [CORES] = '{default: 0};
  longint rd_budget [CORES] = '{default: 0};
  real last_taken_time [CORES] = '{default: 0.0};
  bit  port_closed [CORES] = '{default: 1'b1};
  bit  core_paused [CORES] = '{default: 1'b0};
  bit  measure_latency = 1'b0;
  int  latency_max = 0;
  int  latency_count = 0;
  bit  in_rect [CORES] = '{default: 1'b0};
  bit  rd_waiting [CORES] = '{default: 1'b0};
  logic [128:0] rd_waiting_word [CORES];

  int  last_position [CORES] = '{default: -1};
  int  last_column [CORES] = '{default: 0};
  int  first_transfer_cycle [CORES] = '{default: -1};
  longint reopen_cycle [CORES] = '{default: -1};

  // rd_restart: due from each exchange reset, including power-up, until the port opens again
  bit  restart_watch = 1'b0;
  bit  restart_due [CORES] = '{default: 1'b1};
  bit  restart_closed [CORES] = '{default: 1'b0};
  int  restart_count [CORES] = '{default: 0};

  // exchange cycle counts of the last xrst_n edges, release -1 while asserted
  longint xrst_assert_x = 0;
  longint xrst_release_x = -1;

  // rows that a writer has had accepted completely, and when
  int  rows_done [CORES] = '{default: 0};
  real row_complete_time [CORES][128];
  logic [15:0] generation [CORES] = '{default: '0};
  int  accepted_rows [CORES][$];
  int  top_row [CORES] = '{default: -1};

  // done marks per writer, strip and kind: the newest completion row accepted since the
  // writer's last core reset, and the newest row known to be applied (-1 for none)
  int  mark_accepted [CORES][2][2];
  int  mark_floor [CORES][2][2];
  int  mark_epoch [CORES] = '{default: 0};

  // sticky error flags the exchange should report
  bit  expect_tag_error [CORES] = '{default: 1'b0};
  bit  expect_rect_error [CORES] = '{default: 1'b0};
  int  geometry_width = 30;

  // cores and MARKS_k fields, counted in variables so that the loops of the checks called from
  // many places are not unrolled at each call
  int core_count = CORES;
  int mark_fields = 4 * CORES;

  int  errors = 0;
  bit  bench_ready = 1'b0;
  bit  ahb_busy = 1'b0;
  string test_name = "workload";
  real watchdog_ns = 30000.0;
  real time_scale = 1.0;

  // Reporting

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0.1f ns] %s: ERROR %s", $realtime, test_name, text);
    if (errors >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  function automatic int signed7(int value);
    value = value & 127;
    return value >= 64 ? value - 128 : value;
  endfunction

  // Sample data

  function automatic logic [9:0] lane_value(int writer, int strip, int row, int word, int lane);
    logic [31:0] x;
    x = (32'(writer) * 32'h9E3779B1) ^ (32'(strip) * 32'h85EBCA77) ^ (32'(row & 127) * 32'hC2B2AE3D)
        ^ (32'(word) * 32'h27D4EB2F) ^ (32'(lane) * 32'h165667B1);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return (x[9:0] == 10'd0) ? 10'h155 : x[9:0];
  endfunction

  function automatic logic [119:0] sample_word(int writer, int strip, int row, int word);
    logic [119:0] value;
    for (int lane = 0; lane < 12; lane++)
      value[lane*10 +: 10] = lane_value(writer, strip, row, word, lane);
    return value;
  endfunction

  function automatic logic [119:0] align_word(logic [119:0] value, int offset, bit chroma);
    logic [119:0] out;
    out = '0;
    if (chroma) begin
      for (int j = 0; j < 6; j++) begin
        if (j + offset < 6) begin
          out[j*10 +: 10] = value[(j + offset)*10 +: 10];
          out[(6 + j)*10 +: 10] = value[(6 + j + offset)*10 +: 10];
        end
      end
    end else begin
      for (int j = 0; j < 12; j++)
        if (j + offset < 12) out[j*10 +: 10] = value[(j + offset)*10 +: 10];
    end
    return out;
  endfunction

  function automatic int plane_base(bit filtered, bit chroma);
    return (filtered ? 96 : 0) + (chroma ? 64 : 0);
  endfunction

  // Queue entries

  function automatic bit strip_present(int core, int strip);
    return strip != 0 ? core < CORES - 1 : core > 0;
  endfunction

  // Expected read data

  function automatic void expect_rect(int core, logic [25:0] rect);
    int side, row, first, count, offset, neighbor, strip, rows, sample_row;
    bit filtered, chroma, present, offset_ok;
    logic [119:0] value;
    source_t source;
    side = int'(rect[25]);
    row = int'(rect[24:18]);
    filtered = rect[17];
    chroma = rect[16];
    first = int'(rect[15:10]);
    count = int'(rect[9:4]);
    offset = int'(rect[3:0]);
    neighbor = side != 0 ? core + 1 : core - 1;
    strip = side != 0 ? 0 : 1;
    present = neighbor >= 0 && neighbor < CORES;
    rows = chroma ? 32 : 64;
    offset_ok = offset < (chroma ? 6 : 12);
    if (!present || first + count >= rows || !offset_ok)
      expect_rect_error[core] = 1'b1;
    for (int i = 0; i <= count; i++) begin
      sample_row = first + i;
      source.writer = -1;
      if (!present || sample_row >= rows) begin
        value = '0;
      end else begin
        value = align_word(sample_word(neighbor, strip, row, plane_base(filtered, chroma) + sample_row),
                           offset, chroma);
        if (offset_ok) begin
          source.writer = neighbor;
          source.strip = strip;
          source.kind = int'(filtered);
          source.row = row;
          source.epoch = mark_epoch[neighbor];
        end
      end
      expect_queue[core].push_back({i == count, 8'h00, value});
      expect_source[core].push_back(source);
    end
  endfunction

  // Done marks

  // a word handed to the core was released by a mark at or past its row
  function automatic void mark_read(source_t source);
    int floor;
    if (source.writer < 0 || source.epoch != mark_epoch[source.writer]) return;
    floor = mark_floor[source.writer][source.strip][source.kind];
    if (floor < 0 || signed7(source.row - floor) > 0)
      mark_floor[source.writer][source.strip][source.kind] = source.row;
  endfunction

  // Accepted writes

  function automatic void write_accepted(int core, write_item_t item);
    int word, strip, row;
    word = int'(item.tag[7:0]);
    strip = int'(item.tag[15]);
    row = int'(item.row);
    writes_accepted[core]++;
    if (word == POSITION_WORD) begin
      last_position[core] = row;
      last_column[core] = int'(item.data[4:0]);
      positions_accepted[core]++;
      return;
    end
    if (word >= WORDS || !strip_present(core, strip))
      expect_tag_error[core] = 1'b1;
    if (word >= WORDS) return;
    data_accepted[core]++;
    if (strip_present(core, strip)) begin
      if (top_row[core] < 0 || row > top_row[core]) top_row[core] = row;
      if (word == WORDS / 2 - 1 || word == WORDS - 1) mark_accepted[core][strip][word / (WORDS / 2)] = row;
    end
    accepted_rows[core].push_back(row);
    if (accepted_rows[core].size() > REWIND_WORDS) void'(accepted_rows[core].pop_front());
    if (item.row_end && item.generation == generation[core]) begin
      rows_done[core] = row + 1;
      row_complete_time[core][row % 128] = $realtime;
    end
  endfunction

  // Core port drivers and monitors

  for (genvar k = 0; k < CORES; k++) begin : core_port
    always @(posedge cclk[k]) begin
      core_cycles[k] = core_cycles[k] + 1;

      // closed ports and rd_restart, from once the resets have acted
      if (restart_watch) begin
        if (port_closed[k]) begin
          if (wr_ready[k] || rq_ready[k] || rd_valid[k])
            fail($sformatf("core %0d: port open while closed (wr_ready %0b rq_ready %0b rd_valid %0b)",
                           k, wr_ready[k], rq_ready[k], rd_valid[k]));
          if (restart_due[k]) restart_closed[k] = 1'b1;
        end
        if (rd_restart[k] !== 1'b0) begin
          if (rd_restart[k] !== 1'b1 || !restart_due[k] || !restart_closed[k] || wr_ready[k] || rq_ready[k]
              || rd_valid[k])
            fail($sformatf("core %0d: rd_restart %0b outside the first open cycle after an exchange reset (due %0b closed %0b wr_ready %0b rq_ready %0b rd_valid %0b)",
                           k, rd_restart[k], restart_due[k], restart_closed[k], wr_ready[k], rq_ready[k],
                           rd_valid[k]));
          restart_due[k] = 1'b0;
          restart_closed[k] = 1'b0;
          restart_count[k]++;

          // the core withdraws what it offered before the reset and starts its recovery
          close_core(k);
        end else if (restart_due[k] && restart_closed[k] && !port_closed[k] && (wr_ready[k] || rq_ready[k])) begin
          fail($sformatf("core %0d: ports open again after an exchange reset without rd_restart", k));
          restart_due[k] = 1'b0;
          restart_closed[k] = 1'b0;
        end
      end

      // outputs mean nothing before the first reset has acted
      if (bench_ready) begin
        if (wr_valid[k] && !wr_ready[k] && !in_reset_window[k]) write_blocked[k]++;
        if (rd_ready[k] && !rd_valid[k] && !in_reset_window[k]) read_idle[k]++;

        if (!port_closed[k] && crst_n[k] && xrst_n) begin
          if (first_transfer_cycle[k] < 0 && reopen_cycle[k] >= 0 && (wr_ready[k] || rq_ready[k])) begin
            first_transfer_cycle[k] = int'(core_cycles[k] - reopen_cycle[k]);
            note($sformatf("core %0d reopened %0d core cycles after release: wr %0b/%0b rq %0b/%0b",
                           k, first_transfer_cycle[k], wr_valid[k], wr_ready[k], rq_valid[k], rq_ready[k]));
          end
        end

        // request port, ahead of a position word taken in the same cycle
        if (rq_valid[k] && rq_ready[k]) begin
          if (request_queue[k].size() == 0) begin
            fail($sformatf("core %0d: request accepted with an empty queue", k));
          end else begin
            issued_t issued;
            request_item_t taken;
            taken = request_queue[k].pop_front();
            issued.rect = taken.rect;
            issued.row = last_position[k];
            issued.column = last_column[k];
            expect_rect(k, issued.rect);
            outstanding[k].push_back(issued);
            rect_accept_cycle[k].push_back(core_cycles[k]);
            requests_accepted[k]++;
          end
        end

        // write port
        if (wr_valid[k] && wr_ready[k]) begin
          if (write_queue[k].size() == 0)
            fail($sformatf("core %0d: write accepted with an empty queue", k));
          else
            write_accepted(k, write_queue[k].pop_front());
        end

        // read data
        if (rd_waiting[k] && !in_reset_window[k]) begin
          if (!rd_valid[k] || {rd_last[k], rd_data[k]} != rd_waiting_word[k])
            fail($sformatf("core %0d: read word changed while waiting for rd_ready", k));
        end
        rd_waiting[k] <= rd_valid[k] && !rd_ready[k];
        rd_waiting_word[k] <= {rd_last[k], rd_data[k]};
        if (rd_valid[k] && rd_ready[k]) begin
          reads_accepted[k]++;
          if (!in_rect[k] && rect_accept_cycle[k].size() > 0) begin
            longint latency;
            latency = core_cycles[k] - rect_accept_cycle[k].pop_front();
            if (measure_latency) begin
              latency_count++;
              if (latency > longint'(latency_max)) latency_max = int'(latency);
            end
          end
          in_rect[k] <= !rd_last[k];
          if (expect_queue[k].size() == 0) begin
            fail($sformatf("core %0d: unexpected read word %032h last %0b", k, rd_data[k], rd_last[k]));
          end else begin
            logic [128:0] expected;
            expected = expect_queue[k].pop_front();
            mark_read(expect_source[k].pop_front());
            if ({rd_last[k], rd_data[k]} !== expected)
              fail($sformatf("core %0d: read word %0d: got %0b %032h, expected %0b %032h", k,
                             reads_accepted[k], rd_last[k], rd_data[k], expected[128], expected[127:0]));
          end
          if (rd_last[k]) begin
            rects_delivered[k]++;
            last_taken_time[k] = $realtime;
            if (outstanding[k].size() > 0) void'(outstanding[k].pop_front());
          end
        end

        // a paused core withdraws its offers
        #(drive_delay);
        wr_valid[k] = write_queue[k].size() > 0 && !core_paused[k];
        if (wr_valid[k]) begin
          wr_tag[k] = write_queue[k][0].tag;
          wr_data[k] = write_queue[k][0].data;
          if (!write_queue[k][0].literal)
            wr_data[k][119:0] = sample_word(k, int'(wr_tag[k][15]), int'(write_queue[k][0].row), int'(wr_tag[k][7:0]));
        end else begin
          wr_data[k] = {$urandom, $urandom, $urandom, $urandom};
          wr_tag[k] = 16'($urandom);
        end
        rq_valid[k] = request_queue[k].size() > 0 && !core_paused[k]
                      && positions_accepted[k] >= longint'(request_queue[k][0].gate);
        rq_rect[k] = rq_valid[k] ? request_queue[k][0].rect : 26'($urandom);
        // rd_ready is random while no word is offered, which takes nothing
        case (rd_policy[k])
          0: rd_ready[k] = rd_valid[k] || 1'($urandom);
          1: rd_ready[k] = 1'b0;
          3: rd_ready[k] = reads_accepted[k] < rd_budget[k];
          4: rd_ready[k] = 1'b1;
          default: rd_ready[k] = ($urandom % 4) != 0;
        endcase
      end
    end
  end

  always @(posedge xclk) xclk_cycles <= xclk_cycles + 1;

  // AHB-Lite master

  // One bus master runs every transfer. A single transfer, or an APPLY write whose data phase
  // overlaps the address phase of a GEOM_SIZE write.
  localparam int BUS_SINGLE = 0;
  localparam int BUS_APPLY_THEN_SIZE = 1;

  bit          bus_go = 1'b0;
  int          bus_kind;
  logic [7:0]  bus_address;
  bit          bus_write;
  logic [2:0]  bus_size;
  logic [31:0] bus_data;
  logic [31:0] bus_result;

  // what the master drives in one bus cycle
  typedef struct packed {
    logic        select;
    logic [1:0]  kind;
    logic [7:0]  address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
  } bus_cycle_t;

  // Now and then a transfer to the other subordinate goes first and stretches its data phase. A
  // planned stretch drives the planned cycles while hready is low, else they are random.
  bit          bus_stretch = 1'b1;
  bus_cycle_t  stretch_plan [$];
  longint      stretch_cycles = 0;
  longint      stretch_selects = 0;

  always @(posedge fclk) begin
    if (hready) begin
      other_phase <= !hsel;
      other_waits <= !hsel && htrans[1] ? other_wait_request : 0;
    end else begin
      other_waits <= other_waits - 1;
    end
  end

  function automatic bus_cycle_t random_cycle();
    bus_cycle_t cycle;
    cycle = 47'({$urandom, $urandom});
    cycle.size = 3'($urandom % 3);
    return cycle;
  endfunction

  function automatic void drive_cycle(bus_cycle_t cycle);
    hsel = cycle.select;
    htrans = cycle.kind;
    haddr = cycle.address;
    hwrite = cycle.write;
    hsize = cycle.size;
    hwdata = cycle.data;
  endfunction

  initial forever begin
    wait (bus_go);
    @(posedge fclk);
    #(ahb_delay);

    // a transfer to the other subordinate, which then holds hready low
    if (stretch_plan.size() > 0 || (bus_stretch && $urandom % 3 == 0)) begin
      bus_cycle_t other;
      other = random_cycle();
      other.select = 1'b0;
      other.kind = {1'b1, 1'($urandom)};
      other_wait_request = stretch_plan.size() > 0 ? stretch_plan.size() : 1 + $urandom % 4;
      drive_cycle(other);
      do @(posedge fclk); while (!hready);
      #(ahb_delay);
    end
    while (!hready) begin
      drive_cycle(stretch_plan.size() > 0 ? stretch_plan.pop_front() : random_cycle());
      stretch_cycles++;
      if (hsel && htrans[1]) stretch_selects++;
      @(posedge fclk);
      #(ahb_delay);
    end

    // NONSEQ or SEQ, which the slave takes alike
    hsel = 1'b1;
    htrans = {1'b1, 1'($urandom)};
    haddr = bus_address;
    hwrite = bus_write;
    hsize = bus_size;
    hwdata = $urandom;
    do @(posedge fclk); while (!hready);
    #(ahb_delay);
    if (bus_kind == BUS_APPLY_THEN_SIZE) begin
      hwdata = {31'($urandom), 1'b1};
      haddr = GEOM_SIZE;
      hsize = 3'd2;
      do @(posedge fclk); while (!hready);
      #(ahb_delay);
    end

    // the data phase, beside an IDLE or BUSY address phase for either subordinate
    drive_cycle(random_cycle());
    htrans[1] = 1'b0;
    hwdata = bus_write ? bus_data : 32'($urandom);
    do @(posedge fclk); while (!hready);
    bus_result = hrdata;
    if (hresp !== 1'b0) fail($sformatf("AHB %02h size %0d: hresp %0b", bus_address, bus_size, hresp));
    bus_go = 1'b0;
  end

  // Register model

  // The model follows the bus as the slave sees it. A transfer starts only on an address phase
  // with hsel, hready and htrans[1] high, and a write takes hwdata in the data phase after it.
  // Once APPLY or SNAP has started, its busy bit may read either value until it reads 0.
  localparam int HANDSHAKE_IDLE = 0;
  localparam int HANDSHAKE_OPEN = 1;

  // fabric cycles after the start of an apply in which a geometry write is surely ignored: the
  // acknowledge needs two fclk edges to return through its synchronizer
  localparam int APPLY_SURE_BUSY = 2;

  // fabric cycles after the start of a snapshot in which a SNAP write is surely ignored: busy
  // holds until the request's rise and then its fall have each crossed into xclk and back
  localparam int SNAP_SURE_BUSY = 3;

  logic [31:0] model_size = 32'h0000_1E44;
  logic [31:0] model_start = 32'h0000_0F00;
  bit          model_size_known = 1'b1;
  bit          model_start_known = 1'b1;
  int          apply_state = HANDSHAKE_IDLE;
  int          snap_state = HANDSHAKE_IDLE;
  longint      apply_start = -100;
  longint      snap_start = -100;
  longint      fclk_cycles = 0;

  // clears of the snapshot in progress, taken from the SNAP write that started it: [0] sticky
  // errors (SNAP bit 1 or 2), [1] stall counters (SNAP bit 1). Not known after a write that may
  // or may not have started a snapshot, or after a fabric reset that cut one.
  logic [1:0]  model_snap_clear = 2'b00;
  bit          model_snap_known = 1'b1;
  bit          model_phase = 1'b0;
  bit          model_write;
  logic [7:0]  model_address;
  logic [3:0]  model_lanes;
  logic [1:0]  model_reset = 2'b00;
  longint      ahb_transfers = 0;

  function automatic logic [3:0] byte_lanes(logic [2:0] size, logic [7:0] address);
    case (size)
      3'd0: return 4'b0001 << address[1:0];
      3'd1: return address[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] merge_lanes(logic [31:0] value, logic [31:0] fields, logic [31:0] mask);
    return ((value & ~mask) | (hwdata & mask)) & fields;
  endfunction

  // the state of a handshake after a read of its busy bit
  function automatic int model_busy(string name, int state);
    // every bit but busy reads 0, the clear bits of SNAP too
    if (hrdata[31:1] !== '0) fail($sformatf("AHB: %s reads %08h", name, hrdata));
    if (state == HANDSHAKE_IDLE && hrdata[0] !== 1'b0)
      fail($sformatf("AHB: %s reads busy with no write of 1 in a data phase since it last read 0", name));
    return hrdata[0] === 1'b0 ? HANDSHAKE_IDLE : state;
  endfunction

  function automatic void model_data_phase();
    logic [7:0] word;
    logic [31:0] mask;
    word = {model_address[7:2], 2'b00};
    mask = {{8{model_lanes[3]}}, {8{model_lanes[2]}}, {8{model_lanes[1]}}, {8{model_lanes[0]}}};
    if (model_write) begin
      case (word)
        GEOM_SIZE, GEOM_START: begin
          // the field lanes all written make a register known again
          if (apply_state == HANDSHAKE_IDLE) begin
            if (word == GEOM_SIZE) begin
              model_size = merge_lanes(model_size, 32'h0000_3FFF, mask);
              model_size_known = model_size_known || (32'h0000_3FFF & ~mask) == '0;
            end else begin
              model_start = merge_lanes(model_start, 32'h0000_0F7F, mask);
              model_start_known = model_start_known || (32'h0000_0F7F & ~mask) == '0;
            end
          end else if (fclk_cycles - apply_start > longint'(APPLY_SURE_BUSY)) begin
            if (word == GEOM_SIZE) model_size_known = 1'b0;
            else model_start_known = 1'b0;
          end
        end
        APPLY: begin
          if (model_lanes[0] && hwdata[0] && apply_state == HANDSHAKE_IDLE) begin
            apply_state = HANDSHAKE_OPEN;
            apply_start = fclk_cycles;
          end
        end
        SNAP: begin
          if (model_lanes[0] && hwdata[0]) begin
            if (snap_state == HANDSHAKE_IDLE) begin
              model_snap_clear = {hwdata[1], hwdata[1] | hwdata[2]};
              model_snap_known = 1'b1;
              snap_start = fclk_cycles;
            end else if (fclk_cycles - snap_start > longint'(SNAP_SURE_BUSY)) begin
              model_snap_known = 1'b0;
            end
            snap_state = HANDSHAKE_OPEN;
          end
        end
        default: ;
      endcase
    end else begin
      case (word)
        GEOM_SIZE: begin
          if (model_size_known && hrdata !== model_size)
            fail($sformatf("AHB: GEOM_SIZE reads %08h, the model holds %08h", hrdata, model_size));
        end
        GEOM_START: begin
          if (model_start_known && hrdata !== model_start)
            fail($sformatf("AHB: GEOM_START reads %08h, the model holds %08h", hrdata, model_start));
        end
        APPLY: apply_state = model_busy("APPLY", apply_state);
        SNAP: snap_state = model_busy("SNAP", snap_state);
        SHADOW: if ((hrdata & 32'hF080_C000) !== '0) fail($sformatf("AHB: SHADOW reads %08h", hrdata));
        STATUS, STATUS + 8'h4, STATUS + 8'h8, STATUS + 8'hC: begin
          if (hrdata[31:22] !== '0) fail($sformatf("AHB: STATUS at %02h reads %08h", word, hrdata));
        end
        STALL, STALL + 8'h4, STALL + 8'h8, STALL + 8'hC, MARKS, MARKS + 8'h4, MARKS + 8'h8, MARKS + 8'hC: ;
        default: if (hrdata !== '0) fail($sformatf("AHB: unmapped %02h reads %08h", word, hrdata));
      endcase
    end
  endfunction

  // The slave answers at once with OKAY, but for one wait state in the first data-phase cycle of a
  // transfer whose address phase it took under the synchronized fabric reset. hreadyout is judged
  // once that reset has been seen, and hresp from the start.
  bit          bus_judged = 1'b0;
  bit          wait_allowed = 1'b0;
  longint      wait_states = 0;

  always @(posedge fclk) begin
    fclk_cycles++;
    if (hresp !== 1'b0)
      fail($sformatf("AHB: hreadyout %0b hresp %0b, the slave must answer at once with OKAY", hreadyout, hresp));
    if (bus_judged && hreadyout !== 1'b1) begin
      if (hreadyout === 1'b0 && wait_allowed) wait_states++;
      else fail($sformatf("AHB: hreadyout %0b outside the first data-phase cycle of a transfer taken in the fabric reset",
                          hreadyout));
    end
    wait_allowed = !model_reset[1] && hready && hsel && htrans[1];
    if (fclk_cycles > 2 && !model_reset[1]) bus_judged = 1'b1;

    // the reset of the 2-flop synchronizer; a handshake idle at the reset stays idle, since both of
    // its levels restart low. The slave still takes address phases, and their data phases end
    // after the reset.
    if (!model_reset[1]) begin
      model_size = 32'h0000_1E44;
      model_start = 32'h0000_0F00;
      model_size_known = 1'b1;
      model_start_known = 1'b1;
      if (snap_state != HANDSHAKE_IDLE) model_snap_known = 1'b0;
      snap_start = -100;
    end else if (model_phase && hready) begin
      model_data_phase();
    end
    if (hready) begin
      model_phase = hsel && htrans[1];
      model_write = hwrite;
      model_address = haddr;
      model_lanes = byte_lanes(hsize, haddr);
      if (model_phase) ahb_transfers++;
    end
    model_reset = {model_reset[0], frst_n};
  end

  // Snapshot

  logic [31:0] snap_shadow;
  logic [31:0] snap_status [CORES];
  logic [31:0] snap_stall [CORES];
  logic [31:0] snap_marks [CORES];
  real snap_time;

  // Traffic of all four cores

  // a reader requests a row this many core cycles after its writers finished it
  localparam int ROW_MARGIN = 48;

  // readers start this much later than their first row allows, to keep slack against the writers
  localparam int READER_SLACK = 160;

  int  traffic_rows = 14;
  bit  traffic_stop = 1'b0;
  bit  writer_rewind [CORES] = '{default: 1'b0};
  int  writer_rewind_row [CORES];
  int  writer_skip [CORES][2][2];
  bit  reader_resume [CORES] = '{default: 1'b0};
  int  reader_resume_row [CORES];
  int  reader_row [CORES] = '{default: 0};
  int  reader_position [CORES] = '{default: -1};
  bit  writer_done [CORES] = '{default: 1'b0};
  bit  reader_done [CORES] = '{default: 1'b0};
  bit  in_reset_window [CORES] = '{default: 1'b0};
  bit  writer_hold [CORES] = '{default: 1'b0};

  // check positions against what each core posted, while traffic runs; after a reset a core's
  // position reads not valid until its next position is out
  int  monitor_row [CORES] = '{default: 0};
  bit  position_fresh [CORES] = '{default: 1'b1};
  int  monitor_snapshots = 0;

  // Exchange resets

  // rd_restart: the core withdraws its offers, forgets the words in flight and keeps its record of
  // what it sent, which its recovery follows
  function automatic void close_core(int core);
    core_paused[core] = 1'b1;
    writer_hold[core] = 1'b1;
    write_queue[core].delete();
    expect_queue[core].delete();
    expect_source[core].delete();
    rect_accept_cycle[core].delete();
    in_rect[core] = 1'b0;
    rd_waiting[core] = 1'b0;
  endfunction

  // core periods of F5 (c) against the base of the core clocks
  localparam real F5_SPREAD [CORES] = '{1.1, 1.0, 1.157895, 1.0};
  localparam real F5_DROOP = 1.294118;

  // Limits and positions

  int probe_count = 0;
  int probe_held [2][CORES];
  int ring_base [CORES];

  // exchange cycles from the rd_last edge to the position in STATUS_k: the delivered count's Gray
  // register changes at that edge and crosses a 2-flop synchronizer (2 to 3 cycles), the compare at
  // the front of the pending queue drives the registered sb_pos_valid (1), and the scoreboard takes
  // the position at the next edge (1)
  localparam int RELEASE_CYCLES = 5;

  // Banks

  bit stream_stop = 1'b0;

  // SNAP bit 2: sticky errors cleared alone

  bit [CORES-1:0] expect_distance = '0;
  bit [CORES-1:0] expect_column = '0;
  bit [CORES-1:0] stalling = '0;
  logic [31:0]    stall_base [CORES];
  real            stall_base_time;
  int             snap_base_row = 0;
  bit             snap_written = 1'b0;

  // the last exchange edge, for the phase of the fabric resets
  real xclk_rise_time = 0.0;
  always @(posedge xclk) xclk_rise_time = $realtime;

  // Steps of the runs

  // Every task of the runs, and every function that only tasks call, is a method of this
  // class, which the simulator compiles once as a routine of its own. Tasks and functions of
  // the module are inlined at each call instead, which made the initial block of the runs
  // too large to compile in reasonable time. The state stays in the module.
  class steps;

    // Clock check

    // a clock off its argument makes every other check meaningless, so the run stops at once
    static task automatic check_clocks();
      string names [CLOCKS] = '{"xclk", "cclk0", "cclk1", "cclk2", "cclk3", "fclk"};
      real arguments [CLOCKS];
      arguments[0] = xclk_period;
      for (int k = 0; k < CORES; k++) arguments[1 + k] = core_argument[k];
      arguments[CLOCKS - 1] = fclk_period;
      for (int c = 0; c < CLOCKS; c++) begin
        real error;
        wait (meter_done[c]);
        error = meter_period[c] - arguments[c];
        if (error > METER_TOLERANCE || error < -METER_TOLERANCE) begin
          $display("BENCH FAIL clock %s: period %0.6f ns over %0d cycles, argument %0.6f ns, tolerance %0.6f ns",
                   names[c], meter_period[c], METER_CYCLES, arguments[c], METER_TOLERANCE);
          $finish;
        end
      end
      note($sformatf("clock periods within %0.6f ns of their arguments over %0d cycles", METER_TOLERANCE,
                     METER_CYCLES));
    endtask

    // Sample data

    static function automatic logic [15:0] make_tag(int strip, int row, int word);
      return {1'(strip), 7'(row), 8'(word)};
    endfunction

    static function automatic logic [25:0] make_rect(int side, int row, bit filtered, bit chroma,
                                              int first, int count, int offset);
      return {1'(side), 7'(row), filtered, chroma, 6'(first), 6'(count), 4'(offset)};
    endfunction

    // Queue entries

    static function automatic write_item_t data_item(int core, int strip, int row, int word, bit row_end);
      write_item_t item;
      item.literal = 1'b0;
      item.row_end = row_end;
      item.generation = generation[core];
      item.row = 16'(row);
      item.tag = make_tag(strip, row, word);
      item.data = {8'($urandom), 120'd0};
      return item;
    endfunction

    static function automatic write_item_t position_item(int core, int row, int column);
      write_item_t item;
      logic [127:0] junk;
      junk = {$urandom, $urandom, $urandom, $urandom};
      item.literal = 1'b1;
      item.row_end = 1'b0;
      item.generation = generation[core];
      item.row = 16'(row);
      item.tag = make_tag($urandom % 2, row, POSITION_WORD);
      item.data = {junk[127:5], 5'(column)};
      return item;
    endfunction

    static function automatic void push_write(int core, int strip, int row, int word);
      write_queue[core].push_back(data_item(core, strip, row, word, 1'b0));
    endfunction

    static function automatic void push_position(int core, int row, int column);
      write_queue[core].push_back(position_item(core, row, column));
    endfunction

    static function automatic void push_rows(int core, int strip, int first_row, int last_row);
      for (int row = first_row; row <= last_row; row++)
        for (int word = 0; word < WORDS; word++)
          push_write(core, strip, row, word);
    endfunction

    // one kind of one row: words 0 to 95 or 96 to 191, the completion word last
    static function automatic void push_kind(int core, int strip, int row, bit filtered);
      for (int word = 0; word < WORDS / 2; word++)
        push_write(core, strip, row, (filtered ? WORDS / 2 : 0) + word);
    endfunction

    // the neighbor that reads a strip, and the side it reads it through
    static function automatic int strip_reader(int core, int strip);
      return strip != 0 ? core + 1 : core - 1;
    endfunction

    static function automatic int strip_side(int strip);
      return strip != 0 ? 0 : 1;
    endfunction

    static function automatic void push_request(int core, logic [25:0] rect);
      request_item_t item;
      item.rect = rect;
      item.gate = 0;
      request_queue[core].push_back(item);
    endfunction

    // offered only once the core has had the given number of position words accepted
    static function automatic void push_request_after(int core, logic [25:0] rect, int gate);
      request_item_t item;
      item.rect = rect;
      item.gate = gate;
      request_queue[core].push_back(item);
    endfunction

    // request every word of a row as one rectangle per plane, optionally behind a position
    static function automatic void push_row_request(int core, int side, int row, int gate = 0);
      push_request_after(core, make_rect(side, row, 0, 0, 0, 63, 0), gate);
      push_request_after(core, make_rect(side, row, 0, 1, 0, 31, 0), gate);
      push_request_after(core, make_rect(side, row, 1, 0, 0, 63, 0), gate);
      push_request_after(core, make_rect(side, row, 1, 1, 0, 31, 0), gate);
    endfunction

    // Done marks

    static function automatic void forget_marks(int core);
      for (int strip = 0; strip < 2; strip++)
        for (int kind = 0; kind < 2; kind++) begin
          mark_accepted[core][strip][kind] = -1;
          mark_floor[core][strip][kind] = -1;
        end
      mark_epoch[core]++;
    endfunction

    // every accepted completion word has reached its SRAM
    static function automatic void settle_marks();
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          for (int kind = 0; kind < 2; kind++)
            mark_floor[k][strip][kind] = mark_accepted[k][strip][kind];
    endfunction

    // Waiting

    static task automatic wait_core(int core, int cycles);
      longint target;
      target = core_cycles[core] + longint'(cycles);
      wait (core_cycles[core] >= target);
    endtask

    static task automatic wait_xclk(int cycles);
      repeat (cycles) @(posedge xclk);
    endtask

    static task automatic wait_writes(int core, int limit_cycles, string what);
      longint start;
      start = core_cycles[core];
      while (write_queue[core].size() > 0 && core_cycles[core] - start < longint'(limit_cycles)) @(posedge xclk);
      if (write_queue[core].size() > 0)
        fail($sformatf("core %0d: %0d writes of %s still queued after %0d core cycles", core,
                       write_queue[core].size(), what, limit_cycles));
    endtask

    static task automatic wait_reads(int core, int limit_cycles, string what);
      longint start;
      start = core_cycles[core];
      while ((request_queue[core].size() > 0 || expect_queue[core].size() > 0)
             && core_cycles[core] - start < longint'(limit_cycles)) @(posedge xclk);
      if (request_queue[core].size() > 0 || expect_queue[core].size() > 0)
        fail($sformatf("core %0d: %s: %0d requests and %0d words outstanding after %0d core cycles",
                       core, what, request_queue[core].size(), expect_queue[core].size(), limit_cycles));
    endtask

    static task automatic wait_all_reads(int limit_cycles, string what);
      for (int k = 0; k < CORES; k++) wait_reads(k, limit_cycles, what);
    endtask

    static task automatic wait_all_writes(int limit_cycles, string what);
      for (int k = 0; k < CORES; k++) wait_writes(k, limit_cycles, what);
    endtask

    // check that a core accepts no further word for a while
    static task automatic expect_write_stall(int core, int cycles, string what);
      longint earlier;
      wait_core(core, 60);
      earlier = writes_accepted[core];
      wait_core(core, cycles);
      if (writes_accepted[core] != earlier || write_queue[core].size() == 0)
        fail($sformatf("core %0d: %s: writes went on (%0d accepted in %0d cycles, %0d queued)", core, what,
                       writes_accepted[core] - earlier, cycles, write_queue[core].size()));
      else
        note($sformatf("core %0d holds %s (%0d words waiting)", core, what, write_queue[core].size()));
    endtask

    static task automatic expect_no_read(int core, int cycles, string what);
      longint earlier;
      earlier = reads_accepted[core];
      wait_core(core, cycles);
      if (reads_accepted[core] != earlier)
        fail($sformatf("core %0d: %s: %0d words returned early", core, what, reads_accepted[core] - earlier));
      else
        note($sformatf("core %0d holds %s for %0d core cycles", core, what, cycles));
    endtask

    // AHB-Lite master

    // the position monitor and the run share the bus, one sequence at a time
    static task automatic bus_take();
      while (ahb_busy) @(posedge fclk);
      ahb_busy = 1'b1;
    endtask

    static function automatic void bus_give();
      ahb_busy = 1'b0;
    endfunction

    static task automatic bus_run(int kind, logic [7:0] address, bit write, logic [2:0] size, logic [31:0] write_data,
                           output logic [31:0] read_data);
      bus_kind = kind;
      bus_address = address;
      bus_write = write;
      bus_size = size;
      bus_data = write_data;
      bus_go = 1'b1;
      wait (!bus_go);
      read_data = bus_result;
    endtask

    // a word transfer, of any size from a word up, which the slave takes as a word
    static task automatic ahb_cycle(logic [7:0] address, bit write, logic [31:0] write_data,
                             output logic [31:0] read_data);
      bus_run(BUS_SINGLE, address, write, 3'(2 + $urandom % 6), write_data, read_data);
    endtask

    static task automatic ahb_transfer(logic [7:0] address, bit write, logic [31:0] write_data,
                                output logic [31:0] read_data);
      bus_take();
      ahb_cycle(address, write, write_data, read_data);
      bus_give();
    endtask

    // transfer a byte or halfword, with the data on the lanes that the address selects
    static task automatic ahb_narrow(logic [7:0] address, logic [2:0] size, bit write, logic [31:0] write_data,
                              output logic [31:0] read_data);
      bus_take();
      bus_run(BUS_SINGLE, address, write, size, write_data, read_data);
      bus_give();
    endtask

    static task automatic ahb_write(logic [7:0] address, logic [31:0] value);
      logic [31:0] unused;
      ahb_transfer(address, 1'b1, value, unused);
    endtask

    static task automatic ahb_read(logic [7:0] address, output logic [31:0] value);
      ahb_transfer(address, 1'b0, '0, value);
    endtask

    static task automatic ahb_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data,
                       value, mask));
    endtask

    // Register model

    // wait for the busy bit of APPLY or SNAP, which must be set by the request; the caller holds the bus
    static task automatic wait_busy(logic [7:0] address, string what);
      logic [31:0] data;
      int polls;
      bit stretch;

      // the first poll goes without wait states, to fall inside the shortest handshake
      stretch = bus_stretch;
      bus_stretch = 1'b0;
      ahb_cycle(address, 1'b0, '0, data);
      bus_stretch = stretch;
      if (!data[0]) fail($sformatf("%s: busy not set after the request", what));
      polls = 0;
      while (data[0] && polls < 40) begin
        ahb_cycle(address, 1'b0, '0, data);
        polls++;
      end
      if (data[0]) fail($sformatf("%s: still busy after %0d polls", what, polls));
    endtask

    // pipelined: the GEOM_SIZE data phase follows the APPLY data phase directly
    static task automatic apply_then_write(logic [31:0] size);
      logic [31:0] unused;
      bus_take();
      bus_run(BUS_APPLY_THEN_SIZE, APPLY, 1'b1, 3'd2, size, unused);
      bus_give();
    endtask

    static task automatic apply_geometry(int height, int width, int start_row, int enables);
      logic [31:0] unused;
      bus_take();
      ahb_cycle(GEOM_SIZE, 1'b1, {18'($urandom), 6'(width), 8'(height)}, unused);
      ahb_cycle(GEOM_START, 1'b1, {20'($urandom), 4'(enables), 1'($urandom), 7'(start_row)}, unused);
      ahb_cycle(APPLY, 1'b1, {31'($urandom), 1'b1}, unused);
      wait_busy(APPLY, "apply");
      bus_give();
      geometry_width = width;
    endtask

    // read a snapshot once it has been requested; the caller holds the bus
    static task automatic snapshot_collect();
      wait_busy(SNAP, "snapshot");
      ahb_cycle(SHADOW, 1'b0, '0, snap_shadow);
      for (int k = 0; k < core_count; k++) begin
        ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
        ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
        ahb_cycle(MARKS + 8'(4 * k), 1'b0, '0, snap_marks[k]);
      end
    endtask

    // SNAP bit 2 clears the sticky errors alone; callers that do not name it leave it 0
    static task automatic snapshot(bit clear, bit clear_errors = 1'b0);
      logic [31:0] unused;
      bus_take();
      ahb_cycle(SNAP, 1'b1, {29'($urandom), clear_errors, clear, 1'b1}, unused);
      snap_time = $realtime;
      snapshot_collect();
      bus_give();
    endtask

    static function automatic int status_row(int core);
      return int'(snap_status[core][6:0]);
    endfunction

    static function automatic string status_text(int core);
      logic [31:0] s;
      s = snap_status[core];
      return $sformatf("core %0d row %0d col %0d valid %0b status %04b crst %0b err dist %0b tag %0b rect %0b col %0b stall %0d",
                       core, s[6:0], s[11:7], s[12], s[16:13], s[17], s[18], s[19], s[20], s[21], snap_stall[core]);
    endfunction

    // applied mark of one strip and kind in the last snapshot: valid bit and row
    static function automatic logic [7:0] snap_mark(int core, int strip, int kind);
      return snap_marks[core][16 * strip + 8 * kind +: 8];
    endfunction

    static function automatic string marks_text(int core);
      return $sformatf("core %0d marks west recon %0d/%0b filt %0d/%0b east recon %0d/%0b filt %0d/%0b", core,
                       snap_marks[core][6:0], snap_marks[core][7], snap_marks[core][14:8], snap_marks[core][15],
                       snap_marks[core][22:16], snap_marks[core][23], snap_marks[core][30:24], snap_marks[core][31]);
    endfunction

    // MARKS_k against the writes: exact once every accepted completion word is in its SRAM,
    // else between the newest row read back and the newest accepted
    static function automatic void check_marks(string what, bit exact);
      for (int i = 0; i < mark_fields; i++) begin
        logic [7:0] field;
        int k, strip, kind, accepted, floor, row;
        string name;
        k = i / 4;
        strip = (i / 2) % 2;
        kind = i % 2;
        field = snap_mark(k, strip, kind);
        row = int'(field[6:0]);
        accepted = mark_accepted[k][strip][kind];
        floor = exact ? accepted : mark_floor[k][strip][kind];
        if (kind != 0) name = $sformatf("%s: MARKS_%0d %s filt", what, k, strip != 0 ? "east" : "west");
        else name = $sformatf("%s: MARKS_%0d %s recon", what, k, strip != 0 ? "east" : "west");
        if (!strip_present(k, strip)) begin
          if (field !== 8'd0) fail($sformatf("%s of an absent strip reads %02h", name, field));
        end else if (accepted < 0) begin
          if (field[7] !== 1'b0)
            fail($sformatf("%s valid at row %0d with no completion word since the core's reset", name, row));
        end else if (floor >= 0 && field[7] !== 1'b1) begin
          fail($sformatf("%s not valid, row %0d applied", name, floor));
        end else if (field[7] === 1'b1 && ((floor >= 0 && signed7(row - floor) < 0) || signed7(accepted - row) < 0)) begin
          fail($sformatf("%s at row %0d, expected %0d to %0d", name, row, floor, accepted));
        end
      end
    endfunction

    // compare the sticky error flags of every core, with the distance and column flags given
    static task automatic check_error_flags(string what, bit [CORES-1:0] distance, bit [CORES-1:0] column);
      for (int k = 0; k < core_count; k++) begin
        logic [31:0] s;
        s = snap_status[k];
        if (s[18] !== distance[k] || s[19] !== expect_tag_error[k] || s[20] !== expect_rect_error[k]
            || s[21] !== column[k])
          fail($sformatf("%s: core %0d error flags dist %0b tag %0b rect %0b col %0b, expected %0b %0b %0b %0b",
                         what, k, s[18], s[19], s[20], s[21], distance[k], expect_tag_error[k],
                         expect_rect_error[k], column[k]));
      end
    endtask

    static task automatic clear_errors();
      snapshot(1'b1);
      for (int k = 0; k < core_count; k++) begin
        expect_tag_error[k] = 1'b0;
        expect_rect_error[k] = 1'b0;
      end
    endtask

    // idle status: position valid, no core reset, walker idle and every FIFO empty
    static task automatic check_idle_status(string what);
      for (int k = 0; k < core_count; k++) begin
        if (snap_status[k][17:12] !== 6'b001111)
          fail($sformatf("%s: %s", what, status_text(k)));
      end
    endtask

    // every core posts a position ahead of its data once its ports open
    static task automatic post_start_positions();
      for (int k = 0; k < CORES; k++) push_position(k, 0, k);
      wait_all_writes(200, "start positions");
      wait_core(0, 40);
    endtask

    // Traffic of all four cores

    static function automatic int strip_of_pass(int core, int pass);
      if (core == 0) return 1;
      if (core == CORES - 1) return 0;
      return pass;
    endfunction

    static function automatic int side_of_slot(int core, int slot);
      if (core == 0) return 1;
      if (core == CORES - 1) return 0;
      return slot;
    endfunction

    static function automatic bit row_ready(int core, int row);
      for (int slot = 0; slot < 2; slot++) begin
        int neighbor;
        neighbor = side_of_slot(core, slot) != 0 ? core + 1 : core - 1;
        if (rows_done[neighbor] <= row) return 1'b0;
        if ($realtime < row_complete_time[neighbor][row % 128] + ROW_MARGIN * core_period[core]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // after an exchange reset a writer leaves out the kinds that the kept marks show written
    static function automatic bit write_skipped(int core, int strip, int row, int word);
      int skip;
      skip = writer_skip[core][strip][word / (WORDS / 2)];
      return skip >= 0 && row <= skip;
    endfunction

    // the last word that a writer writes of a row: pass and word, pass -1 for none
    static function automatic void row_end_of(int core, int row, output int end_pass, output int end_word);
      end_pass = -1;
      end_word = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int kind = 0; kind < 2; kind++)
          if (!write_skipped(core, strip_of_pass(core, pass), row, kind * WORDS / 2)) begin
            end_pass = pass;
            end_word = (kind + 1) * WORDS / 2 - 1;
          end
    endfunction

    // write both strips of each row, the edge cores their one strip twice
    static task automatic writer_process(int core);
      int row, pass, word, end_pass, end_word;
      row = 0;
      pass = 0;
      word = 0;
      end_pass = 1;
      end_word = WORDS - 1;
      forever begin
        if (writer_rewind[core]) begin
          row = writer_rewind_row[core];
          pass = 0;
          word = 0;
          writer_rewind[core] = 1'b0;
          writer_done[core] = 1'b0;
        end
        if (row >= traffic_rows) begin
          writer_done[core] = 1'b1;
          if (traffic_stop) break;
          @(posedge xclk);
          continue;
        end
        if (write_queue[core].size() >= 2 || writer_hold[core]) begin
          @(posedge xclk);
          continue;
        end
        if (pass == 0 && word == 0) begin
          row_end_of(core, row, end_pass, end_word);
          if (end_pass < 0) begin
            rows_done[core] = row + 1;
            row_complete_time[core][row % 128] = $realtime;
          end
        end
        if (!write_skipped(core, strip_of_pass(core, pass), row, word))
          write_queue[core].push_back(data_item(core, strip_of_pass(core, pass), row, word,
                                                pass == end_pass && word == end_word));
        word++;
        if (word == WORDS) begin
          word = 0;
          pass++;
          if (pass == 2) begin
            pass = 0;
            row++;
          end
        end
      end
    endtask

    // read every word of both neighbors' strips of each row, in rectangles of 16 words
    static task automatic reader_process(int core);
      int row;
      bit started;
      row = 0;
      started = 1'b0;
      forever begin
        if (reader_resume[core]) begin
          row = reader_resume_row[core];
          reader_resume[core] = 1'b0;
          reader_done[core] = 1'b0;
        end
        reader_row[core] = row;
        if (row >= traffic_rows) begin
          reader_done[core] = 1'b1;
          if (traffic_stop) break;
          @(posedge xclk);
          continue;
        end
        if (!row_ready(core, row) || request_queue[core].size() > 0 || core_paused[core]) begin
          @(posedge xclk);
          continue;
        end
        if (!started) begin
          wait_core(core, READER_SLACK);
          started = 1'b1;
          continue;
        end

        // post the row once every earlier request is accepted
        push_position(core, row, (row + core) % 16);
        reader_position[core] = row;
        for (int chunk = 0; chunk < 12 && !reader_resume[core]; chunk++) begin
          for (int slot = 0; slot < 2 && !reader_resume[core]; slot++) begin
            bit filtered, chroma;
            int first;
            filtered = chunk >= 6;
            chroma = (chunk % 6) >= 4;
            first = chroma ? 16 * (chunk % 6 - 4) : 16 * (chunk % 6);
            while ((request_queue[core].size() >= 2 || core_paused[core]) && !reader_resume[core]) @(posedge xclk);
            if (!reader_resume[core])
              push_request(core, make_rect(side_of_slot(core, slot), row, filtered, chroma, first, 15,
                                           chroma ? $urandom % 6 : $urandom % 12));
          end
        end
        if (!reader_resume[core]) row++;
      end
    endtask

    static task automatic start_traffic(int rows);
      traffic_rows = rows;
      traffic_stop = 1'b0;
      for (int k = 0; k < CORES; k++) push_position(k, 0, k);
      fork
        writer_process(0);
        writer_process(1);
        writer_process(2);
        writer_process(3);
        reader_process(0);
        reader_process(1);
        reader_process(2);
        reader_process(3);
      join_none
    endtask

    static task automatic finish_traffic(int limit_cycles);
      longint start;
      start = core_cycles[0];
      while (!(writer_done[0] && writer_done[1] && writer_done[2] && writer_done[3]
               && reader_done[0] && reader_done[1] && reader_done[2] && reader_done[3])
             && core_cycles[0] - start < longint'(limit_cycles)) @(posedge xclk);
      if (!(reader_done[0] && reader_done[1] && reader_done[2] && reader_done[3]))
        fail($sformatf("traffic did not finish: reader rows %0d %0d %0d %0d, writer rows %0d %0d %0d %0d",
                       reader_row[0], reader_row[1], reader_row[2], reader_row[3],
                       rows_done[0], rows_done[1], rows_done[2], rows_done[3]));
      traffic_stop = 1'b1;
      wait_all_writes(2000, "traffic");
      wait_all_reads(3000, "traffic");
      note($sformatf("traffic finished: %0d %0d %0d %0d words written, %0d %0d %0d %0d read",
                     writes_accepted[0], writes_accepted[1], writes_accepted[2], writes_accepted[3],
                     reads_accepted[0], reads_accepted[1], reads_accepted[2], reads_accepted[3]));
    endtask

    static task automatic position_monitor(int interval_cycles);
      while (!traffic_stop) begin
        #(interval_cycles * cclk_period);
        if (traffic_stop) break;
        snapshot(1'b0);
        monitor_snapshots++;
        for (int k = 0; k < core_count; k++) begin
          int row;
          row = status_row(k);
          if (in_reset_window[k]) continue;
          if (!snap_status[k][12]) begin
            if (!position_fresh[k]) fail($sformatf("position monitor: %s", status_text(k)));
            continue;
          end
          if ((!position_fresh[k] && signed7(row - monitor_row[k]) < 0) || signed7(last_position[k] - row) < 0)
            fail($sformatf("position monitor: core %0d at row %0d after %0d, last posted %0d", k, row,
                           monitor_row[k], last_position[k]));
          if (last_position[k] >= 0 && int'(snap_status[k][11:7]) != (row + k) % 16)
            fail($sformatf("position monitor: core %0d row %0d has column %0d", k, row, snap_status[k][11:7]));
          monitor_row[k] = row;
          position_fresh[k] = 1'b0;
        end
      end
    endtask

    // positions at the end must be the last posted ones, with no error, every FIFO empty and
    // every accepted completion word applied
    static task automatic check_final_status(string what);
      wait_core(0, 100);
      snapshot(1'b0);
      for (int k = 0; k < core_count; k++) begin
        note(status_text(k));
        note(marks_text(k));
        if (last_position[k] >= 0 && (status_row(k) != last_position[k]
                                      || int'(snap_status[k][11:7]) != last_column[k]))
          fail($sformatf("%s: core %0d position %0d col %0d, last posted %0d col %0d", what, k, status_row(k),
                         snap_status[k][11:7], last_position[k], last_column[k]));
      end
      check_idle_status(what);
      check_error_flags(what, '0, '0);
      check_marks(what, 1'b1);
    endtask

    // Core resets in traffic

    static function automatic int rewind_row_of(int core);
      int row;
      row = rows_done[core];
      foreach (accepted_rows[core][i])
        if (accepted_rows[core][i] < row) row = accepted_rows[core][i];
      return row;
    endfunction

    static function automatic void restart_writer(int core, int row);
      generation[core]++;
      for (int r = row; r < 128; r++) row_complete_time[core][r] = 1.0e12;
      rows_done[core] = row;
      accepted_rows[core].delete();
      writer_rewind_row[core] = row;
      writer_rewind[core] = 1'b1;
    endfunction

    // words accepted shortly before a core reset may be lost, so the writer writes them again
    static function automatic void rewind_writer(int core);
      int row;
      row = rewind_row_of(core);
      for (int strip = 0; strip < 2; strip++)
        for (int kind = 0; kind < 2; kind++) writer_skip[core][strip][kind] = -1;
      restart_writer(core, row);
      note($sformatf("core %0d writes again from row %0d", core, row));
    endfunction

    static function automatic void drop_reads(int core);
      request_queue[core].delete();
      outstanding[core].delete();
      expect_queue[core].delete();
      expect_source[core].delete();
      rect_accept_cycle[core].delete();
      in_rect[core] = 1'b0;
      rd_waiting[core] = 1'b0;
    endfunction

    static task automatic wait_reopen(int core, int limit_cycles, string what);
      longint start;
      start = core_cycles[core];
      while (!(wr_ready[core] && rq_ready[core]) && core_cycles[core] - start < longint'(limit_cycles)) @(posedge xclk);
      if (!(wr_ready[core] && rq_ready[core]))
        fail($sformatf("core %0d: ports still closed %0d core cycles after %s", core, limit_cycles, what));
      wait_core(core, 2);
      in_reset_window[core] = 1'b0;
    endtask

    // a core reset flushes the core's own queues and its marks; it posts its position before any data
    static task automatic core_reset_in_traffic(int core, bit check_status);
      int resume, restarts;
      restarts = restart_count[core];
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b0;
      in_reset_window[core] = 1'b1;
      note($sformatf("crst%0d_n asserted", core));
      wait_core(core, CLOSE_CYCLES);
      port_closed[core] = 1'b1;
      drop_reads(core);
      write_queue[core].delete();
      forget_marks(core);
      position_fresh[core] = 1'b1;
      rewind_writer(core);
      resume = last_position[core] < 0 ? 0 : last_position[core];
      push_position(core, resume, (resume + core) % 16);
      reader_resume_row[core] = resume;
      reader_resume[core] = 1'b1;
      if (check_status) begin
        snapshot(1'b0);
        note(status_text(core));
        note(marks_text(core));
        if (!snap_status[core][17] || snap_status[core][12] || status_row(core) != 0)
          fail($sformatf("core %0d in reset: %s", core, status_text(core)));
        check_marks($sformatf("crst%0d_n", core), 1'b0);
      end else begin
        wait_core(core, 40);
      end
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b1;
      port_closed[core] = 1'b0;
      reopen_cycle[core] = core_cycles[core];
      first_transfer_cycle[core] = -1;
      note($sformatf("crst%0d_n released, reads again from row %0d", core, resume));
      wait_reopen(core, 300, $sformatf("crst%0d_n released", core));
      check(restart_count[core] == restarts, $sformatf("core %0d: rd_restart after crst%0d_n alone", core, core));
    endtask

    // Exchange resets

    // follow one port through the close and find the earliest cycle at which it may open again
    static task automatic follow_close(int core);
      longint seen;
      int closing, closed_at;
      closing = 0;
      closed_at = -1;
      seen = -1;
      while (closing < CLOSE_CYCLES) begin
        @(posedge cclk[core]);
        closing++;
        if (seen < 0 && xclk_cycles >= xrst_assert_x + XRST_STAGES) seen = core_cycles[core];
        if (closed_at < 0 && !wr_ready[core] && !rq_ready[core]) closed_at = closing;
      end
      port_closed[core] = 1'b1;
      note($sformatf("core %0d ports closed %0d core cycles after xrst_n", core, closed_at));

      // the partition sees xrst_n through the top's stages, and its port then stays closed for the
      // synchronizer and the dwell at least
      if (seen < 0) begin
        wait (xclk_cycles >= xrst_assert_x + XRST_STAGES);
        seen = core_cycles[core];
      end
      wait (core_cycles[core] >= seen + 2 + DWELL_CYCLES);
      wait (xrst_release_x >= 0 && xclk_cycles >= xrst_release_x + XRST_STAGES + 1);
      port_closed[core] = 1'b0;
      reopen_cycle[core] = core_cycles[core];
      first_transfer_cycle[core] = -1;
    endtask

    // xrst_n low for the given exchange cycles, optionally once more after a gap; every port must
    // close, open again and raise rd_restart exactly once, except one held in its core reset
    static task automatic exchange_reset(int low_cycles, int gap_cycles, int again_cycles, int held = -1);
      int restarts [CORES];
      for (int k = 0; k < CORES; k++) restarts[k] = restart_count[k];
      @(posedge xclk);
      #(drive_delay);
      xrst_n = 1'b0;
      xrst_assert_x = xclk_cycles;
      xrst_release_x = -1;
      for (int k = 0; k < CORES; k++) begin
        in_reset_window[k] = 1'b1;
        restart_due[k] = 1'b1;
        position_fresh[k] = 1'b1;
      end
      note($sformatf("xrst_n asserted for %0d exchange cycles", low_cycles));
      fork
        follow_close(0);
        follow_close(1);
        follow_close(2);
        follow_close(3);
        begin
          wait_xclk(low_cycles);
          #(drive_delay);
          xrst_n = 1'b1;
          xrst_release_x = xclk_cycles;
          note("xrst_n released");
          if (gap_cycles > 0) begin
            wait_xclk(gap_cycles);
            #(drive_delay);
            xrst_n = 1'b0;
            xrst_release_x = -1;
            note($sformatf("xrst_n asserted again %0d exchange cycles after its release", gap_cycles));
            wait_xclk(again_cycles);
            #(drive_delay);
            xrst_n = 1'b1;
            xrst_release_x = xclk_cycles;
            note($sformatf("xrst_n released after %0d exchange cycles", again_cycles));
          end
        end
      join
      for (int k = 0; k < CORES; k++)
        if (k != held) wait_reopen(k, 400, "xrst_n released");
      for (int k = 0; k < CORES; k++) begin
        if (k == held) continue;
        check(first_transfer_cycle[k] >= 0, $sformatf("core %0d: no access seen at reopening", k));
        check(restart_count[k] == restarts[k] + 1,
              $sformatf("core %0d: %0d rd_restart pulses for one exchange reset", k, restart_count[k] - restarts[k]));
      end
      note($sformatf("ports open again with one rd_restart each (%0d %0d %0d %0d so far)", restart_count[0],
                     restart_count[1], restart_count[2], restart_count[3]));
    endtask

    // software's view right after the reopening, before any core has posted: the top in its reset
    // state with the applied marks kept
    static task automatic check_after_exchange_reset(string what);
      snapshot(1'b0);
      check(snap_shadow === SHADOW_RESET, $sformatf("%s: shadow %08h, expected %08h", what, snap_shadow, SHADOW_RESET));
      for (int k = 0; k < core_count; k++) begin
        note(status_text(k));
        note(marks_text(k));
        check(snap_status[k][21:12] === {4'b0000, !crst_n[k], 5'b01110} && status_row(k) == 0
              && snap_status[k][11:7] == 0, $sformatf("%s: status not at reset: %s", what, status_text(k)));
        check(snap_stall[k] === 32'd0, $sformatf("%s: stall counter %0d is %0d", what, k, snap_stall[k]));
        expect_tag_error[k] = 1'b0;
        expect_rect_error[k] = 1'b0;
      end
      check_marks(what, 1'b0);
      geometry_width = 30;
    endtask

    // After rd_restart: post the last position from before the oldest incomplete rectangle, then
    // reissue the incomplete rectangles in order, each after the position that preceded it, and
    // the rectangles not yet accepted after the position the core meant for them
    static function automatic int restart_reads(int core);
      issued_t pending [$];
      request_item_t later [$];
      int row, column, posted;
      pending = outstanding[core];
      later = request_queue[core];
      outstanding[core].delete();
      request_queue[core].delete();
      posted = 0;
      row = pending.size() > 0 ? pending[0].row : last_position[core];
      column = pending.size() > 0 ? pending[0].column : last_column[core];
      if (row >= 0) begin
        push_position(core, row, column);
        posted++;
      end
      foreach (pending[i]) begin
        if (pending[i].row != row && pending[i].row >= 0) begin
          row = pending[i].row;
          push_position(core, row, pending[i].column);
          posted++;
        end
        push_request_after(core, pending[i].rect, int'(positions_accepted[core]) + posted);
      end
      if (later.size() > 0 && reader_position[core] >= 0 && reader_position[core] != row) begin
        row = reader_position[core];
        push_position(core, row, (row + core) % 16);
        posted++;
      end
      foreach (later[i]) push_request_after(core, later[i].rect, int'(positions_accepted[core]) + posted);
      note($sformatf("core %0d posts row %0d again and reissues %0d rectangles, %0d more to come", core,
                     pending.size() > 0 ? pending[0].row : last_position[core], pending.size(), later.size()));
      return pending.size();
    endfunction

    // the first row and the kinds that a writer writes again, from the marks in the last snapshot:
    // every row after a valid mark, every row of its ring after an invalid one
    static function automatic void rewind_to_marks(int core);
      int first, ring;
      first = -1;
      ring = top_row[core] < 3 ? 0 : top_row[core] - 3;
      for (int strip = 0; strip < 2; strip++)
        for (int kind = 0; kind < 2; kind++) begin
          logic [7:0] field;
          int from;
          field = snap_mark(core, strip, kind);
          writer_skip[core][strip][kind] = -1;
          if (!strip_present(core, strip)) continue;
          if (field[7]) begin
            writer_skip[core][strip][kind] = top_row[core] < 0 ? int'(field[6:0])
                                             : top_row[core] + signed7(int'(field[6:0]) - top_row[core]);
            from = writer_skip[core][strip][kind] + 1;
          end else begin
            from = ring;
          end
          if (first < 0 || from < first) first = from;
        end
      for (int row = rows_done[core]; row < first; row++)
        if (row_complete_time[core][row % 128] > 1.0e11) row_complete_time[core][row % 128] = $realtime;
      restart_writer(core, first);
      note($sformatf("core %0d writes again from row %0d, skipping recon/filt up to rows %0d/%0d west and %0d/%0d east",
                     core, first, writer_skip[core][0][0], writer_skip[core][0][1], writer_skip[core][1][0],
                     writer_skip[core][1][1]));
    endfunction

    // Directed core resets

    static task automatic assert_core_reset(int core);
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b0;
      in_reset_window[core] = 1'b1;
      note($sformatf("crst%0d_n asserted", core));
      wait_core(core, CLOSE_CYCLES);
      port_closed[core] = 1'b1;
      drop_reads(core);
      write_queue[core].delete();
      forget_marks(core);
      position_fresh[core] = 1'b1;
    endtask

    static task automatic release_core_reset(int core);
      int restarts;
      restarts = restart_count[core];
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b1;
      port_closed[core] = 1'b0;
      reopen_cycle[core] = core_cycles[core];
      first_transfer_cycle[core] = -1;
      note($sformatf("crst%0d_n released", core));
      wait_reopen(core, 300, $sformatf("crst%0d_n released", core));
      check(restart_count[core] == restarts, $sformatf("core %0d: rd_restart after crst%0d_n alone", core, core));
    endtask

    static task automatic run_workload();
      longint write_start [CORES], write_cycles [CORES], read_start [CORES], read_cycles [CORES];
      longint blocked_start [CORES], idle_start [CORES];
      int write_rate, read_rate;
      start_traffic(14);
      fork
        position_monitor(770);
      join_none

      wait (rows_done[0] >= 3 && rows_done[1] >= 3 && rows_done[2] >= 3 && rows_done[3] >= 3);
      for (int k = 0; k < CORES; k++) begin
        write_start[k] = writes_accepted[k];
        write_cycles[k] = core_cycles[k];
        blocked_start[k] = write_blocked[k];
      end
      note("write window opens");
      wait (reader_row[0] >= 3 && reader_row[1] >= 3 && reader_row[2] >= 3 && reader_row[3] >= 3);
      for (int k = 0; k < CORES; k++) begin
        read_start[k] = reads_accepted[k];
        read_cycles[k] = core_cycles[k];
        idle_start[k] = read_idle[k];
      end
      note("read window opens");
      wait (rows_done[0] >= 12 || rows_done[1] >= 12 || rows_done[2] >= 12 || rows_done[3] >= 12);
      write_rate = 1000;
      for (int k = 0; k < CORES; k++) begin
        int rate;
        rate = int'((writes_accepted[k] - write_start[k]) * 1000 / (core_cycles[k] - write_cycles[k]));
        note($sformatf("core %0d wrote %0d words in %0d core cycles, refused in %0d", k,
                       writes_accepted[k] - write_start[k], core_cycles[k] - write_cycles[k],
                       write_blocked[k] - blocked_start[k]));
        if (rate < write_rate) write_rate = rate;
      end
      wait (reader_row[0] >= 12 || reader_row[1] >= 12 || reader_row[2] >= 12 || reader_row[3] >= 12);
      read_rate = 1000;
      for (int k = 0; k < CORES; k++) begin
        int rate;
        rate = int'((reads_accepted[k] - read_start[k]) * 1000 / (core_cycles[k] - read_cycles[k]));
        note($sformatf("core %0d read %0d words in %0d core cycles, idle in %0d", k,
                       reads_accepted[k] - read_start[k], core_cycles[k] - read_cycles[k],
                       read_idle[k] - idle_start[k]));
        if (rate < read_rate) read_rate = rate;
      end
      $display("FIGURE write_words_per_kcycle %0d", write_rate);
      $display("FIGURE read_words_per_kcycle %0d", read_rate);
      check(write_rate >= 1000, $sformatf("write throughput %0d words per 1000 core cycles, 1000 needed", write_rate));
      check(read_rate >= 1000, $sformatf("read throughput %0d words per 1000 core cycles, 1000 needed", read_rate));

      finish_traffic(12000);
      check(monitor_snapshots >= 3, "position monitor took too few snapshots");
      note($sformatf("positions checked in %0d snapshots", monitor_snapshots));
      check_final_status("workload");
    endtask

    static task automatic fill_rows(int first_row, int last_row);
      for (int k = 0; k < CORES; k++) begin
        if (k > 0) push_rows(k, 0, first_row, last_row);
        if (k < CORES - 1) push_rows(k, 1, first_row, last_row);
      end
      wait_all_writes(2 * WORDS * (last_row - first_row + 1) + 400, "fill");
      wait_core(0, 100);
    endtask

    static task automatic run_latency();
      post_start_positions();
      fill_rows(0, 1);
      note("rows 0 and 1 written on every strip");
      measure_latency = 1'b1;
      for (int i = 0; i < 32; i++) begin
        int core, side;
        bit filtered, chroma;
        core = i % CORES;
        side = (core == 0) ? 1 : (core == CORES - 1) ? 0 : int'($urandom % 2);
        filtered = 1'($urandom);
        chroma = 1'($urandom);
        wait_core(core, int'($urandom % 12));
        push_request(core, make_rect(side, i % 2, filtered, chroma, $urandom % 24, $urandom % 8,
                                     chroma ? $urandom % 6 : $urandom % 12));
        wait_reads(core, 400, "latency read");
        wait_core(core, 8);
      end
      measure_latency = 1'b0;
      note($sformatf("%0d uncontended reads measured", latency_count));
      check(latency_count == 32, "not every latency read was measured");
      $display("FIGURE read_latency_core_cycles %0d", latency_max);
      check(latency_max <= 22, $sformatf("read latency %0d core cycles, bound 22", latency_max));
    endtask

    static function automatic bit mid_row(int core);
      return (data_accepted[core] % (2 * WORDS)) >= 150 && (data_accepted[core] % (2 * WORDS)) < 330;
    endfunction

    static task automatic wait_mid_rows(int rows);
      wait (rows_done[0] >= rows && rows_done[1] >= rows && rows_done[2] >= rows && rows_done[3] >= rows);
      wait_core(0, $urandom % 100);
      while (!(mid_row(0) && mid_row(1) && mid_row(2) && mid_row(3))) @(posedge xclk);
    endtask

    // Each core recovers as an exchange reset asks of it. Software reads the marks through a
    // snapshot first; the writers wait for them while the readers reissue. Rectangles of rows at or
    // below the kept marks must complete with the writers still held.
    static task automatic restart_traffic(string what, int kept_reads);
      int eligible [CORES];
      longint delivered [CORES];
      int total;
      check_after_exchange_reset(what);
      total = 0;
      for (int k = 0; k < CORES; k++) begin
        eligible[k] = 0;
        foreach (outstanding[k][i]) begin
          logic [7:0] field;
          int neighbor, strip;
          neighbor = outstanding[k][i].rect[25] ? k + 1 : k - 1;
          strip = outstanding[k][i].rect[25] ? 0 : 1;
          if (neighbor < 0 || neighbor >= CORES) break;
          field = snap_mark(neighbor, strip, int'(outstanding[k][i].rect[17]));
          if (!field[7] || signed7(int'(field[6:0]) - int'(outstanding[k][i].rect[24:18])) < 0) break;
          eligible[k]++;
        end
        delivered[k] = rects_delivered[k];
        total += eligible[k];
      end
      for (int k = 0; k < CORES; k++) begin
        void'(restart_reads(k));
        core_paused[k] = 1'b0;
      end
      wait_core(0, 400);
      for (int k = 0; k < CORES; k++)
        check(rects_delivered[k] - delivered[k] >= longint'(eligible[k]),
              $sformatf("%s: core %0d got %0d of %0d reissued rectangles below the kept marks with its writers held", what,
                        k, rects_delivered[k] - delivered[k], eligible[k]));
      note($sformatf("%s: %0d reissued rectangles below the kept marks read with the writers held", what, total));
      check(total >= kept_reads, $sformatf("%s: only %0d reissued rectangles below the kept marks, %0d wanted", what,
                                           total, kept_reads));
      for (int k = 0; k < CORES; k++) begin
        rewind_to_marks(k);
        writer_hold[k] = 1'b0;
      end
    endtask

    static task automatic run_reset_exchange();
      apply_geometry(70, 29, 0, 'hF);
      snapshot(1'b0);
      check(snap_shadow === 32'h0F00_1D46, $sformatf("shadow %08h after apply", snap_shadow));
      start_traffic(16);
      fork
        position_monitor(990);
      join_none

      // in the middle of a row, so that every reader is a row behind the rewritten words
      wait_mid_rows(4);
      exchange_reset(40, 0, 0);
      restart_traffic("xrst_n of 40 cycles", 2);
      ahb_expect(GEOM_SIZE, 32'h3FFF, 32'h1D46, "fabric geometry kept over xrst_n");

      // a pulse of one exchange cycle resets the top too: shadow, positions, errors and stalls
      wait_mid_rows(7);
      apply_geometry(66, 28, 0, 'hF);
      push_junk(1, 0, 3, 200);
      wait (expect_tag_error[1]);
      snapshot(1'b0);
      check(snap_shadow === 32'h0F00_1C42 && snap_status[1][19] === 1'b1,
            $sformatf("shadow %08h and %s before the one-cycle xrst_n", snap_shadow, status_text(1)));
      wait_mid_rows(7);
      note("F5 (a): xrst_n for one exchange cycle");
      exchange_reset(1, 0, 0);
      restart_traffic("F5 (a) one-cycle xrst_n", 0);

      // a new request while every partition still acknowledges the last one
      wait_mid_rows(10);
      note("F5 (b): xrst_n again while the four acknowledgements of the last one are high");
      exchange_reset(40, 2, 1);
      restart_traffic("F5 (b) xrst_n during the acknowledgements", 0);

      // core clocks apart, and core 1 drooping as xrst_n arrives; at the default base of 1,100 MHz
      // the cores run at 1,000, 1,100, 950 and 1,100 MHz, and core 1 droops to 850 MHz
      wait_mid_rows(12);
      for (int k = 0; k < CORES; k++) core_period[k] = cclk_period * F5_SPREAD[k];
      note($sformatf("F5 (c): core clocks at %0.0f, %0.0f, %0.0f and %0.0f MHz, core 1 down to %0.0f MHz at xrst_n",
                     1000.0 / core_period[0], 1000.0 / core_period[1], 1000.0 / core_period[2],
                     1000.0 / core_period[3], 1000.0 / (cclk_period * F5_DROOP)));
      wait_core(2, 200);
      wait_mid_rows(13);
      fork
        exchange_reset(40, 0, 0);
        begin
          wait_xclk(2);
          core_period[1] = cclk_period * F5_DROOP;
        end
      join
      restart_traffic("F5 (c) stretched core clocks", 0);
      finish_traffic(25000);
      core_period = core_argument;
      check(monitor_snapshots >= 3, "position monitor took too few snapshots");
      check_final_status("xrst_n");
      short_reset_in_snapshot(-18, -3);
      short_reset_in_apply(15.0, 0.5);
      apply_in_held_reset(32'h0B03_1850);
      apply_at_release_sweep(10);
    endtask

    // An xrst_n pulse of one or two exchange cycles resets the top for one cycle once every
    // partition has closed, some 16 cycles later. The pulse steps in exchange cycles from well
    // ahead of the data phase of a SNAP write to just ahead of it, so that the top's reset falls
    // before the request, in it after the acknowledge has risen, and after it. The snapshot must
    // show SHADOW, STATUS_k and STALL_k all from before the reset or all from after it.
    static task automatic short_reset_in_snapshot(int first_offset, int last_offset);
      localparam logic [31:0] APPLIED = 32'h0F00_1D46;
      int earlier, later;
      earlier = 0;
      later = 0;
      note("one-cycle top reset around a snapshot, the xrst_n pulse stepped against the SNAP write");
      snapshot(1'b1);
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        real data_edge, pulse_time, stall_time, lead;
        int cycles, low, stall_bound;
        string what;
        low = 1 + (offset & 1);
        apply_geometry(70, 29, 0, 'hF);

        // core 3 stalls on one word past its limit
        push_write(3, 0, (last_position[2] + 4) % 128, 0);
        wait_writes(3, 100, "a word of core 3 past its limit");
        stall_time = $realtime;
        wait_core(3, 20);

        // xrst_n the given exchange cycles ahead of the SNAP data phase
        bus_take();
        @(posedge fclk);
        cycles = 2 + int'($ceil((2.5 - real'(offset)) * xclk_period / fclk_period));
        data_edge = $realtime + real'(cycles) * fclk_period;
        fork
          begin
            #(data_edge + (real'(offset) - 1.5) * xclk_period - $realtime);
            @(posedge xclk);
            pulse_time = $realtime + xclk_period + drive_delay;
            exchange_reset(low, 0, 0);
          end
          begin
            repeat (cycles - 2) @(posedge fclk);
            #(ahb_delay);
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = SNAP;
            hwrite = 1'b1;
            hsize = 3'd2;
            @(posedge fclk);
            #(ahb_delay);
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = {29'($urandom), 3'b001};
            @(posedge fclk);
            snap_time = $realtime;
            wait_idle(SNAP, 400, "snapshot around a short xrst_n");
            ahb_cycle(SHADOW, 1'b0, '0, snap_shadow);
            for (int k = 0; k < core_count; k++) begin
              ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
              ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
            end
            bus_give();
          end
        join
        lead = (snap_time - pulse_time) / xclk_period;
        what = $sformatf("xrst_n for %0d cycles %0.1f exchange cycles ahead of the SNAP data phase", low, lead);

        // one side of the reset for every register
        stall_bound = int'((snap_time - stall_time) / xclk_period) + 12;
        if (snap_shadow === APPLIED) begin
          earlier++;
          note($sformatf("%s: values from before the reset", what));
          for (int k = 0; k < core_count; k++) begin
            check(snap_status[k][12:0] === {1'b1, 5'(last_column[k]), 7'(last_position[k])} && snap_status[k][21:17] === '0,
                  $sformatf("%s, before the reset: %s", what, status_text(k)));
            check(k == 3 ? snap_stall[k] > 0 && int'(snap_stall[k]) <= stall_bound : snap_stall[k] === 32'd0,
                  $sformatf("%s, before the reset: stall counter %0d is %0d", what, k, snap_stall[k]));
          end
        end else if (snap_shadow === SHADOW_RESET) begin
          later++;
          note($sformatf("%s: values from after the reset", what));
          for (int k = 0; k < core_count; k++)
            check(snap_status[k][21:0] === 22'h00E000 && snap_stall[k] === 32'd0,
                  $sformatf("%s, after the reset: %s", what, status_text(k)));
        end else begin
          fail($sformatf("%s: shadow %08h, neither %08h from before the reset nor %08h after it", what, snap_shadow,
                         APPLIED, SHADOW_RESET));
        end

        // the cores post their positions again
        for (int k = 0; k < CORES; k++) begin
          void'(restart_reads(k));
          core_paused[k] = 1'b0;
          writer_hold[k] = 1'b0;
        end
        wait_all_writes(200, "positions after a short xrst_n");
      end
      geometry_width = 30;
      note($sformatf("short xrst_n around a snapshot: %0d snapshots from before the reset, %0d from after", earlier,
                     later));
    endtask

    // Wait for the fabric edge from which the four-cycle write sequence of short_reset_in_apply
    // ends its APPLY data phase the given lag after the last exchange edge. The lags of the next 80
    // edges follow from the periods. The first that comes within 20 ps of the target is taken, or
    // the nearest if none does, but never an exchange edge in the same 1 ps step as the data-phase
    // edge, which would race with it.
    static task automatic wait_apply_lag(real target);
      real nearest, rise;
      int wait_edges;
      @(posedge fclk);
      rise = xclk_rise_time;
      nearest = 2.0 * xclk_period;
      wait_edges = 0;
      for (int m = 0; m < 80; m++) begin
        real lag, distance;
        lag = $realtime + real'(m + 4) * fclk_period - rise;
        lag -= xclk_period * $floor(lag / xclk_period);
        distance = lag > target ? lag - target : target - lag;
        if (lag < 0.0005 || lag > xclk_period - 0.0005) continue;
        if (distance < nearest) begin
          nearest = distance;
          wait_edges = m;
        end
        if (distance <= 0.02) break;
      end
      repeat (wait_edges) @(posedge fclk);
    endtask

    // An xrst_n pulse across one or two exchange edges under all four core resets. Every partition
    // already acknowledges, so the top resets about six exchange cycles after the pulse, for as many
    // cycles as it sees the pulse. The pulse steps from W, the fabric edge that ends an APPLY write's data phase, to
    // last_offset after it, and a few more pulses start well ahead of W. APPLY is read in every
    // fabric cycle, and once it has read 0 it must stay 0.
    //
    // Pulses in the first 2.5 ns reset the top while the request is still high, and the phase of
    // xclk against W then decides what the fabric sees of the acknowledge. Each of them is therefore
    // tried with the last exchange edge ahead of W by four lags: the least the clocks reach (an
    // exchange edge just ahead of W), then three, two and one quarters of an exchange cycle. The
    // lag falls by 25 ps from one fabric edge to the next at today's periods, so this order keeps
    // the waits short. Later pulses take the phase that comes.
    //
    // SHADOW is held to the outcome that the order of the shadow load and the top's reset decides.
    // The load comes at most APPLY_LOAD_EDGE exchange cycles after W. The first edge that sees the
    // pulse comes at most one cycle after its start, and the top's flops reset TOP_RESET_EDGE - 1
    // edges after that one, for as many edges as the pulse spans. A pulse that starts no more than
    // three cycles ahead of W must therefore leave the reset geometry, and one that starts more than
    // six cycles plus its own edges ahead of W has ended the top's reset before the request reaches
    // the exchange and must leave the applied geometry. Between the two either is accepted.
    static task automatic short_reset_in_apply(real last_offset, real step);
      localparam logic [31:0] APPLIED = 32'h0F02_1D46;
      localparam real PHASED_NS = 2.5;
      localparam int PHASES = 4;
      localparam int EARLY_PULSES = 3;
      localparam int APPLY_LOAD_EDGE = 3;
      localparam int TAIL_READS = 3;
      localparam int READ_LIMIT = 40;
      int restarts [CORES];
      real pulse_offset [$];
      real pulse_lag [$];
      int pulse_edges [$];
      int shadow_applied, shadow_reset, shadow_wrong, busy_again, reset_due, applied_due, undecided, offsets;
      shadow_applied = 0;
      shadow_reset = 0;
      shadow_wrong = 0;
      busy_again = 0;
      reset_due = 0;
      applied_due = 0;
      undecided = 0;

      // stepped pulses, those within PHASED_NS of W at four phases
      offsets = int'($floor(last_offset / step + 0.001)) + 1;
      for (int index = 0; index < offsets; index++) begin
        real offset;
        offset = step * real'(index);
        for (int phase = 0; phase < (offset < PHASED_NS ? PHASES : 1); phase++) begin
          pulse_offset.push_back(offset);
          pulse_edges.push_back(1 + (index + phase) % 2);
          pulse_lag.push_back(offset < PHASED_NS ? real'((PHASES - phase) % PHASES) * xclk_period / real'(PHASES) : -1.0);
        end
      end

      // pulses one to three exchange cycles ahead of the latest start that leaves the applied geometry
      for (int margin = 1; margin <= EARLY_PULSES; margin++) begin
        pulse_edges.push_back(1 + margin % 2);
        pulse_offset.push_back(-real'(TOP_RESET_EDGE - 1 + pulse_edges[$] + margin) * xclk_period);
        pulse_lag.push_back(-1.0);
      end
      note($sformatf("short top reset around an apply under all four core resets, xrst_n stepped by %0.2f ns to %0.2f ns after the write and %0d pulses up to %0.2f ns ahead of it",
                     step, last_offset, EARLY_PULSES, -pulse_offset[$]));

      // every core reset at once
      for (int k = 0; k < CORES; k++) restarts[k] = restart_count[k];
      @(posedge xclk);
      #(drive_delay);
      for (int k = 0; k < CORES; k++) begin
        crst_n[k] = 1'b0;
        in_reset_window[k] = 1'b1;
      end
      fork
        wait_core(0, CLOSE_CYCLES);
        wait_core(1, CLOSE_CYCLES);
        wait_core(2, CLOSE_CYCLES);
        wait_core(3, CLOSE_CYCLES);
      join
      for (int k = 0; k < CORES; k++) begin
        port_closed[k] = 1'b1;
        drop_reads(k);
        write_queue[k].delete();
        forget_marks(k);
        position_fresh[k] = 1'b1;
      end

      foreach (pulse_offset[n]) begin
        logic [31:0] shadow, required, unused;
        real offset, write_edge, pulse_start, lag, start, load_latest, reset_first, reset_last;
        int edges, idle_edges, reads, idle_read, again_read;
        bit decided;
        string what, why, remark, plural, side, shown, due;
        offset = pulse_offset[n];
        edges = pulse_edges[n];
        plural = edges > 1 ? "s" : "";
        side = offset < 0.0 ? "before" : "after";

        // An early pulse at a long exchange period can start ahead of the writes, so they wait
        // for it in idle fabric cycles.
        idle_edges = offset + 4.0 * fclk_period < 0.0 ? int'($ceil(-(offset + 4.0 * fclk_period) / fclk_period)) : 0;

        bus_take();
        if (pulse_lag[n] >= 0.0) wait_apply_lag(pulse_lag[n]);
        else @(posedge fclk);
        fork
          begin
            if (offset < 0.0) begin
              #(real'(idle_edges + 4) * fclk_period + offset);
            end else begin
              repeat (4) @(posedge fclk);
              #(offset);
            end
            pulse_start = $realtime;
            xrst_n = 1'b0;
            xrst_assert_x = xclk_cycles;
            xrst_release_x = -1;
            for (int k = 0; k < CORES; k++) restart_due[k] = 1'b1;
            wait_xclk(edges);
            #(drive_delay);
            xrst_n = 1'b1;
            xrst_release_x = xclk_cycles;
          end

          begin
            // GEOM_SIZE, GEOM_START and APPLY written back to back, then APPLY read in every cycle
            repeat (idle_edges) @(posedge fclk);
            #(ahb_delay);
            hsel = 1'b1;
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'd2;
            haddr = GEOM_SIZE;
            @(posedge fclk);
            #(ahb_delay);
            haddr = GEOM_START;
            hwdata = {18'($urandom), 6'(APPLIED[13:8]), APPLIED[7:0]};
            @(posedge fclk);
            #(ahb_delay);
            haddr = APPLY;
            hwdata = {20'($urandom), APPLIED[27:24], 1'($urandom), APPLIED[22:16]};
            @(posedge fclk);
            #(ahb_delay);
            hwrite = 1'b0;
            hwdata = {31'($urandom), 1'b1};
            @(posedge fclk);
            write_edge = $realtime;
            lag = write_edge - xclk_rise_time;
            lag -= xclk_period * $floor(lag / xclk_period);
            what = $sformatf("xrst_n across %0d exchange edge%s %0.2f ns %s W (exchange edge %0.3f ns ahead of W)",
                             edges, plural, offset < 0.0 ? -offset : offset, side, lag);

            // the address phase of each read goes out with the data phase of the one before
            reads = 0;
            idle_read = -1;
            again_read = -1;
            while (htrans[1]) begin
              #(ahb_delay);
              hwdata = $urandom;
              if ((idle_read >= 0 && reads >= idle_read + TAIL_READS) || reads >= READ_LIMIT) begin
                hsel = 1'b0;
                htrans = 2'b00;
              end
              @(posedge fclk);
              reads++;
              if (reads == 1 && hrdata[0] !== 1'b1)
                fail($sformatf("%s: APPLY reads %0b in the first cycle after the write", what, hrdata[0]));
              if (idle_read < 0 && hrdata[0] === 1'b0) begin
                idle_read = reads;
              end else if (idle_read >= 0 && hrdata[0] !== 1'b0 && again_read < 0) begin
                again_read = reads;
                busy_again++;
                fail($sformatf("%s: APPLY reads %0b in fabric cycle %0d after W, after reading 0 in cycle %0d, with no write since",
                               what, hrdata[0], reads, idle_read));
              end
            end
          end
        join
        if (idle_read < 0) fail($sformatf("%s: APPLY still busy after %0d reads", what, reads));

        // snapshot once the pulse has passed the top
        wait (xclk_cycles >= xrst_release_x + XRST_STAGES + 2);
        ahb_cycle(SNAP, 1'b1, {29'($urandom), 3'b001}, unused);
        wait_busy(SNAP, what);
        ahb_cycle(SHADOW, 1'b0, '0, shadow);
        bus_give();

        // outcome set by the latest load and the earliest and latest top reset, from W
        start = pulse_start - write_edge;
        load_latest = real'(APPLY_LOAD_EDGE) * xclk_period;
        reset_first = start + real'(TOP_RESET_EDGE - 1) * xclk_period;
        reset_last = start + real'(TOP_RESET_EDGE - 1 + edges) * xclk_period;
        decided = 1'b1;
        remark = "";
        if (load_latest <= reset_first) begin
          required = SHADOW_RESET;
          reset_due++;
          why = $sformatf("the shadow loads by %0.3f ns after W and the top resets from %0.3f ns after W", load_latest,
                          reset_first);
        end else if (reset_last < 0.0) begin
          required = APPLIED;
          applied_due++;
          why = $sformatf("the top's reset has ended by %0.3f ns before W, ahead of the request", -reset_last);
        end else begin
          required = '0;
          decided = 1'b0;
          undecided++;
          remark = ", either allowed";
        end
        shown = shadow === APPLIED ? "applied" : "reset";
        due = required === APPLIED ? "applied" : "reset";

        if (shadow === APPLIED) shadow_applied++;
        if (shadow === SHADOW_RESET) shadow_reset++;
        if (shadow !== APPLIED && shadow !== SHADOW_RESET) begin
          fail($sformatf("%s: shadow %08h, neither the applied geometry %08h nor the reset geometry %08h", what,
                         shadow, APPLIED, SHADOW_RESET));
        end else if (decided && shadow !== required) begin
          shadow_wrong++;
          fail($sformatf("%s: shadow at the %s geometry %08h, but the %s geometry %08h is due, because %s", what,
                         shown, shadow, due, required, why));
        end else begin
          note($sformatf("%s: APPLY 0 from fabric cycle %0d, shadow at the %s geometry%s", what, idle_read, shown,
                         remark));
        end
        geometry_width = int'(shadow[13:8]);
      end
      note($sformatf("short xrst_n around an apply: APPLY busy again after 0 in %0d of %0d pulses, shadow applied %0d times (%0d due) and at reset %0d times (%0d due), %0d against the due geometry, %0d open",
                     busy_again, pulse_offset.size(), shadow_applied, applied_due, shadow_reset, reset_due,
                     shadow_wrong, undecided));

      // release the core resets one by one
      wait_xclk(30 + $urandom % 31);
      for (int k = 0; k < CORES; k++) begin
        wait_xclk($urandom % 8);
        @(posedge cclk[k]);
        #(drive_delay);
        crst_n[k] = 1'b1;
        port_closed[k] = 1'b0;
        reopen_cycle[k] = core_cycles[k];
        first_transfer_cycle[k] = -1;
      end
      for (int k = 0; k < CORES; k++) wait_reopen(k, 300, "the xrst_n pulses around an apply");
      for (int k = 0; k < CORES; k++) begin
        check(restart_count[k] == restarts[k] + 1,
              $sformatf("core %0d gave %0d rd_restart pulses after %0d xrst_n pulses under its core reset", k,
                        restart_count[k] - restarts[k], pulse_offset.size()));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      note("ports open again with one rd_restart each");
    endtask

    // Applies over a held exchange reset

    // assert xrst_n after an exchange edge; every port is then to close, and to raise rd_restart once
    // as it opens again
    static task automatic assert_exchange_reset();
      @(posedge xclk);
      #(drive_delay);
      xrst_n = 1'b0;
      xrst_assert_x = xclk_cycles;
      xrst_release_x = -1;
      for (int k = 0; k < CORES; k++) begin
        in_reset_window[k] = 1'b1;
        restart_due[k] = 1'b1;
        position_fresh[k] = 1'b1;
      end
    endtask

    static function automatic void release_exchange_reset();
      xrst_n = 1'b1;
      xrst_release_x = xclk_cycles;
    endfunction

    // the top follows the partitions into reset a few exchange cycles after the last port closes
    static task automatic wait_top_reset();
      wait (port_closed[0] && port_closed[1] && port_closed[2] && port_closed[3]);
      wait_xclk(16);
    endtask

    // write GEOM_SIZE and GEOM_START from a geometry in SHADOW's format; the caller holds the bus
    static task automatic write_geometry(logic [31:0] geometry);
      logic [31:0] unused;
      ahb_cycle(GEOM_SIZE, 1'b1, {18'($urandom), geometry[13:0]}, unused);
      ahb_cycle(GEOM_START, 1'b1, {20'($urandom), geometry[27:24], 1'($urandom), geometry[22:16]}, unused);
    endtask

    // Poll APPLY after a write of 1 made under xrst_n, with xrst_n held low for the given fabric
    // cycles and then released. APPLY must read 1 until the top has left its reset, which takes
    // TOP_RESET_EDGE - 1 exchange edges after xrst_n rises, and 0 from then on. The caller holds
    // the bus. xrst_n is released in any case, so that the ports open again after a failure.
    static task automatic poll_apply_over_release(string what, int low_cycles);
      logic [31:0] data;
      real start, release_time, earliest;
      int reads;
      start = $realtime;
      reads = 0;
      data = 32'd1;
      while (data[0] && $realtime < start + real'(low_cycles) * fclk_period) begin
        ahb_cycle(APPLY, 1'b0, '0, data);
        reads++;
      end
      if (!data[0])
        fail($sformatf("%s: APPLY reads 0 in poll %0d, %0.1f ns after the write, with xrst_n still low", what, reads,
                       $realtime - start));
      else
        note($sformatf("%s: APPLY read 1 in %0d polls over %0.1f ns with xrst_n low", what, reads, $realtime - start));

      @(posedge xclk);
      #(drive_delay);
      release_exchange_reset();
      release_time = $realtime;
      earliest = release_time + real'(TOP_RESET_EDGE - 1) * xclk_period;
      note($sformatf("%s: xrst_n released %0.1f ns after the APPLY write", what, release_time - start));
      if (!data[0]) return;
      reads = 0;
      while (data[0] && reads < 40) begin
        ahb_cycle(APPLY, 1'b0, '0, data);
        reads++;
      end
      if (data[0])
        fail($sformatf("%s: APPLY still busy %0d polls after the xrst_n release", what, reads));
      else if ($realtime < earliest)
        fail($sformatf("%s: APPLY reads 0 %0.2f ns after xrst_n rose, before the top can have left its reset (%0.2f ns)",
                       what, $realtime - release_time, earliest - release_time));
      else
        note($sformatf("%s: APPLY reads 0 in poll %0d, %0.1f ns after xrst_n rose", what, reads, $realtime - release_time));

      // the register model fails a 1 read after the 0
      repeat (3) ahb_cycle(APPLY, 1'b0, '0, data);
    endtask

    // every port opens again with one rd_restart, and a snapshot then shows the shadow
    static task automatic reopen_with_shadow(string what, int restarts [CORES], output logic [31:0] shadow);
      logic [31:0] unused;
      for (int k = 0; k < CORES; k++) wait_reopen(k, 400, what);
      for (int k = 0; k < CORES; k++) begin
        check(restart_count[k] == restarts[k] + 1,
              $sformatf("%s: core %0d gave %0d rd_restart pulses", what, k, restart_count[k] - restarts[k]));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      bus_take();
      ahb_cycle(SNAP, 1'b1, {29'($urandom), 3'b001}, unused);
      wait_busy(SNAP, what);
      ahb_cycle(SHADOW, 1'b0, '0, shadow);
      bus_give();
      geometry_width = int'(shadow[13:8]);
    endtask

    // xrst_n held until every port has closed and the top is in reset; GEOM_SIZE, GEOM_START and
    // APPLY written and APPLY polled with xrst_n still low. The apply must wait for the end of the
    // top's reset and then load the written geometry.
    static task automatic apply_in_held_reset(logic [31:0] geometry);
      int restarts [CORES];
      logic [31:0] shadow;
      string what;
      what = "apply under a held xrst_n";
      for (int k = 0; k < CORES; k++) restarts[k] = restart_count[k];
      note($sformatf("%s: xrst_n held until the ports close, then %08h written and applied", what, geometry));
      assert_exchange_reset();
      fork
        follow_close(0);
        follow_close(1);
        follow_close(2);
        follow_close(3);
        begin
          logic [31:0] unused;
          wait_top_reset();
          bus_take();
          write_geometry(geometry);
          ahb_cycle(APPLY, 1'b1, {31'($urandom), 1'b1}, unused);
          poll_apply_over_release(what, 16);
          bus_give();
        end
      join
      reopen_with_shadow(what, restarts, shadow);
      if (shadow === geometry)
        note($sformatf("%s: shadow %08h as written once the ports opened", what, shadow));
      else
        fail($sformatf("%s: shadow %08h once APPLY reads 0 and the ports have opened, %08h written (reset geometry %08h)",
                       what, shadow, geometry, SHADOW_RESET));
    endtask

    // Wait for the fabric edge, of the next 80, after which an xrst_n release driven drive_delay
    // after an exchange edge falls nearest the target offset into the fabric cycle, and return the
    // offset that it gives. Releasing from an exchange edge, as the bench drives its inputs, puts
    // the first edge that samples the release a whole exchange cycle after it, so the outcome of
    // each step does not rest on a chance phase of xclk.
    static task automatic wait_release_offset(real target, output real offset);
      real rise, nearest;
      int wait_edges;
      @(posedge fclk);
      rise = xclk_rise_time;
      nearest = fclk_period;
      wait_edges = 0;
      offset = target;
      for (int m = 0; m < 80; m++) begin
        real edge_time, candidate, distance;
        edge_time = $realtime + real'(m) * fclk_period;
        candidate = rise + drive_delay - edge_time
                    + xclk_period * $floor((edge_time + target - rise - drive_delay) / xclk_period + 0.5);
        if (candidate < 0.005 || candidate > fclk_period - 0.005) continue;
        distance = candidate > target ? candidate - target : target - candidate;
        if (distance < nearest) begin
          nearest = distance;
          wait_edges = m;
          offset = candidate;
        end
        if (distance <= 0.04) break;
      end
      repeat (wait_edges) @(posedge fclk);
    endtask

    // GEOM_SIZE and GEOM_START written under a held xrst_n, and the APPLY write's address phase
    // driven in the fabric cycle in which xrst_n rises, near the target offset into that cycle, so
    // that the slave takes it at the first fabric edge after the release
    static task automatic apply_at_release(int step, logic [31:0] geometry, real target, output bit right);
      localparam int TAIL_READS = 3;
      localparam int READ_LIMIT = 40;
      int restarts [CORES];
      logic [31:0] shadow;
      real offset, release_time, write_edge, earliest;
      int reads, idle_read, again_read;
      string what;
      for (int k = 0; k < CORES; k++) restarts[k] = restart_count[k];
      assert_exchange_reset();
      fork
        follow_close(0);
        follow_close(1);
        follow_close(2);
        follow_close(3);
        begin
          bus_take();
          write_geometry(geometry);
          wait_top_reset();
          wait_release_offset(target, offset);
          release_time = $realtime + offset;
          fork
            begin
              #(offset);
              release_exchange_reset();
            end
            begin
              #(ahb_delay);
              hsel = 1'b1;
              htrans = 2'b10;
              hwrite = 1'b1;
              hsize = 3'd2;
              haddr = APPLY;
            end
          join
          @(posedge fclk);
          #(ahb_delay);
          hwrite = 1'b0;
          hwdata = {31'($urandom), 1'b1};
          @(posedge fclk);
          write_edge = $realtime;
          earliest = release_time + real'(TOP_RESET_EDGE - 1) * xclk_period;
          what = $sformatf("apply at the xrst_n release, step %0d (release %0.2f ns into the fabric cycle, APPLY data phase %0.2f ns after it)",
                           step, offset, write_edge - release_time);

          // APPLY read in every fabric cycle until it has read 0 for a few cycles
          reads = 0;
          idle_read = -1;
          again_read = -1;
          while (htrans[1]) begin
            #(ahb_delay);
            hwdata = $urandom;
            if ((idle_read >= 0 && reads >= idle_read + TAIL_READS) || reads >= READ_LIMIT) begin
              hsel = 1'b0;
              htrans = 2'b00;
            end
            @(posedge fclk);
            reads++;
            if (idle_read < 0 && hrdata[0] === 1'b0) begin
              idle_read = reads;
              if ($realtime < earliest)
                fail($sformatf("%s: APPLY reads 0 in fabric cycle %0d, %0.2f ns after the release, before the top can have left its reset",
                               what, reads, $realtime - release_time));
            end else if (idle_read >= 0 && hrdata[0] !== 1'b0 && again_read < 0) begin
              again_read = reads;
              fail($sformatf("%s: APPLY reads %0b in fabric cycle %0d after reading 0 in cycle %0d, with no write since",
                             what, hrdata[0], reads, idle_read));
            end
          end
          if (idle_read < 0) fail($sformatf("%s: APPLY still busy after %0d reads", what, reads));
          bus_give();
        end
      join
      reopen_with_shadow(what, restarts, shadow);
      right = shadow === geometry;
      if (right)
        note($sformatf("%s: APPLY 0 from fabric cycle %0d, shadow %08h as written", what, idle_read, shadow));
      else
        fail($sformatf("%s: shadow %08h once APPLY reads 0 and the ports have opened, %08h written (reset geometry %08h)",
                       what, shadow, geometry, SHADOW_RESET));
    endtask

    // step the release across one fabric cycle, with the written geometry alternating so that a
    // value left from the step before shows
    static task automatic apply_at_release_sweep(int steps);
      localparam logic [31:0] FIRST = 32'h0E05_1B48;
      localparam logic [31:0] SECOND = 32'h0709_193C;
      int wrong;
      wrong = 0;
      note($sformatf("apply at the xrst_n release: the release stepped over one fabric cycle in %0d steps", steps));
      for (int step = 0; step < steps; step++) begin
        bit right;
        apply_at_release(step, step % 2 == 0 ? FIRST : SECOND, fclk_period * (real'(step) + 0.5) / real'(steps), right);
        if (!right) wrong++;
      end
      note($sformatf("apply at the xrst_n release: shadow wrong in %0d of %0d steps", wrong, steps));
    endtask

    // Power-up with core 3 unused. The fabric leaves its reset first, and the geometry with core 3
    // disabled is applied while xrst_n and every core reset are still asserted. crst3_n stays
    // asserted and core 3's ports are tied off. Cores 0 to 2 then write and read a few rows, which
    // must not wait for core 3.
    static task automatic power_up_core_off();
      localparam logic [31:0] GEOMETRY = 32'h0700_1E44;
      localparam int ROWS = 3;
      localparam int TRAFFIC_CYCLES = 4000;
      int order [3] = '{2, 0, 1};
      longint released [CORES];
      longint start;
      logic [31:0] unused;
      bit done;
      string what;
      what = "power-up with core 3 off";

      // tie off core 3
      core_paused[3] = 1'b1;
      rd_policy[3] = 4;
      rd_ready[3] = 1'b1;

      // apply under xrst_n, then release it and wait for APPLY to read 0
      frst_n = 1'b1;
      note($sformatf("%s: frst_n released, %08h written and applied under xrst_n and the core resets", what,
                     GEOMETRY));
      bus_take();
      write_geometry(GEOMETRY);
      ahb_cycle(APPLY, 1'b1, {31'($urandom), 1'b1}, unused);
      poll_apply_over_release(what, 16);
      bus_give();

      // start cores 0 to 2
      foreach (order[i]) begin
        @(posedge cclk[order[i]]);
        #(drive_delay);
        crst_n[order[i]] = 1'b1;
        released[order[i]] = core_cycles[order[i]];
        note($sformatf("crst%0d_n released", order[i]));
      end
      foreach (order[i]) begin
        wait (core_cycles[order[i]] >= released[order[i]] + 2 + DWELL_CYCLES);
        port_closed[order[i]] = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        wait_reopen(k, 400, what);
        check(restart_count[k] == 1, $sformatf("%s: core %0d gave %0d rd_restart pulses", what, k, restart_count[k]));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      bench_ready = 1'b1;
      note("ports 0 to 2 open, one rd_restart each, core 3 held in its reset");

      snapshot(1'b0);
      check(snap_shadow === GEOMETRY, $sformatf("%s: shadow %08h, %08h applied before the cores started (reset geometry %08h)",
                                                what, snap_shadow, GEOMETRY, SHADOW_RESET));
      check(snap_status[3][17] === 1'b1, $sformatf("%s: core 3 not shown in reset: %s", what, status_text(3)));

      // Post row 0, then write the rows and read them behind the position. Core 0 writes its one
      // strip twice, as the traffic writers do, so that the mid-row waits later in the run see
      // whole rows. Core 2 reads its west side only, because core 3 writes nothing.
      for (int k = 0; k < 3; k++) push_position(k, 0, k);
      for (int row = 0; row < ROWS; row++)
        for (int k = 0; k < 3; k++)
          for (int pass = 0; pass < 2; pass++) push_rows(k, strip_of_pass(k, pass), row, row);
      for (int row = 0; row < ROWS; row++) begin
        push_row_request(0, 1, row, int'(positions_accepted[0]) + 1);
        push_row_request(1, 0, row, int'(positions_accepted[1]) + 1);
        push_row_request(1, 1, row, int'(positions_accepted[1]) + 1);
        push_row_request(2, 0, row, int'(positions_accepted[2]) + 1);
      end

      // wait a bounded time for the rows
      start = core_cycles[0];
      done = 1'b0;
      while (!done && core_cycles[0] - start < TRAFFIC_CYCLES) begin
        @(posedge xclk);
        done = 1'b1;
        for (int k = 0; k < 3; k++)
          if (write_queue[k].size() > 0 || request_queue[k].size() > 0 || expect_queue[k].size() > 0) done = 1'b0;
      end
      if (done) begin
        note($sformatf("%s: rows 0 to %0d written and read, %0d %0d %0d words written and %0d %0d %0d read by cores 0 to 2",
                       what, ROWS - 1, data_accepted[0], data_accepted[1], data_accepted[2], reads_accepted[0],
                       reads_accepted[1], reads_accepted[2]));
      end else begin
        for (int k = 0; k < 3; k++)
          check(write_queue[k].size() == 0 && request_queue[k].size() == 0 && expect_queue[k].size() == 0,
                $sformatf("%s: core %0d still has %0d words to write, %0d rectangles to issue and %0d words to read after %0d core cycles, with core 3 disabled",
                          what, k, write_queue[k].size(), request_queue[k].size(), expect_queue[k].size(),
                          TRAFFIC_CYCLES));
        snapshot(1'b0);
        for (int k = 0; k < CORES; k++) note(status_text(k));
      end

      // Reset cores 0 to 2, so that the run goes on from fresh marks and positions, and release
      // core 3, which opens with the rd_restart of the power-up. The run's first apply enables it.
      for (int k = 0; k < 3; k++) assert_core_reset(k);
      for (int k = 0; k < 3; k++) release_core_reset(k);
      rd_policy[3] = 0;
      @(posedge cclk[3]);
      #(drive_delay);
      crst_n[3] = 1'b1;
      released[3] = core_cycles[3];
      note("crst3_n released");
      wait (core_cycles[3] >= released[3] + 2 + DWELL_CYCLES);
      port_closed[3] = 1'b0;
      wait_reopen(3, 400, "crst3_n released");
      check(restart_count[3] == 1, $sformatf("%s: core 3 gave %0d rd_restart pulses", what, restart_count[3]));
      core_paused[3] = 1'b0;
      writer_hold[3] = 1'b0;
    endtask

    static task automatic run_reset_core();
      start_traffic(18);
      for (int k = 0; k < CORES; k++) begin
        wait (rows_done[k] >= 3 + 3 * k);
        wait_core(k, 50 + $urandom % 300);
        core_reset_in_traffic(k, 1'b1);
        check(first_transfer_cycle[k] >= 0, $sformatf("core %0d: no access seen at reopening", k));
      end
      finish_traffic(20000);
      short_core_reset(1);
      core_reset_over_exchange_reset(2);
      check_final_status("core resets");
      exchange_pulse_under_core_resets(32);
    endtask

    // xrst_n across one or two exchange edges while every core reset is asserted. The partitions
    // acknowledge at once, so the pulse reaches them as short as it came; each port must still
    // raise rd_restart once as it opens after its core reset.
    static task automatic exchange_pulse_under_core_resets(int rounds);
      int missing;
      missing = 0;
      note($sformatf("xrst_n pulses under all four core resets, %0d rounds", rounds));
      for (int round = 0; round < rounds; round++) begin
        int restarts [CORES];
        int order [CORES];
        int edges;
        longint start;
        for (int k = 0; k < CORES; k++) begin
          restarts[k] = restart_count[k];
          order[k] = k;
        end
        for (int i = CORES - 1; i > 0; i--) begin
          int j, swap;
          j = $urandom % (i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end

        // every core reset at once
        @(posedge xclk);
        #(drive_delay);
        start = xclk_cycles;
        for (int k = 0; k < CORES; k++) begin
          crst_n[k] = 1'b0;
          in_reset_window[k] = 1'b1;
        end
        fork
          wait_core(0, CLOSE_CYCLES);
          wait_core(1, CLOSE_CYCLES);
          wait_core(2, CLOSE_CYCLES);
          wait_core(3, CLOSE_CYCLES);
        join
        for (int k = 0; k < CORES; k++) begin
          port_closed[k] = 1'b1;
          drop_reads(k);
          write_queue[k].delete();
          forget_marks(k);
          position_fresh[k] = 1'b1;
        end

        // xrst_n low across one or two exchange edges, 40 to 60 cycles after the core resets
        wait (xclk_cycles >= start + longint'(40 + $urandom % 21));
        edges = 1 + $urandom % 2;
        #(drive_delay);
        xrst_n = 1'b0;
        xrst_assert_x = xclk_cycles;
        xrst_release_x = -1;
        for (int k = 0; k < CORES; k++) restart_due[k] = 1'b1;
        wait_xclk(edges);
        #(drive_delay);
        xrst_n = 1'b1;
        xrst_release_x = xclk_cycles;

        // release the core resets one by one
        wait_xclk(30 + $urandom % 31);
        for (int i = 0; i < CORES; i++) begin
          int k;
          k = order[i];
          wait_xclk($urandom % 8);
          @(posedge cclk[k]);
          #(drive_delay);
          crst_n[k] = 1'b1;
          port_closed[k] = 1'b0;
          reopen_cycle[k] = core_cycles[k];
          first_transfer_cycle[k] = -1;
        end
        for (int k = 0; k < CORES; k++) wait_reopen(k, 300, $sformatf("round %0d of the xrst_n pulses", round));
        for (int k = 0; k < CORES; k++) begin
          if (restart_count[k] != restarts[k] + 1) missing++;
          check(restart_count[k] == restarts[k] + 1,
                $sformatf("round %0d: core %0d gave %0d rd_restart pulses after a %0d-edge xrst_n under its core reset",
                          round, k, restart_count[k] - restarts[k], edges));
          core_paused[k] = 1'b0;
          writer_hold[k] = 1'b0;
        end
        note($sformatf("round %0d: xrst_n across %0d edges, cores released in the order %0d %0d %0d %0d", round, edges,
                       order[0], order[1], order[2], order[3]));
        wait_xclk($urandom % 20);
      end
      note($sformatf("%0d of %0d openings after an xrst_n pulse under the core resets came without rd_restart", missing,
                     CORES * rounds));
    endtask

    // A partition held in its core reset acknowledges an exchange reset on its own and raises
    // rd_restart only when its ports open after both resets
    static task automatic core_reset_over_exchange_reset(int core);
      int restarts;
      note($sformatf("core %0d held in crst%0d_n through an exchange reset", core, core));
      assert_core_reset(core);
      restarts = restart_count[core];
      exchange_reset(40, 0, 0, core);
      check_after_exchange_reset($sformatf("xrst_n with core %0d in its reset", core));
      for (int k = 0; k < CORES; k++) begin
        if (k == core) continue;
        void'(restart_reads(k));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      wait_core(core, 100);
      check(restart_count[core] == restarts, $sformatf("core %0d: rd_restart while in its core reset", core));
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b1;
      port_closed[core] = 1'b0;
      reopen_cycle[core] = core_cycles[core];
      first_transfer_cycle[core] = -1;
      note($sformatf("crst%0d_n released", core));
      wait_reopen(core, 300, $sformatf("crst%0d_n released after xrst_n", core));
      check(restart_count[core] == restarts + 1,
            $sformatf("core %0d: %0d rd_restart pulses after its core reset and an exchange reset", core,
                      restart_count[core] - restarts));
      core_paused[core] = 1'b0;
      writer_hold[core] = 1'b0;
      push_position(core, last_position[core], last_column[core]);
      wait_all_writes(200, "positions after xrst_n");
      note($sformatf("core %0d opened once both resets had ended, with one rd_restart", core));
    endtask

    // A core reset of one core cycle still closes the ports until the exchange side has been flushed,
    // which takes at least the dwell in CLOSED. Every transfer taken after the reopening must complete.
    static task automatic short_core_reset(int core);
      int closed_at, opened_at, resume, row, restarts;
      restarts = restart_count[core];
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b0;
      in_reset_window[core] = 1'b1;
      @(posedge cclk[core]);
      #(drive_delay);
      crst_n[core] = 1'b1;
      note($sformatf("crst%0d_n pulsed for one core cycle", core));

      // follow the port cycle by cycle
      closed_at = -1;
      opened_at = -1;
      for (int cycle = 1; cycle <= 300 && opened_at < 0; cycle++) begin
        @(posedge cclk[core]);
        #(drive_delay);
        if (closed_at < 0) begin
          if (!wr_ready[core] && !rq_ready[core] && !rd_valid[core]) closed_at = cycle;
        end else if (wr_ready[core] || rq_ready[core] || rd_valid[core]) begin
          opened_at = cycle;
        end
      end
      if (closed_at < 0 || closed_at > CLOSE_CYCLES)
        fail($sformatf("core %0d: ports not closed within %0d core cycles of a one-cycle crst%0d_n", core,
                       CLOSE_CYCLES, core));
      else if (opened_at < 0)
        fail($sformatf("core %0d: ports not reopened after a one-cycle crst%0d_n", core, core));
      else if (opened_at - closed_at < DWELL_CYCLES)
        fail($sformatf("core %0d: ports closed for only %0d core cycles after a one-cycle crst%0d_n, %0d needed",
                       core, opened_at - closed_at, core, DWELL_CYCLES));
      else
        note($sformatf("core %0d closed %0d core cycles after the pulse and reopened %0d later", core, closed_at,
                       opened_at - closed_at));
      forget_marks(core);
      position_fresh[core] = 1'b1;
      wait_reopen(core, 100, $sformatf("a one-cycle crst%0d_n", core));
      check(restart_count[core] == restarts, $sformatf("core %0d: rd_restart after a one-cycle crst%0d_n", core, core));

      // post the position again, read the west neighbor's last row, and write a row that the east
      // neighbor reads through the marks the reset cleared
      resume = last_position[core];
      row = traffic_rows;
      push_position(core, resume, (resume + core) % 16);
      push_request(core, make_rect(0, traffic_rows - 1, 0, 0, 0, 15, 0));
      push_kind(core, 1, row, 1'b0);
      push_request(strip_reader(core, 1), make_rect(strip_side(1), row, 0, 0, 0, 63, 0));
      wait_writes(core, 400, $sformatf("row %0d after a one-cycle crst%0d_n", row, core));
      wait_reads(core, 400, $sformatf("row %0d of core %0d after a one-cycle crst%0d_n", traffic_rows - 1,
                                      core - 1, core));
      wait_reads(strip_reader(core, 1), 400, $sformatf("row %0d of core %0d after a one-cycle crst%0d_n", row, core,
                                                       core));
      note($sformatf("core %0d wrote and read again after a one-cycle crst%0d_n", core, core));
    endtask

    static task automatic run_reset_fabric();
      logic [31:0] value;
      start_traffic(10);

      // one apply, then the fabric reset
      apply_geometry(72, 31, 5, 'hF);
      snapshot(1'b0);
      check(snap_shadow === 32'h0F05_1F48, $sformatf("shadow %08h after one apply", snap_shadow));
      wait_core(0, 200);
      fabric_reset_pulse();
      ahb_expect(GEOM_SIZE, 32'h3FFF, 32'h1E44, "GEOM_SIZE after frst_n");
      ahb_expect(GEOM_START, 32'h0F7F, 32'h0F00, "GEOM_START after frst_n");
      ahb_expect(SHADOW, '1, '0, "SHADOW before a snapshot after frst_n");
      for (int k = 0; k < CORES; k++) begin
        ahb_expect(STATUS + 8'(4 * k), '1, '0, $sformatf("STATUS_%0d before a snapshot after frst_n", k));
        ahb_expect(STALL + 8'(4 * k), '1, '0, $sformatf("STALL_%0d before a snapshot after frst_n", k));
        ahb_expect(MARKS + 8'(4 * k), '1, '0, $sformatf("MARKS_%0d before a snapshot after frst_n", k));
      end
      snapshot(1'b0);
      check(snap_shadow === 32'h0F05_1F48, $sformatf("shadow %08h after one apply and frst_n", snap_shadow));
      note("shadow kept after one apply and frst_n, snapshot registers read 0 until the next snapshot");

      // two applies, then the fabric reset
      apply_geometry(66, 29, 3, 'hF);
      apply_geometry(67, 28, 2, 'hF);
      snapshot(1'b0);
      check(snap_shadow === 32'h0F02_1C43, $sformatf("shadow %08h after two applies", snap_shadow));
      fabric_reset_pulse();
      snapshot(1'b0);
      check(snap_shadow === 32'h0F02_1C43, $sformatf("shadow %08h after two applies and frst_n", snap_shadow));
      note("shadow kept after two applies and frst_n");

      // transfers taken while the synchronized fabric reset lasts
      fabric_reset_early_read(1);
      fabric_reset_early_read(2);
      fabric_reset_early_write();
      ahb_write(GEOM_SIZE, 32'h0000_1E44);
      ahb_write(GEOM_START, 32'h0000_0F00);
      note("transfers taken in the synchronized fabric reset ended with one wait state and took effect");
      geometry_width = 28;
      finish_traffic(12000);
      check_final_status("frst_n");
    endtask

    // the first access goes into the first fabric cycle after the 2-flop synchronizer releases
    static task automatic fabric_reset_pulse();
      logic [31:0] value;
      bus_take();
      @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b0;
      note("frst_n asserted");
      repeat (6) @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b1;
      repeat (2) @(posedge fclk);
      #(ahb_delay);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = GEOM_START;
      hwrite = 1'b1;
      hsize = 3'd2;
      do @(posedge fclk); while (!hready);
      #(ahb_delay);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = 32'h0000_0A15;
      do @(posedge fclk); while (!hready);
      bus_give();
      note("frst_n released, GEOM_START written in the first cycle");
      ahb_expect(GEOM_START, 32'h0F7F, 32'h0A15, "write in the first cycle after frst_n");
      ahb_write(GEOM_START, 32'h0000_0F00);
    endtask

    // frst_n low for 10 to 15 fabric cycles and released just after an edge, E0; the caller holds
    // the bus and drives the next address phase, which the slave takes at E1
    static task automatic fabric_reset_release();
      int low;
      @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b0;
      low = 10 + $urandom % 6;
      repeat (low) @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b1;
      note($sformatf("frst_n released after %0d fabric cycles", low));
    endtask

    // An address phase at E1 or E2 falls in the synchronized reset. The slave takes it with one
    // wait state, so that a read of STATUS_2 returns 0 and the GEOM_SIZE write that the bus
    // holds behind it is kept.
    static task automatic fabric_reset_early_read(int first);
      logic [31:0] value;
      int waits;
      string what;
      what = $sformatf("read of STATUS_2 at E%0d after frst_n", first);
      bus_take();
      fabric_reset_release();
      if (first > 1) begin
        @(posedge fclk);
        #(ahb_delay);
      end
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = STATUS + 8'h8;
      hwrite = 1'b0;
      hsize = 3'd2;
      @(posedge fclk);
      #(ahb_delay);

      // the write's address phase waits while hready is low
      haddr = GEOM_SIZE;
      hwrite = 1'b1;
      waits = 0;
      @(posedge fclk);
      while (!hready && waits < 4) begin
        waits++;
        @(posedge fclk);
      end
      value = hrdata;
      #(ahb_delay);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = 32'h0000_21BF;
      do @(posedge fclk); while (!hready);
      bus_give();
      note($sformatf("%s: %0d wait states, reads %08h", what, waits, value));
      check(waits == 1, $sformatf("%s: %0d wait states, 1 expected", what, waits));
      check(value === 32'd0, $sformatf("%s: reads %08h, 0 expected until the next snapshot", what, value));
      ahb_expect(GEOM_SIZE, 32'h3FFF, 32'h21BF, $sformatf("GEOM_SIZE written behind the %s", what));
    endtask

    // a write at E1 takes effect once its wait state has let the registers out of reset
    static task automatic fabric_reset_early_write();
      int waits;
      bus_take();
      fabric_reset_release();
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = GEOM_START;
      hwrite = 1'b1;
      hsize = 3'd2;
      @(posedge fclk);
      #(ahb_delay);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = 32'h0000_0A27;
      waits = 0;
      @(posedge fclk);
      while (!hready && waits < 4) begin
        waits++;
        @(posedge fclk);
      end
      bus_give();
      note($sformatf("write of GEOM_START at E1 after frst_n: %0d wait states", waits));
      check(waits == 1, $sformatf("write of GEOM_START at E1 after frst_n: %0d wait states, 1 expected", waits));
      ahb_expect(GEOM_START, 32'h0F7F, 32'h0A27, "GEOM_START written at E1 after frst_n");
    endtask

    static task automatic run_scoreboard();
      longint stall_start, release_xclk, first_words;
      int stall_before;

      // R3: core 0 reports late, so core 1 writes rows 0 to 3 and holds row 4
      post_start_positions();
      push_position(2, 6, 2);
      wait_writes(2, 100, "core 2 position");
      push_rows(1, 0, 0, 4);
      while (data_accepted[1] < 4 * WORDS && core_cycles[1] < 4000) @(posedge xclk);
      check(data_accepted[1] >= 4 * WORDS, "core 1 did not write rows 0 to 3");
      while (data_accepted[1] < 4 * WORDS + 1) @(posedge xclk);
      stall_start = xclk_cycles;
      expect_write_stall(1, 300, "row 4 while core 0 has not reported");
      push_row_request(0, 1, 0);
      wait_reads(0, 1500, "row 0 of core 1 while row 4 waits");
      note("core 0 read row 0 intact");
      push_position(0, 1, 1);
      while (write_queue[0].size() > 0) @(posedge xclk);
      release_xclk = xclk_cycles;
      wait_writes(1, 1000, "row 4 after core 0 reported");
      push_row_request(0, 1, 4);
      wait_reads(0, 1500, "row 4 of core 1");
      snapshot(1'b0);
      note(status_text(1));
      check(int'(snap_stall[1]) >= int'(release_xclk - stall_start) - 40
            && int'(snap_stall[1]) <= int'(release_xclk - stall_start) + 40,
            $sformatf("stall counter 1 is %0d, stall lasted about %0d exchange cycles", snap_stall[1],
                      release_xclk - stall_start));
      check(snap_stall[0] == 0 && snap_stall[2] == 0 && snap_stall[3] == 0, "stall counters 0, 2, 3 not zero");
      note("stall counter 1 matches the stall");

      // C2: while core 2 is in reset its neighbors hold whatever the row
      assert_core_reset(2);
      snapshot(1'b0);
      note(status_text(2));
      check(snap_status[2][17] === 1'b1 && snap_status[2][12] === 1'b0,
            $sformatf("core 2 in reset: %s", status_text(2)));
      push_rows(1, 1, 1, 1);
      push_rows(3, 0, 0, 0);
      expect_write_stall(1, 300, "row 1 while core 2 is in reset");
      expect_write_stall(3, 300, "row 0 while core 2 is in reset");
      release_core_reset(2);
      push_position(2, 0, 2);
      wait_writes(1, 1000, "row 1 after core 2 reported");
      wait_writes(3, 1000, "row 0 after core 2 reported");
      push_row_request(2, 0, 1);
      push_row_request(2, 1, 0);
      wait_reads(2, 2000, "rows written while core 2 was in reset");
      note("neighbors of core 2 resumed after its position");

      // R3: a disabled core holds nobody back, even in reset
      apply_geometry(68, 30, 0, 'b1101);
      snapshot(1'b0);
      stall_before = int'(snap_stall[0]);
      assert_core_reset(1);
      push_rows(0, 1, 5, 8);
      wait_writes(0, 4 * WORDS + 300, "rows 5 to 8 of core 0 with core 1 disabled");
      first_words = data_accepted[2];
      push_rows(2, 0, 1, 4);
      while (data_accepted[2] < first_words + 3 * WORDS && core_cycles[2] < 200000) @(posedge xclk);
      expect_write_stall(2, 300, "row 4 while core 3 is at row 0");
      push_position(3, 1, 3);
      wait_writes(2, 1000, "row 4 of core 2 after core 3 reported");
      snapshot(1'b0);
      check(int'(snap_stall[0]) == stall_before,
            $sformatf("core 0 stalled %0d cycles with its only neighbor disabled", int'(snap_stall[0]) - stall_before));
      release_core_reset(1);
      push_position(1, 1, 1);
      for (int row = 1; row <= 4; row++) push_row_request(1, 1, row);
      wait_reads(1, 4000, "rows 1 to 4 of core 2");
      push_position(1, 5, 5);
      for (int row = 5; row <= 8; row++) push_row_request(1, 0, row);
      wait_reads(1, 4000, "rows 5 to 8 of core 0");
      note("disabled core held nobody back");
      apply_geometry(68, 30, 0, 'hF);

      // the neighbor further behind sets the limit, east behind and then west behind
      limit_round('{30, 25, 20, 15}, "east neighbors behind");
      limit_round('{45, 50, 55, 60}, "west neighbors behind");

      // the wr FIFO holds as many words whatever the phase of its pointers
      fifo_probe(0);
      fifo_probe(12);
      for (int k = 0; k < CORES; k++)
        check(probe_held[0][k] == probe_held[1][k],
              $sformatf("core %0d held %0d and %0d words past its limit at two FIFO pointer phases", k,
                        probe_held[0][k], probe_held[1][k]));
      for (int a = 0; a < CORES - 1; a++) distance_pair(a);
      reset_near_row_70();
      status_held_entries();
    endtask

    // STATUS_k [13] and [14] with the entries held past the FIFOs: a data word waiting at the write
    // controller's head on the scoreboard, and rectangles that the walker holds behind one waiting
    // on a done mark. Cores 0 and 1 alone are enabled, both at row 72.
    static task automatic status_held_entries();
      note("wr and rq FIFO empty bits with a word and rectangles held past the FIFOs");
      apply_geometry(68, 30, 0, 'b0011);
      push_position(0, 72, 8);
      push_position(1, 72, 9);
      wait_writes(0, 100, "position of core 0 at row 72");
      wait_writes(1, 100, "position of core 1 at row 72");
      wait_core(0, 40);
      snapshot(1'b1);
      check(snap_status[0][16:13] === 4'b0111, $sformatf("core 0 not idle at row 72: %s", status_text(0)));

      // one word of row 76, past core 0's limit of row 75, and nothing behind it
      push_write(0, 1, 76, 0);
      wait_writes(0, 100, "row 76 word 0 of core 0");
      wait_core(0, 60);
      snapshot(1'b0);
      note(status_text(0));
      check(snap_status[0][13] === 1'b0 && snap_stall[0] > 0,
            $sformatf("one data word held at the write head: %s", status_text(0)));

      // three rectangles of core 1's filtered row 73, which core 1 has not written
      push_request(0, make_rect(1, 73, 1, 0, 0, 7, 0));
      push_request(0, make_rect(1, 73, 1, 0, 8, 7, 0));
      push_request(0, make_rect(1, 73, 1, 1, 0, 7, 0));
      wait_requests(0, 100, "three rectangles of filtered row 73");
      wait_core(0, 40);
      snapshot(1'b0);
      note(status_text(0));
      check(expect_queue[0].size() == 24,
            $sformatf("core 0 took %0d of the 24 words held on the mark", 24 - expect_queue[0].size()));
      check(snap_status[0][16] === 1'b1 && snap_status[0][14] === 1'b0,
            $sformatf("rectangles held in the walker behind one waiting on a mark: %s", status_text(0)));

      // core 1 moves on and writes the row, so that the word and the rectangles drain
      push_position(1, 73, 10);
      push_kind(1, 0, 73, 1'b1);
      wait_writes(1, 400, "filtered row 73 of core 1");
      wait_writes(0, 400, "row 76 word 0 of core 0 once core 1 moved on");
      wait_reads(0, 600, "filtered row 73 of core 1");
      wait_core(0, 60);
      snapshot(1'b0);
      for (int k = 0; k < 2; k++) begin
        note(status_text(k));
        check(snap_status[k][16:13] === 4'b0111, $sformatf("core %0d not idle after the drain: %s", k, status_text(k)));
      end
      apply_geometry(68, 30, 0, 'hF);
      note("the word at the write head and the rectangles in the walker counted as FIFO entries");
    endtask

    // Every core at row 70 with start row 0: after an exchange reset a position at the start row
    // would let row 74 pass the limit through the 7-bit wrap and overwrite row 70 in its slot.
    // The cores come back in the order 2, 1, then 0 and 3, so that writer 2 must hold its first
    // word, of row 71, for both neighbors and then for its east one, and writer 1 for its west one.
    static task automatic reset_near_row_70();
      note("F4: exchange reset with every core at row 70");
      apply_geometry(68, 30, 0, 'hF);
      for (int k = 0; k < CORES; k++) push_position(k, 70, k);
      wait_all_writes(200, "positions at row 70");
      wait_core(0, 40);
      fill_rows(70, 70);
      settle_marks();

      // each reader keeps row 70 of both neighbors incomplete with rd_ready low
      for (int k = 0; k < CORES; k++) begin
        rd_policy[k] = 1;
        for (int slot = 0; slot < (k == 0 || k == CORES - 1 ? 1 : 2); slot++)
          push_request(k, make_rect(side_of_slot(k, slot), 70, 0, 0, 0, 63, 0));
      end
      for (int k = 0; k < CORES; k++)
        while (request_queue[k].size() > 0) @(posedge xclk);

      // row 74 reuses the slot of row 70 and waits at the limit of row 73
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) push_kind(k, strip, 74, 1'b0);
      fork
        expect_write_stall(0, 150, "row 74 past the limit of row 73");
        expect_write_stall(1, 150, "row 74 past the limit of row 73");
        expect_write_stall(2, 150, "row 74 past the limit of row 73");
        expect_write_stall(3, 150, "row 74 past the limit of row 73");
      join

      exchange_reset(40, 0, 0);
      check_after_exchange_reset("F4");
      for (int k = 0; k < CORES; k++) rd_policy[k] = 0;

      fork
        reset_near_row_70_core(2, 0);
        reset_near_row_70_core(1, 300);
        reset_near_row_70_core(0, 600);
        reset_near_row_70_core(3, 600);
        begin
          longint restarted [CORES];
          longint start;
          start = core_cycles[1];
          wait_core(2, 30);
          restarted[2] = data_accepted[2];
          expect_write_stall(2, 150, "its first word, of row 71, while cores 1 and 3 have not posted again");
          wait (core_cycles[1] >= start + 330);
          wait_core(1, 30);
          restarted[1] = data_accepted[1];
          fork
            expect_write_stall(1, 150, "its first word, of row 71, while core 0 has not posted again");
            expect_write_stall(2, 150, "its first word, of row 71, while core 3 has not posted again");
          join
          for (int k = 1; k <= 2; k++)
            check(data_accepted[k] - restarted[k] <= longint'(FIFO_DEPTH + 4),
                  $sformatf("F4: core %0d had %0d words of row 71 accepted before its neighbors posted again", k,
                            data_accepted[k] - restarted[k]));
          note("F4: writers 1 and 2 hold row 71 while a neighbor on either side has not posted again");
        end
      join
      wait_all_writes(3000, "rows 71 and 74 after the exchange reset");
      wait_all_reads(3000, "row 70 reissued after the exchange reset");
      note("F4: row 70 read intact, so row 74 waited for the positions after the reset");

      // rows 71 and 74 as written after the reset
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) begin
            push_request(strip_reader(k, strip), make_rect(strip_side(strip), 71, 0, 0, 0, 63, 0));
            push_request(strip_reader(k, strip), make_rect(strip_side(strip), 74, 0, 1, 0, 31, 0));
          end
      wait_all_reads(3000, "rows 71 and 74");
      wait_core(0, 60);
      settle_marks();
      snapshot(1'b1);
      for (int k = 0; k < CORES; k++) begin
        note(status_text(k));
        check(status_row(k) == 71 && snap_status[k][12] === 1'b1,
              $sformatf("F4: after the recovery: %s", status_text(k)));
      end
      check_marks("F4", 1'b1);
      note("F4: every writer waited for its neighbors' positions after the reset");
    endtask

    // one core's recovery: position and reads again, row 71, then its next position and row 74
    static task automatic reset_near_row_70_core(int core, int delay);
      if (delay > 0) wait_core(core, delay);
      void'(restart_reads(core));
      core_paused[core] = 1'b0;
      for (int strip = 0; strip < 2; strip++)
        if (strip_present(core, strip)) push_kind(core, strip, 71, 1'b0);
      while (request_queue[core].size() > 0) @(posedge xclk);
      push_position(core, 71, core);
      for (int strip = 0; strip < 2; strip++)
        if (strip_present(core, strip)) push_kind(core, strip, 74, 1'b0);
    endtask

    // the strip each writer fills in a limit round
    static function automatic int limit_strip(int core);
      return core == CORES - 1 ? 0 : 1;
    endfunction

    // Each writer fills its limit row and then offers the next row, which must wait with the wr FIFO
    // full. The words in the FIFO must all arrive, in order, once the limits are lifted.
    static task automatic limit_round(int positions [CORES], string what);
      int limit [CORES];
      longint start_words [CORES];
      for (int k = 0; k < CORES; k++) push_position(k, positions[k], k + 1);
      wait_all_writes(200, $sformatf("positions, %s", what));
      wait_core(0, 40);
      for (int k = 0; k < CORES; k++) begin
        int behind;
        if (k == 0) behind = positions[1];
        else if (k == CORES - 1) behind = positions[k - 1];
        else behind = signed7(positions[k - 1] - positions[k + 1]) < 0 ? positions[k - 1] : positions[k + 1];
        limit[k] = (behind + 3) % 128;
      end

      for (int k = 0; k < CORES; k++) begin
        push_kind(k, limit_strip(k), limit[k], 1'b0);
        for (int word = 0; word < 10; word++) push_junk(k, limit_strip(k), (limit[k] + 1) % 128, word);
        push_kind(k, limit_strip(k), (limit[k] + 1) % 128, 1'b0);
        start_words[k] = writes_accepted[k];
      end
      for (int k = 0; k < CORES; k++) begin
        longint start;
        start = core_cycles[k];
        while (writes_accepted[k] < start_words[k] + WORDS / 2 && core_cycles[k] - start < 1000) @(posedge xclk);
        check(writes_accepted[k] >= start_words[k] + WORDS / 2,
              $sformatf("%s: core %0d did not write its limit row %0d", what, k, limit[k]));
      end
      fork
        expect_write_stall(0, 200, $sformatf("row %0d past its limit", (limit[0] + 1) % 128));
        expect_write_stall(1, 200, $sformatf("row %0d past its limit", (limit[1] + 1) % 128));
        expect_write_stall(2, 200, $sformatf("row %0d past its limit", (limit[2] + 1) % 128));
        expect_write_stall(3, 200, $sformatf("row %0d past its limit", (limit[3] + 1) % 128));
      join
      for (int k = 0; k < CORES; k++) begin
        int held;
        held = int'(writes_accepted[k] - start_words[k]) - WORDS / 2;
        note($sformatf("%s: core %0d holds %0d words of row %0d", what, k, held, (limit[k] + 1) % 128));
        check(held >= FIFO_DEPTH, $sformatf("%s: core %0d took only %0d words past its limit, the wr FIFO holds %0d",
                                            what, k, held, FIFO_DEPTH));
      end

      // lift every limit by disabling all cores, then read both rows back
      apply_geometry(68, 30, 0, 'h0);
      wait_all_writes(1000, $sformatf("rows past the limits, %s", what));
      apply_geometry(68, 30, 0, 'hF);
      for (int k = 0; k < CORES; k++)
        for (int row = limit[k]; row <= limit[k] + 1; row++) begin
          push_request(strip_reader(k, limit_strip(k)), make_rect(strip_side(limit_strip(k)), row % 128, 0, 0, 0, 63, 0));
          push_request(strip_reader(k, limit_strip(k)), make_rect(strip_side(limit_strip(k)), row % 128, 0, 1, 0, 31, 0));
        end
      wait_all_reads(2000, $sformatf("rows at and past the limits, %s", what));
      note($sformatf("%s: limits held and every word arrived in order", what));
    endtask

    // After a core reset the FIFO pointers start over, so the words written ahead of the stalled row
    // set where the read index stands when the FIFO fills. With 12 words, the position word and the
    // stalled word, the filling write index wraps past the end of the ring for every legal depth
    // (8 to 12), and with no words ahead it never wraps.
    static task automatic fifo_probe(int ahead);
      int start_words [CORES];
      fork
        assert_core_reset(0);
        assert_core_reset(1);
        assert_core_reset(2);
        assert_core_reset(3);
      join
      for (int k = 0; k < CORES; k++) release_core_reset(k);
      for (int k = 0; k < CORES; k++) push_position(k, 80, k);
      wait_all_writes(200, "positions after the resets");
      wait_core(0, 40);
      for (int k = 0; k < CORES; k++) begin
        for (int word = 0; word < ahead; word++) push_write(k, limit_strip(k), 83, word);
        for (int word = 0; word < 3 * FIFO_DEPTH; word++) push_write(k, limit_strip(k), 84, word);
        start_words[k] = int'(writes_accepted[k]);
      end
      fork
        expect_write_stall(0, 200, "row 84 with the neighbors at row 80");
        expect_write_stall(1, 200, "row 84 with the neighbors at row 80");
        expect_write_stall(2, 200, "row 84 with the neighbors at row 80");
        expect_write_stall(3, 200, "row 84 with the neighbors at row 80");
      join
      for (int k = 0; k < CORES; k++) begin
        probe_held[probe_count][k] = int'(writes_accepted[k]) - start_words[k] - ahead;
        note($sformatf("core %0d holds %0d words with %0d entries ahead since its reset", k,
                       probe_held[probe_count][k], ahead + 1));
        check(probe_held[probe_count][k] >= FIFO_DEPTH,
              $sformatf("core %0d took only %0d words past its limit, the wr FIFO holds %0d", k,
                        probe_held[probe_count][k], FIFO_DEPTH));
      end
      apply_geometry(68, 30, 0, 'h0);
      wait_all_writes(1000, "rows past the limit");
      apply_geometry(68, 30, 0, 'hF);
      probe_count++;
    endtask

    static task automatic post_positions(int core_a, int row_a, int core_b, int row_b);
      push_position(core_a, row_a, core_a);
      push_position(core_b, row_b, core_b);
      wait_writes(core_a, 200, "position");
      wait_writes(core_b, 200, "position");
      wait_core(core_a, 40);
    endtask

    static task automatic check_distance(int a, bit far, string what);
      snapshot(1'b0);
      for (int k = 0; k < CORES; k++) begin
        bit expected;
        expected = far && (k == a || k == a + 1);
        if (snap_status[k][18] !== expected)
          fail($sformatf("%s: core %0d distance error %0b, expected %0b: %s", what, k, snap_status[k][18], expected,
                         status_text(k)));
      end
    endtask

    // the distance error is set beyond 60 rows either way, for one enabled pair at a time
    static task automatic distance_pair(int a);
      apply_geometry(68, 30, 0, 3 << a);
      post_positions(a, 70, a + 1, 10);
      snapshot(1'b1);
      check_distance(a, 1'b0, $sformatf("cores %0d and %0d 60 rows apart", a, a + 1));
      post_positions(a, 71, a + 1, 10);
      check_distance(a, 1'b1, $sformatf("cores %0d and %0d 61 rows apart", a, a + 1));
      post_positions(a, 10, a + 1, 70);
      snapshot(1'b1);
      check_distance(a, 1'b0, $sformatf("cores %0d and %0d -60 rows apart", a, a + 1));
      post_positions(a, 10, a + 1, 71);
      check_distance(a, 1'b1, $sformatf("cores %0d and %0d -61 rows apart", a, a + 1));
      snapshot(1'b1);
      note($sformatf("cores %0d and %0d: distance error beyond 60 rows only", a, a + 1));
    endtask

    static task automatic run_position();
      // R2: core 1 queues all of row 0 of core 0 and posts row 1 with rd_ready low
      post_start_positions();
      push_rows(0, 1, 0, 3);
      push_position(2, 10, 2);
      wait_writes(0, 4 * WORDS + 300, "rows 0 to 3 of core 0");
      rd_policy[1] = 1;
      push_row_request(1, 0, 0);
      while (request_queue[1].size() > 0) @(posedge xclk);
      push_position(1, 1, 1);

      // C4: data words behind the pending position go on
      push_rows(1, 0, 0, 3);
      wait_writes(1, 4 * WORDS + 300, "data behind a pending position");
      wait_core(1, 200);
      snapshot(1'b0);
      note(status_text(1));
      check(status_row(1) == 0, $sformatf("position of core 1 released before its reads: %s", status_text(1)));

      // core 0's row 4 reuses the slot of row 0 and waits
      push_rows(0, 1, 4, 4);
      expect_write_stall(0, 300, "row 4 while core 1 still reads row 0");

      // A rectangle of row 4 goes between the first and the second position word, so their stamps
      // differ. Row 4 is written only once the first position is out, which must therefore leave
      // without waiting for the later stamp.
      push_request(1, make_rect(0, 4, 0, 0, 0, 3, 0));
      while (request_queue[1].size() > 0) @(posedge xclk);

      // a third position word waits at the head of the FIFO
      push_position(1, 2, 2);
      push_position(1, 3, 3);
      push_rows(1, 0, 3, 3);
      expect_write_stall(1, 300, "data behind a third pending position");

      rd_policy[1] = 0;
      wait_reads(1, 2000, "rows 0 and 4 behind the position words");
      note("core 1 read row 0 and then row 4 once its first position was out");
      wait_writes(0, 2000, "row 4 of core 0 after the release");
      wait_writes(1, 2000, "core 1 after the release");
      snapshot(1'b0);
      check(status_row(1) == 3 && snap_status[1][11:7] == 3, $sformatf("after the release: %s", status_text(1)));
      push_row_request(1, 0, 4);
      for (int row = 0; row <= 3; row++) push_row_request(0, 1, row);
      wait_reads(1, 2000, "row 4 of core 0");
      wait_reads(0, 4000, "rows 0 to 3 of core 1");
      note("positions released in order");
      position_behind_held_data();
      release_after_delivery();
      for (int k = 0; k < CORES; k++) two_pending_positions(k);
      stamp_limit_ring();
    endtask

    // Core 1's wr FIFO holds a data word past its limit and a position word behind it while its
    // read side goes on. rq_ready must fall once 127 rectangles are accepted after the position, and
    // the position must go out once the held word may go, so that both neighbors' writers go on.
    static task automatic position_behind_held_data();
      longint base;
      int position_count;
      note("F3: position word behind held data while 130 one-word rectangles are issued");
      push_position(0, 25, 0);
      push_position(1, 20, 1);
      push_position(2, 20, 2);
      push_position(3, 25, 3);
      wait_all_writes(200, "positions at rows 20 and 25");
      push_kind(0, 1, 22, 1'b0);
      push_kind(2, 0, 22, 1'b0);
      wait_writes(0, 400, "row 22 of core 0");
      wait_writes(2, 400, "row 22 of core 2");
      wait_core(1, 60);

      // row 24 is past core 1's limit of row 23, which core 2 sets
      push_write(1, 0, 24, 0);
      push_position(1, 22, 6);
      wait_writes(1, 200, "row 24 word 0 and the position of row 22");
      position_count = int'(positions_accepted[1]);
      base = requests_accepted[1];
      for (int i = 0; i < 130; i++)
        push_request_after(1, make_rect(i % 2, 22, 0, 0, i % 64, 0, 0), position_count);
      begin
        longint settled;
        int rounds;
        rounds = 0;
        do begin
          settled = requests_accepted[1];
          wait_core(1, 150);
          rounds++;
        end while (requests_accepted[1] != settled && rounds < 40);
      end
      note($sformatf("F3: %0d rectangles accepted after the position word, rq_ready %0b", requests_accepted[1] - base,
                     rq_ready[1]));
      check(requests_accepted[1] - base == longint'(POSITION_SPAN),
            $sformatf("F3: %0d rectangles accepted after a position word still in the wr FIFO, %0d allowed",
                      requests_accepted[1] - base, POSITION_SPAN));
      check(rq_valid[1] && !rq_ready[1], "F3: rq_ready high with the position word still waiting");
      check(expect_queue[1].size() == 0, "F3: the accepted rectangles are not all delivered");
      snapshot(1'b0);
      note(status_text(1));
      check(status_row(1) == 20 && snap_status[1][14:13] === 2'b10,
            $sformatf("F3: core 1 released its position or emptied its wr FIFO: %s", status_text(1)));

      // core 0's row 24 needs core 1 at row 21
      push_kind(0, 1, 24, 1'b0);
      expect_write_stall(0, 150, "row 24 while core 1's position waits behind its held word");
      check(requests_accepted[1] - base == longint'(POSITION_SPAN), "F3: rq_ready rose while the position word waited");

      // core 2 lets core 1's row 24 go, then writes its own row 24, which needs core 1 too
      push_position(2, 21, 2);
      push_kind(2, 0, 24, 1'b0);
      wait_writes(1, 400, "core 1's row 24 once core 2 has moved on");
      wait_reads(1, 1000, "the last three one-word rectangles");
      check(requests_accepted[1] - base == 130, "F3: not every one-word rectangle accepted after the release");
      wait_writes(0, 1000, "core 0's row 24 after core 1's position");
      wait_writes(2, 1000, "core 2's row 24 after core 1's position");
      wait_core(1, 60);
      snapshot(1'b0);
      note(status_text(1));
      check(status_row(1) == 22 && snap_status[1][11:7] == 6 && snap_status[1][12] === 1'b1,
            $sformatf("F3: core 1's position after the release: %s", status_text(1)));
      push_request(1, make_rect(0, 24, 0, 0, 0, 63, 0));
      push_request(1, make_rect(1, 24, 0, 1, 0, 31, 0));
      wait_reads(1, 1000, "row 24 of both neighbors");
      note("F3: rq_ready fell after 127 rectangles and both neighbors' writers went on after the release");
    endtask

    // Stamp limit and release at every wr FIFO entry

    // the side through which each core reads a neighbor that writes row 81 of the facing strip
    static function automatic int ring_side(int core);
      return core == 0 ? 1 : 0;
    endfunction

    // wr FIFO entry of the next word, counted from the last core reset, which starts both pointers
    // at entry 0
    static function automatic int ring_entry(int core);
      return int'(writes_accepted[core] - longint'(ring_base[core])) % FIFO_DEPTH;
    endfunction

    static function automatic int ring_wrap(int value);
      return ((value % FIFO_DEPTH) + FIFO_DEPTH) % FIFO_DEPTH;
    endfunction

    // every core starts over from a core reset, posts row 80 and writes row 81 of each strip it has
    static task automatic ring_start(string what);
      fork
        assert_core_reset(0);
        assert_core_reset(1);
        assert_core_reset(2);
        assert_core_reset(3);
      join
      for (int k = 0; k < CORES; k++) release_core_reset(k);
      for (int k = 0; k < CORES; k++) begin
        ring_base[k] = int'(writes_accepted[k]);
        push_position(k, 80, k);
      end
      wait_all_writes(200, $sformatf("positions, %s", what));
      wait_core(0, 40);
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) push_kind(k, strip, 81, 1'b0);
      wait_all_writes(800, $sformatf("row 81, %s", what));
    endtask

    // The held word can leave the wr FIFO for the partition's own registers, which moves the read
    // pointer on. Count how many words a held row takes beyond the FIFO's 12.
    static task automatic ring_measure(output int absorbed [CORES]);
      int start_words [CORES];
      ring_start("held words");
      for (int k = 0; k < CORES; k++) begin
        start_words[k] = int'(writes_accepted[k]);
        for (int word = 0; word < 3 * FIFO_DEPTH; word++) push_write(k, limit_strip(k), 84, word);
      end
      fork
        expect_write_stall(0, 150, "row 84 with the neighbors at row 80");
        expect_write_stall(1, 150, "row 84 with the neighbors at row 80");
        expect_write_stall(2, 150, "row 84 with the neighbors at row 80");
        expect_write_stall(3, 150, "row 84 with the neighbors at row 80");
      join
      for (int k = 0; k < CORES; k++) begin
        absorbed[k] = int'(writes_accepted[k]) - start_words[k] - FIFO_DEPTH;
        note($sformatf("core %0d holds %0d words of row 84, %0d of them past the wr FIFO", k,
                       absorbed[k] + FIFO_DEPTH, absorbed[k]));
        check(absorbed[k] >= 0 && absorbed[k] < FIFO_DEPTH,
              $sformatf("core %0d holds %0d words past its limit, the wr FIFO holds %0d", k,
                        absorbed[k] + FIFO_DEPTH, FIFO_DEPTH));
        if (absorbed[k] < 0) absorbed[k] = 0;
      end
    endtask

    // Each core writes a held word of row 84, a number of words behind it and then a position word
    // into the given wr FIFO entry, and offers 130 one-word rectangles after it. rq_ready must fall
    // after exactly 127. With a full FIFO the position word is the newest entry, just behind the
    // read pointer.
    static task automatic ring_round(int entry, bit full, int absorbed [CORES]);
      int fill [CORES];
      int read_entry [CORES];
      int gate [CORES];
      longint base [CORES];
      string what;
      what = $sformatf("position word at wr FIFO entry %0d%s", entry, full ? " of a full FIFO" : "");
      ring_start(what);

      // words ahead, the held word, the words behind it, the position
      for (int k = 0; k < CORES; k++) begin
        int held_entry, ahead;
        fill[k] = full ? FIFO_DEPTH - 2 + absorbed[k] : (3 * entry) % (FIFO_DEPTH - 1 + absorbed[k]);
        held_entry = ring_wrap(entry - 1 - fill[k]);
        read_entry[k] = ring_wrap(held_entry + (fill[k] + 1 < absorbed[k] ? fill[k] + 1 : absorbed[k]));
        ahead = ring_wrap(held_entry - ring_entry(k));
        for (int word = 0; word < ahead; word++) push_write(k, limit_strip(k), 81, word);
        for (int word = 0; word <= fill[k]; word++) push_write(k, limit_strip(k), 84, word);
        push_position(k, 80, entry + 1);
        gate[k] = int'(positions_accepted[k]) + 1;
        base[k] = requests_accepted[k];
        for (int i = 0; i < 130; i++)
          push_request_after(k, make_rect(ring_side(k), 81, 0, 0, i % 64, 0, 0), gate[k]);
      end

      // wait for the accepted rectangles to settle
      begin
        longint settled, total;
        int rounds;
        rounds = 0;
        total = 0;
        for (int k = 0; k < CORES; k++) total += requests_accepted[k];
        do begin
          settled = total;
          wait_core(0, 150);
          total = 0;
          for (int k = 0; k < CORES; k++) total += requests_accepted[k];
          rounds++;
        end while (total != settled && rounds < 40);
      end

      for (int k = 0; k < CORES; k++) begin
        string where;
        where = $sformatf("%s, core %0d reads from entry %0d", what, k, read_entry[k]);
        check(int'(positions_accepted[k]) >= gate[k], $sformatf("%s: position word not accepted", where));
        check(requests_accepted[k] - base[k] == longint'(POSITION_SPAN),
              $sformatf("%s: %0d rectangles accepted after the waiting position word, %0d allowed", where,
                        requests_accepted[k] - base[k], POSITION_SPAN));
        check(rq_valid[k] && !rq_ready[k], $sformatf("%s: rq_ready high with the position word waiting", where));
        check(expect_queue[k].size() == 0, $sformatf("%s: the accepted rectangles are not all delivered", where));
      end
      note($sformatf("%s: rq_ready fell after %0d rectangles in every partition", what, POSITION_SPAN));
    endtask

    static task automatic stamp_limit_ring();
      int absorbed [CORES];
      note("stamp limit with the position word at every wr FIFO entry");
      ring_measure(absorbed);
      for (int entry = 0; entry < FIFO_DEPTH; entry++) ring_round(entry, entry % 2 == 0, absorbed);
      ring_start("end of the stamp limit rounds");
    endtask

    // A position word must not reach the scoreboard before the rd_last of every rectangle requested
    // ahead of it has been taken, and must reach it soon after. Sixteen steps of one rectangle each
    // pass the delivered count through every residue modulo 8 in every partition.
    static task automatic release_after_delivery();
      note("position release against the delivered count, one rectangle per step");
      ring_start("release steps");
      for (int step = 0; step < 16; step++) begin
        int column;
        column = 16 + step;

        // a rectangle held at rd_ready, then the position
        for (int k = 0; k < CORES; k++) begin
          rd_policy[k] = 1;
          push_request(k, make_rect(ring_side(k), 81, 0, 0, step, 0, 0));
        end
        for (int k = 0; k < CORES; k++) begin
          longint start;
          start = core_cycles[k];
          while (request_queue[k].size() > 0 && core_cycles[k] - start < 200) @(posedge xclk);
          check(request_queue[k].size() == 0, $sformatf("step %0d: core %0d did not take its rectangle", step, k));
        end
        for (int k = 0; k < CORES; k++) push_position(k, 80, column);
        wait_all_writes(200, $sformatf("position of step %0d", step));
        wait_core(0, 60);
        snapshot(1'b0);
        for (int k = 0; k < CORES; k++) begin
          check(expect_queue[k].size() != 0, $sformatf("step %0d: core %0d took its word with rd_ready low", step, k));
          check(!(snap_status[k][12] && snap_status[k][11:7] == 5'(column)),
                $sformatf("step %0d: position out before the rd_last of rectangle %0d was taken: %s", step,
                          step + 1, status_text(k)));
        end

        // take the word, then the position must follow
        for (int k = 0; k < CORES; k++) rd_policy[k] = 0;
        wait_all_reads(200, $sformatf("rectangle of step %0d", step));
        wait_core(0, 40);
        snapshot(1'b0);
        for (int k = 0; k < CORES; k++)
          check(snap_status[k][12] && status_row(k) == 80 && snap_status[k][11:7] == 5'(column),
                $sformatf("step %0d: position not out 40 core cycles after the rd_last of rectangle %0d: %s", step,
                          step + 1, status_text(k)));
      end
      note("every position went out after the rd_last of its rectangles and not before");
    endtask

    // Two waiting positions

    static task automatic wait_requests(int core, int limit_cycles, string what);
      longint start;
      start = core_cycles[core];
      while (request_queue[core].size() > 0 && core_cycles[core] - start < longint'(limit_cycles)) @(posedge xclk);
      if (request_queue[core].size() > 0)
        fail($sformatf("core %0d: %s not accepted after %0d core cycles", core, what, limit_cycles));
    endtask

    // Take the rd_last word of the oldest undelivered rectangle at the last core edge that lies
    // RELEASE_CYCLES - 2 exchange cycles or more before the data phase of a SNAP write, then read
    // the snapshot. The request's 2-flop synchronizer and the load put the capture at the third
    // exchange edge after that data phase, so more than RELEASE_CYCLES after the rd_last edge.
    // A smaller lead, down to below zero, moves the release towards the capture and past it.
    static task automatic snapshot_after_rd_last(int core, string what, logic [31:0] snap_value = 32'd1,
                                          real lead = real'(RELEASE_CYCLES - 2));
      int words;
      longint start;
      real data_phase, latest;

      // every word of the rectangle but the last
      words = 0;
      while (words < expect_queue[core].size() && !expect_queue[core][words][128]) words++;
      rd_budget[core] = reads_accepted[core] + longint'(words);
      start = core_cycles[core];
      while (!(reads_accepted[core] == rd_budget[core] && rd_valid[core] && rd_last[core])
             && core_cycles[core] - start < 200) @(posedge cclk[core]);
      if (!(rd_valid[core] && rd_last[core])) fail($sformatf("%s: no rd_last word waiting", what));

      bus_take();
      @(posedge fclk);
      data_phase = $realtime + 2.0 * fclk_period;
      latest = data_phase - lead * xclk_period;
      fork
        begin
          do @(posedge cclk[core]); while ($realtime + 2.0 * core_period[core] <= latest);
          rd_budget[core]++;
        end
        begin
          #(ahb_delay);
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = SNAP;
          hwrite = 1'b1;
          hsize = 3'd2;
          @(posedge fclk);
          #(ahb_delay);
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
          hwdata = snap_value;
          @(posedge fclk);
        end
      join
      snap_time = $realtime;

      // with a lead below one core cycle the word is taken after the data phase
      for (int wait_cycles = 0; wait_cycles < 4 && reads_accepted[core] < rd_budget[core]; wait_cycles++)
        @(posedge cclk[core]);
      if (last_taken_time[core] > latest + 0.001 || last_taken_time[core] < latest - core_period[core] - 0.001)
        fail($sformatf("%s: rd_last taken at %0.3f ns, wanted in the core cycle before %0.3f ns", what,
                       last_taken_time[core], latest));
      snapshot_collect();
      bus_give();
    endtask

    // Two position words wait in the pending queue together, with rectangles accepted before,
    // between and after them. Each must go out within RELEASE_CYCLES of the rd_last of the last
    // rectangle accepted before it, and not earlier, whatever the rectangles behind it.
    static task automatic two_pending_positions(int core);
      logic [25:0] rects [3];
      int rows [2];
      int columns [2];
      int before_row, before_column, errors_before;
      string what;
      what = $sformatf("two waiting positions, core %0d", core);
      errors_before = errors;
      note(what);
      rows = '{82, 83};
      columns = '{8 + core, 12 + core};
      rects[0] = make_rect(ring_side(core), 81, 0, 0, 0, 3, 0);
      rects[1] = make_rect(ring_side(core), 81, 0, 0, 8, 4, 1);
      rects[2] = make_rect(ring_side(core), 81, 0, 1, 0, 2, 2);
      before_row = last_position[core];
      before_column = last_column[core];
      rd_budget[core] = reads_accepted[core];
      rd_policy[core] = 3;

      // rectangle, position, rectangle, position, rectangle, each accepted before the next is offered
      for (int i = 0; i < 3; i++) begin
        push_request(core, rects[i]);
        wait_requests(core, 100, $sformatf("%s: rectangle %0d", what, i + 1));
        if (i < 2) begin
          push_position(core, rows[i], columns[i]);
          wait_writes(core, 100, $sformatf("%s: position of row %0d", what, rows[i]));
        end
      end
      wait_core(core, 60);
      snapshot(1'b0);
      note(status_text(core));
      check(status_row(core) == before_row && int'(snap_status[core][11:7]) == before_column,
            $sformatf("%s: a position out with no rectangle delivered: %s", what, status_text(core)));

      // the first position waits for the first rectangle alone
      snapshot_after_rd_last(core, what);
      note(status_text(core));
      check(snap_status[core][12] && status_row(core) == rows[0] && int'(snap_status[core][11:7]) == columns[0],
            $sformatf("%s: row %0d not in the scoreboard %0d exchange cycles after the rd_last of the rectangle accepted before it, with the rectangle behind it undelivered: %s",
                      what, rows[0], RELEASE_CYCLES, status_text(core)));
      wait_core(core, 100);
      snapshot(1'b0);
      if (status_row(core) == rows[1])
        fail($sformatf("%s: row %0d out before the rd_last of the rectangle accepted ahead of it: %s", what, rows[1],
                       status_text(core)));
      else if (status_row(core) != rows[0] || int'(snap_status[core][11:7]) != columns[0])
        fail($sformatf("%s: row %0d still not in the scoreboard 100 core cycles after the rd_last of the rectangle accepted before it: %s",
                       what, rows[0], status_text(core)));

      // the second one waits for the second rectangle, not for the third
      snapshot_after_rd_last(core, what);
      note(status_text(core));
      check(snap_status[core][12] && status_row(core) == rows[1] && int'(snap_status[core][11:7]) == columns[1],
            $sformatf("%s: row %0d not in the scoreboard %0d exchange cycles after the rd_last of the rectangle accepted before it, with the rectangle behind it undelivered: %s",
                      what, rows[1], RELEASE_CYCLES, status_text(core)));
      rd_policy[core] = 0;
      wait_reads(core, 400, $sformatf("%s: the last rectangle", what));
      if (errors == errors_before)
        note($sformatf("%s: each went out within %0d exchange cycles of its own rectangles' rd_last", what,
                       RELEASE_CYCLES));
    endtask

    // words 0 to 3 and 96 to 99 of one row, over and over
    static task automatic stream_short_reads(int core, int side, int row);
      while (!stream_stop) begin
        if (request_queue[core].size() < 2) begin
          push_request(core, make_rect(side, row, 0, 0, 0, 3, $urandom % 12));
          push_request(core, make_rect(side, row, 1, 0, 0, 3, $urandom % 12));
        end
        @(posedge xclk);
      end
    endtask

    static task automatic measure_write_rate(int core, int side_reader, int side, string what);
      longint start_words, start_cycles, start_blocked;
      int rate;
      stream_stop = 1'b0;
      fork
        stream_short_reads(side_reader, side, 3);
      join_none
      wait_core(side_reader, 40);
      start_words = data_accepted[core];
      push_rows(core, side != 0 ? 0 : 1, 4, 6);
      while (data_accepted[core] < start_words + 64) @(posedge cclk[core]);
      #(0.05);
      start_words = writes_accepted[core];
      start_cycles = core_cycles[core];
      start_blocked = write_blocked[core];
      while (writes_accepted[core] < start_words + 448) @(posedge cclk[core]);
      #(0.05);
      rate = int'((writes_accepted[core] - start_words) * 1000 / (core_cycles[core] - start_cycles));
      note($sformatf("%s: %0d words in %0d core cycles, refused in %0d", what, writes_accepted[core] - start_words,
                     core_cycles[core] - start_cycles, write_blocked[core] - start_blocked));
      wait_writes(core, 1000, what);
      stream_stop = 1'b1;
      wait_reads(side_reader, 1000, what);
      snapshot(1'b0);
      note(status_text(core));
      note($sformatf("%s: %0d writes per 1000 core cycles against reads of words 0-3 and 96-99", what, rate));
      check(rate >= 1000, $sformatf("%s: write rate %0d, 1000 needed", what, rate));
    endtask

    // alternate sides rectangle by rectangle over every word of two rows
    static function automatic void push_alternating_requests(int core, int first_side, bit both_sides);
      int side, length;
      side = first_side;
      length = 1;
      for (int row = 0; row <= 1; row++)
        for (int plane = 0; plane < 4; plane++) begin
          bit filtered, chroma;
          int rows;
          filtered = plane >= 2;
          chroma = 1'(plane % 2);
          rows = chroma ? 32 : 64;
          for (int first = 0; first < rows; first += length) begin
            length = (length == 1) ? 3 : 1;
            if (first + length > rows) length = rows - first;
            push_request(core, make_rect(side, row, filtered, chroma, first, length - 1, 0));
            if (both_sides) side = 1 - side;
          end
        end
    endfunction

    static task automatic run_banks();
      post_start_positions();
      fill_rows(0, 1);
      note("rows 0 and 1 written on every strip");

      // R1: every side of core 1 busy, writer and reader on the same banks in consecutive cycles
      push_rows(0, 1, 2, 3);
      push_rows(2, 0, 2, 3);
      push_rows(1, 0, 2, 3);
      push_rows(1, 1, 2, 3);
      push_alternating_requests(1, 0, 1'b1);
      push_alternating_requests(0, 1, 1'b0);
      push_alternating_requests(2, 0, 1'b0);
      rd_policy[1] = 2;
      wait_all_reads(8000, "alternating reads");
      wait_all_writes(3000, "writes beside the reads");
      rd_policy[1] = 0;
      note("every word read once and in order while both sides were written");
      push_row_request(0, 1, 2);
      push_row_request(0, 1, 3);
      push_row_request(1, 0, 2);
      push_row_request(1, 1, 3);
      push_row_request(2, 0, 3);
      wait_all_reads(4000, "rows written beside the reads");
      note("rows written beside the reads are intact");

      // C5: one write a core cycle against reads of words 0-3 and 96-99
      push_position(1, 3, 3);
      push_position(3, 3, 3);
      wait_all_writes(200, "positions");
      measure_write_rate(0, 1, 0, "core 0 into the west side of core 1");
      measure_write_rate(2, 1, 1, "core 2 into the east side of core 1");
      for (int row = 4; row <= 6; row++) begin
        push_row_request(1, 0, row);
        push_row_request(1, 1, row);
      end
      wait_reads(1, 4000, "rows 4 to 6 on both sides");
      note("rows 4 to 6 written beside the reads are intact");

      // C5: every strip written while its reader keeps reading bank 0
      for (int k = 0; k < CORES; k++) push_position(k, 6, k);
      wait_all_writes(200, "positions");
      wait_core(0, 40);
      fill_rows(6, 6);
      write_under_reads('{1, 2, 5, 6}, "west strips of cores 1 and 3, east strips of cores 0 and 2");
      write_under_reads('{3, 4}, "east strip of core 1, west strip of core 2");
    endtask

    // reads of the bank 0 words 0, 3, 6, 9, 96, 99, 102 and 105 of one row, over and over
    static task automatic stream_bank_reads(int core, int side, int row);
      int i;
      i = 0;
      while (!stream_stop) begin
        if (request_queue[core].size() < 2) begin
          push_request(core, make_rect(side, row, 1'(i % 2), 1'b0, 3 * (i % 4), 0, i % 12));
          i++;
        end
        @(posedge xclk);
      end
    endtask

    // each strip, given as 2 x writer + strip, gets rows 7 and 8 while its reader reads row 6
    static task automatic write_under_reads(int strips [$], string what);
      longint start, blocked [CORES];
      stream_stop = 1'b0;
      foreach (strips[i]) begin
        automatic int core = strips[i] / 2;
        automatic int strip = strips[i] % 2;
        fork
          stream_bank_reads(strip_reader(core, strip), strip_side(strip), 6);
        join_none
      end
      for (int k = 0; k < CORES; k++) blocked[k] = write_blocked[k];
      wait_core(0, 40);
      foreach (strips[i]) push_rows(strips[i] / 2, strips[i] % 2, 7, 8);
      start = core_cycles[0];
      while ((write_queue[0].size() > 0 || write_queue[1].size() > 0 || write_queue[2].size() > 0
              || write_queue[3].size() > 0) && core_cycles[0] - start < 1500) @(posedge xclk);
      stream_stop = 1'b1;
      wait_all_writes(1000, what);
      wait_all_reads(1000, what);
      note($sformatf("%s: writes refused in %0d %0d %0d %0d core cycles under reads of bank 0", what,
                     write_blocked[0] - blocked[0], write_blocked[1] - blocked[1], write_blocked[2] - blocked[2],
                     write_blocked[3] - blocked[3]));
      foreach (strips[i]) begin
        push_row_request(strip_reader(strips[i] / 2, strips[i] % 2), strip_side(strips[i] % 2), 7);
        push_row_request(strip_reader(strips[i] / 2, strips[i] % 2), strip_side(strips[i] % 2), 8);
      end
      wait_all_reads(4000, what);
      note($sformatf("%s: rows 7 and 8 intact", what));
    endtask

    static task automatic run_hold();
      // C1: a mark starts one row before the start row, so row 0 waits for its completion word
      post_start_positions();
      push_request(1, make_rect(0, 0, 0, 0, 0, 7, 3));
      expect_no_read(1, 300, "row 0 before any write");
      for (int word = 0; word < 95; word++) push_write(0, 1, 0, word);
      wait_writes(0, 400, "row 0 words 0 to 94");
      expect_no_read(1, 300, "row 0 before word 95");
      push_write(0, 1, 0, 95);
      wait_reads(1, 300, "row 0 after word 95");
      note("reconstructed row 0 released by word 95");

      push_request(1, make_rect(0, 0, 1, 0, 0, 7, 1));
      for (int word = 96; word < 191; word++) push_write(0, 1, 0, word);
      wait_writes(0, 400, "row 0 words 96 to 190");
      expect_no_read(1, 300, "filtered row 0 before word 191");
      push_write(0, 1, 0, 191);
      wait_reads(1, 300, "filtered row 0 after word 191");
      note("filtered row 0 released by word 191");

      // a held rectangle holds the ones behind it
      push_request(1, make_rect(0, 1, 0, 0, 0, 3, 0));
      push_request(1, make_rect(0, 0, 0, 0, 8, 3, 2));
      expect_no_read(1, 300, "row 1 and the row 0 request behind it");
      for (int word = 0; word < 96; word++) push_write(0, 1, 1, word);
      wait_reads(1, 600, "row 1 and row 0 in order");
      note("requests behind a held one kept their order");

      // the mark moves only once held writes are in the SRAM
      rd_policy[1] = 0;
      for (int i = 0; i < 240; i++)
        push_request(1, make_rect(0, 0, 1'(i % 2), 1'b0, i % 64, 0, 0));
      push_request(1, make_rect(0, 2, 0, 0, 0, 63, 0));
      push_request(1, make_rect(0, 2, 0, 1, 0, 31, 0));
      for (int word = 0; word < 96; word++) push_write(0, 1, 2, word);
      wait_reads(1, 3000, "row 2 behind reads of the same banks");
      note("row 2 read whole after its mark");

      // C1 after a core reset: the marks of core 0's sides restart
      assert_core_reset(0);
      wait_core(0, 20);
      release_core_reset(0);
      push_position(0, 0, 0);
      push_request(1, make_rect(0, 0, 0, 0, 0, 3, 0));
      expect_no_read(1, 300, "row 0 after core 0's reset");
      for (int word = 0; word < 96; word++) push_write(0, 1, 0, word);
      wait_reads(1, 600, "row 0 rewritten after core 0's reset");
      note("core 0's reset restarted its marks");

      hold_every_strip();
      hold_restore();
      hold_lost_completion();
    endtask

    // C1 on every strip: row 3 waits while only row 2 is complete
    static task automatic hold_every_strip();
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) push_kind(k, strip, 2, 1'b0);
      wait_all_writes(800, "reconstructed row 2 of every strip");
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip))
            push_request(strip_reader(k, strip), make_rect(strip_side(strip), 3, 0, 0, 4, 7, 1));
      fork
        expect_no_read(0, 300, "row 3 of core 1 while row 2 is complete");
        expect_no_read(1, 300, "row 3 of cores 0 and 2 while row 2 is complete");
        expect_no_read(2, 300, "row 3 of cores 1 and 3 while row 2 is complete");
        expect_no_read(3, 300, "row 3 of core 2 while row 2 is complete");
      join
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) push_kind(k, strip, 3, 1'b0);
      wait_all_reads(1000, "row 3 of every strip once written");
      note("every strip held row 3 until its completion word");

      // a reconstructed row does not wait for the loop-filtered kind, which is unwritten
      measure_latency = 1'b1;
      latency_count = 0;
      latency_max = 0;
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) begin
            int reader;
            reader = strip_reader(k, strip);
            push_request(reader, make_rect(strip_side(strip), 3, 0, 0, 0, 15, 0));
            wait_reads(reader, 400, "reconstructed row 3 with no filtered mark");
            push_request(reader, make_rect(strip_side(strip), 2, 0, 1, 8, 11, 2));
            wait_reads(reader, 400, "reconstructed row 2 with no filtered mark");
            wait_core(reader, 8);
          end
      measure_latency = 1'b0;
      note($sformatf("%0d reconstructed reads with no filtered mark, latency at most %0d core cycles", latency_count,
                     latency_max));
      check(latency_count == 12, "not every reconstructed read was measured");
      check(latency_max <= 22, $sformatf("reconstructed read latency %0d core cycles, bound 22", latency_max));
    endtask

    // an exchange reset with every queue empty; the cores post their last positions again
    static task automatic exchange_reset_idle(int hold_cycles, string what);
      exchange_reset(hold_cycles, 0, 0);
      check_after_exchange_reset(what);
      for (int k = 0; k < CORES; k++) begin
        void'(restart_reads(k));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
    endtask

    // C3: an exchange reset keeps the applied marks exactly, per strip and kind
    static task automatic hold_restore();
      // reconstructed mark at row 3 and filtered mark at row 2 on every strip
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) push_kind(k, strip, 2, 1'b1);
      wait_all_writes(800, "filtered row 2 of every strip");

      // core 2 restarts and completes its west strip only
      assert_core_reset(2);
      wait_core(2, 20);
      release_core_reset(2);
      for (int k = 0; k < CORES; k++) push_position(k, 1, 5 + k);
      push_kind(2, 0, 3, 1'b0);
      push_kind(2, 0, 2, 1'b1);
      wait_all_writes(800, "core 2's west strip after its reset");
      wait_core(0, 60);
      settle_marks();

      exchange_reset_idle(40, "xrst_n with the queues empty");
      wait_all_writes(200, "positions after xrst_n");
      wait_core(0, 60);
      snapshot(1'b0);
      for (int k = 0; k < CORES; k++) begin
        note(status_text(k));
        check(status_row(k) == 1 && int'(snap_status[k][11:7]) == 5 + k && snap_status[k][12] === 1'b1,
              $sformatf("position not posted again after xrst_n: %s", status_text(k)));
      end
      check_marks("marks over xrst_n", 1'b1);

      // marks that were complete release their rows at once
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip) && !(k == 2 && strip == 1)) begin
            push_request(strip_reader(k, strip), make_rect(strip_side(strip), 3, 0, 0, 0, 15, 0));
            push_request(strip_reader(k, strip), make_rect(strip_side(strip), 2, 1, 1, 0, 15, 3));
          end
      wait_all_reads(300, "rows of the kept marks");
      note("kept marks released reconstructed row 3 and filtered row 2");

      // the next filtered row waits on every strip, and core 2's east strip waits for both kinds
      for (int k = 0; k < CORES; k++)
        for (int strip = 0; strip < 2; strip++)
          if (strip_present(k, strip)) begin
            int reader;
            reader = strip_reader(k, strip);
            if (k == 2 && strip == 1) begin
              push_request(reader, make_rect(strip_side(strip), 3, 0, 0, 0, 7, 0));
              expect_no_read(reader, 300, "core 2's east strip, reconstructed, with no mark since its reset");
              push_kind(k, strip, 3, 1'b0);
              wait_reads(reader, 400, "core 2's east strip, reconstructed row 3");
              push_request(reader, make_rect(strip_side(strip), 2, 1, 0, 0, 7, 0));
              expect_no_read(reader, 300, "core 2's east strip, filtered, with no mark since its reset");
              push_kind(k, strip, 2, 1'b1);
              wait_reads(reader, 400, "core 2's east strip, filtered row 2");
            end else begin
              push_request(reader, make_rect(strip_side(strip), 3, 1, 0, 0, 7, 0));
              expect_no_read(reader, 300, $sformatf("filtered row 3 of core %0d strip %0d", k, strip));
              push_kind(k, strip, 3, 1'b1);
              wait_reads(reader, 400, $sformatf("filtered row 3 of core %0d strip %0d", k, strip));
            end
          end
      note("rows past the kept marks waited for their completion words");
    endtask

    // Core 0's completion word of row 40 on side e0-w is accepted but waits in the wr FIFO behind
    // a word of row 41, which is past its limit, when xrst_n comes. The applied mark stays at row
    // 39, so core 1's reissued rectangle of row 40 must wait until core 0 writes row 40 again; the
    // slot still holds row 36's word 95.
    static task automatic hold_lost_completion();
      longint reads_before;
      note("F1: completion word of row 40 lost in an exchange reset");
      for (int k = 0; k < CORES; k++) push_position(k, 37, k);
      wait_all_writes(200, "positions at row 37");
      push_rows(0, 1, 36, 39);
      wait_writes(0, 4 * WORDS + 300, "rows 36 to 39 of core 0");
      wait_core(0, 60);
      settle_marks();

      push_request(1, make_rect(0, 40, 0, 1, 0, 31, 0));
      for (int word = 0; word < WORDS / 2 - 1; word++) push_write(0, 1, 40, word);
      push_write(0, 1, 41, 0);
      push_write(0, 1, 40, WORDS / 2 - 1);
      wait_writes(0, 400, "row 40 words 0 to 94, row 41 word 0 and row 40 word 95");
      note("F1: core 0's word 95 of row 40 accepted behind row 41's word 0");
      exchange_reset_idle(40, "F1");
      check(snap_marks[0][31:16] === {1'b1, 7'd39, 1'b1, 7'd39},
            $sformatf("F1: after xrst_n %s, expected row 39 for both kinds of the east strip", marks_text(0)));
      expect_no_read(1, 300, "F1: reissued row 40 while its word 95 is lost");

      // software has read MARKS_0 at row 39; core 1 must get nothing before the new word 95
      reads_before = reads_accepted[1];
      push_kind(0, 1, 40, 1'b0);
      while (write_queue[0].size() > 0) begin
        @(posedge cclk[0]);
        if (reads_accepted[1] != reads_before) begin
          fail("F1: core 1 read row 40 before core 0 wrote its word 95 again");
          break;
        end
      end
      wait_reads(1, 600, "F1: row 40 after core 0 wrote it again");
      note("F1: core 1 read row 40 only after core 0 wrote it again, with the new data");

      // row 41 waits until core 1 has moved on
      push_kind(0, 1, 41, 1'b0);
      expect_write_stall(0, 150, "F1: row 41 past the limit of row 40");
      push_position(1, 38, 1);
      wait_writes(0, 400, "F1: row 41 after core 1's position");
      push_request(1, make_rect(0, 41, 0, 0, 0, 15, 0));
      wait_reads(1, 600, "F1: row 41");
      wait_core(0, 60);
      settle_marks();
      snapshot(1'b0);
      note(marks_text(0));
      check_marks("F1", 1'b1);
    endtask

    static task automatic run_align();
      post_start_positions();
      fill_rows(0, 1);
      clear_errors();
      rd_policy[1] = 2;
      rd_policy[2] = 2;

      // every offset in range
      for (int offset = 0; offset < 12; offset++)
        for (int side = 0; side < 2; side++) begin
          push_request(1, make_rect(side, offset % 2, offset % 3 == 0, 1'b0, (offset * 5) % 50, 5, offset));
          if (offset < 6)
            push_request(2, make_rect(side, offset % 2, 1'(offset % 2), 1'b1, (offset * 3) % 24, 4, offset));
        end
      push_request(0, make_rect(1, 1, 1, 1, 7, 3, 5));
      push_request(3, make_rect(0, 0, 1, 0, 40, 3, 11));
      wait_all_reads(3000, "offsets in range");
      snapshot(1'b0);
      check_error_flags("offsets in range", '0, '0);
      note("luma offsets 0 to 11 and chroma offsets 0 to 5 aligned");

      // offsets past the strip return zero words and flag the request
      for (int offset = 6; offset < 16; offset++) begin
        if (offset >= 12) push_request(1, make_rect(offset % 2, 0, 1'b0, 1'b0, 3, 1, offset));
        push_request(2, make_rect(offset % 2, 1, 1'b1, 1'b1, 2, 1, offset));
      end
      wait_all_reads(2000, "offsets past the strip");
      snapshot(1'b1);
      check_error_flags("offsets past the strip", '0, '0);
      for (int k = 0; k < CORES; k++) expect_rect_error[k] = 1'b0;
      note("offsets past the strip gave zero words and the request error");

      // rows past the plane
      push_request(1, make_rect(0, 0, 0, 0, 60, 7, 2));
      push_request(1, make_rect(1, 1, 1, 1, 28, 9, 4));
      push_request(2, make_rect(0, 1, 0, 0, 63, 63, 0));
      push_request(2, make_rect(1, 0, 1, 1, 0, 63, 1));
      push_request(2, make_rect(1, 0, 1, 0, 0, 63, 7));
      wait_all_reads(3000, "rows past the plane");
      snapshot(1'b1);
      check_error_flags("rows past the plane", '0, '0);
      for (int k = 0; k < CORES; k++) expect_rect_error[k] = 1'b0;
      snapshot(1'b0);
      check_error_flags("after clear", '0, '0);
      note("rows past the plane gave zero words and the request error");

      // chroma rectangles that start at row 32 or later. Their slot words hold written loop-filtered
      // luma or the next slot's first words, so a word that is read shows. Core 1 asks for single
      // words only, so its request error comes from the first word alone.
      push_request(1, make_rect(0, 0, 1'b0, 1'b1, 32, 0, 0));
      push_request(1, make_rect(1, 1, 1'b0, 1'b1, 63, 0, 3));
      push_request(2, make_rect(0, 0, 1'b1, 1'b1, 32, 0, 0));
      push_request(2, make_rect(1, 1, 1'b0, 1'b1, 45, 2, 5));
      wait_all_reads(1000, "chroma rows from 32 on");
      snapshot(1'b1);
      check_error_flags("chroma rows from 32 on", '0, '0);
      for (int k = 0; k < CORES; k++) expect_rect_error[k] = 1'b0;
      note("chroma rectangles starting past the plane gave zero words and the request error");
    endtask

    static function automatic void push_junk(int core, int strip, int row, int word);
      write_item_t item;
      item = data_item(core, strip, row, word, 1'b0);
      item.literal = 1'b1;
      item.data = {$urandom, $urandom, $urandom, $urandom};
      write_queue[core].push_back(item);
    endfunction

    static task automatic run_edges();
      post_start_positions();
      fill_rows(0, 0);
      clear_errors();

      // requests to absent neighbors
      push_request(0, make_rect(0, 0, 0, 0, 0, 5, 0));
      push_request(0, make_rect(0, 5, 1, 1, 3, 2, 1));
      push_request(3, make_rect(1, 0, 0, 1, 0, 3, 0));
      push_request(3, make_rect(1, 9, 1, 0, 10, 4, 2));
      wait_reads(0, 600, "absent west neighbor");
      wait_reads(3, 600, "absent east neighbor");
      note("absent neighbors returned zero words");

      // writes to absent strips and bad words are dropped
      for (int word = 0; word < WORDS; word++) begin
        push_junk(0, 0, 0, word);
        push_junk(3, 1, 0, word);
      end
      for (int word = WORDS; word < POSITION_WORD; word++) begin
        push_junk(1, word % 2, 0, word);
        push_junk(2, word % 2, 0, word);
      end
      wait_all_writes(1000, "dropped writes");
      wait_core(0, 100);
      push_row_request(0, 1, 0);
      push_row_request(1, 0, 0);
      push_row_request(1, 1, 0);
      push_row_request(2, 0, 0);
      push_row_request(2, 1, 0);
      push_row_request(3, 0, 0);
      wait_all_reads(4000, "rows after the dropped writes");
      snapshot(1'b1);
      check_error_flags("edges", '0, '0);
      for (int k = 0; k < CORES; k++) begin
        expect_tag_error[k] = 1'b0;
        expect_rect_error[k] = 1'b0;
      end
      snapshot(1'b0);
      check_error_flags("edges after clear", '0, '0);
      note("dropped writes left every strip intact and set the tag error");
    endtask

    static task automatic run_registers();
      logic [31:0] value;
      real first_time;
      int first_stall, elapsed, delta;

      // reset values
      ahb_expect(GEOM_SIZE, 32'h0000_3FFF, 32'h0000_1E44, "GEOM_SIZE reset");
      ahb_expect(GEOM_START, 32'h0000_0F7F, 32'h0000_0F00, "GEOM_START reset");
      ahb_expect(APPLY, 32'h1, 32'h0, "APPLY reset");
      ahb_expect(SNAP, 32'h1, 32'h0, "SNAP reset");
      ahb_expect(8'h14, '1, '0, "unmapped 14");
      ahb_expect(8'h1C, '1, '0, "unmapped 1C");
      ahb_expect(8'h30, '1, '0, "unmapped 30");
      ahb_expect(8'h50, '1, '0, "unmapped 50");
      ahb_expect(8'h5C, '1, '0, "unmapped 5C");
      ahb_expect(8'h70, '1, '0, "unmapped 70");
      ahb_expect(8'hFC, '1, '0, "unmapped FC");
      for (int k = 0; k < CORES; k++)
        ahb_expect(MARKS + 8'(4 * k), '1, '0, $sformatf("MARKS_%0d before the first snapshot", k));

      // every position and every mark starts not valid
      snapshot(1'b0);
      check(snap_shadow === SHADOW_RESET, $sformatf("shadow %08h after reset", snap_shadow));
      for (int k = 0; k < CORES; k++) begin
        check(snap_status[k][21:0] === 22'h00E000, $sformatf("status after reset: %s", status_text(k)));
        check(snap_stall[k] === 32'd0, $sformatf("stall counter %0d is %0d after reset", k, snap_stall[k]));
        check(snap_marks[k] === 32'd0, $sformatf("after reset: %s", marks_text(k)));
      end
      note("reset values read back");
      post_start_positions();

      // fields
      ahb_write(GEOM_SIZE, '1);
      ahb_expect(GEOM_SIZE, 32'h0000_3FFF, 32'h0000_3FFF, "GEOM_SIZE ones");
      ahb_write(GEOM_START, '1);
      ahb_expect(GEOM_START, 32'h0000_0F7F, 32'h0000_0F7F, "GEOM_START ones");
      ahb_write(GEOM_SIZE, 32'h0000_2A11);
      ahb_expect(GEOM_SIZE, 32'h0000_3FFF, 32'h0000_2A11, "GEOM_SIZE pattern");
      ahb_write(GEOM_START, 32'h0000_0A35);
      ahb_expect(GEOM_START, 32'h0000_0F7F, 32'h0000_0A35, "GEOM_START pattern");
      note("geometry fields written and read");

      // narrow writes change only the lanes that hsize and haddr select
      begin
        logic [7:0] geometry [2] = '{GEOM_SIZE, GEOM_START};
        logic [31:0] fields [2] = '{32'h0000_3FFF, 32'h0000_0F7F};
        logic [31:0] expected, lanes, data;
        int width, offset;

        for (int r = 0; r < 2; r++) begin
          ahb_read(geometry[r], expected);
          for (int size = 0; size < 2; size++) begin
            width = 8 << size;
            for (offset = 0; offset < 4; offset += width / 8) begin
              lanes = 32'((64'd1 << width) - 1) << (8 * offset);

              // invert every lane, so a lane written by mistake shows
              data = ~expected;
              ahb_narrow(geometry[r] + 8'(offset), 3'(size), 1'b1, data, value);
              expected = (expected & ~lanes) | (data & lanes);
              ahb_expect(geometry[r], '1, expected & fields[r],
                         $sformatf("%02h after %0d-bit write at offset %0d", geometry[r], width, offset));

              // random data on the selected lanes, the other lanes inverted
              data = (32'($urandom) & lanes) | (~expected & ~lanes);
              ahb_narrow(geometry[r] + 8'(offset), 3'(size), 1'b1, data, value);
              expected = (expected & ~lanes) | (data & lanes);
              ahb_narrow(geometry[r] + 8'(offset), 3'(size), 1'b0, '0, value);
              check((value & lanes) === (expected & fields[r] & lanes),
                    $sformatf("%02h: %0d-bit read at offset %0d gives %08h, expected %08h on lanes %08h", geometry[r],
                              width, offset, value, expected & fields[r], lanes));
              ahb_expect(geometry[r], '1, expected & fields[r],
                         $sformatf("%02h after random %0d-bit write at offset %0d", geometry[r], width, offset));
            end
          end
        end

        // only byte lane 0 of APPLY starts an apply
        for (offset = 1; offset < 4; offset++) begin
          ahb_narrow(APPLY + 8'(offset), 3'd0, 1'b1, '1, value);
          ahb_expect(APPLY, 32'h1, 32'h0, $sformatf("APPLY after a byte write of ones at offset %0d", offset));
        end
        ahb_narrow(APPLY + 8'd2, 3'd1, 1'b1, '1, value);
        ahb_expect(APPLY, 32'h1, 32'h0, "APPLY after a halfword write of ones at offset 2");
      end
      note("byte and halfword writes changed only their lanes");

      // apply copies the geometry into the shadow
      apply_geometry('h55, 'h15, 9, 'hB);
      snapshot(1'b0);
      check(snap_shadow === 32'h0B09_1555, $sformatf("shadow %08h after apply", snap_shadow));
      note("apply copied the geometry");

      // a geometry write in the cycle after the apply request is ignored
      apply_then_write(32'h0000_0102);
      ahb_expect(GEOM_SIZE, 32'h0000_3FFF, 32'h0000_1555, "GEOM_SIZE written while apply busy");
      ahb_read(APPLY, value);
      while (value[0]) ahb_read(APPLY, value);
      note("geometry write ignored while apply busy");

      // writes to read-only and unmapped addresses are ignored
      ahb_write(8'h14, '1);
      ahb_write(SHADOW, '0);
      ahb_write(STATUS + 8'h4, '1);
      ahb_write(STALL + 8'h8, '1);
      ahb_expect(8'h14, '1, '0, "unmapped 14 after a write");
      snapshot(1'b0);
      check(snap_shadow === 32'h0B09_1555, $sformatf("shadow %08h after writes to read-only registers", snap_shadow));
      check(snap_stall[2] === 32'd0, "stall counter 2 written over AHB");
      note("read-only and unmapped writes ignored");

      // a core reset puts the core at the start row
      assert_core_reset(1);
      snapshot(1'b0);
      note(status_text(1));
      check(status_row(1) == 9 && snap_status[1][12] === 1'b0 && snap_status[1][17] === 1'b1,
            $sformatf("core 1 in reset with start row 9: %s", status_text(1)));
      release_core_reset(1);
      push_position(1, 9, 4);
      wait_writes(1, 100, "position of core 1");
      wait_core(1, 60);
      snapshot(1'b0);
      check(status_row(1) == 9 && snap_status[1][11:7] == 4 && snap_status[1][12] === 1'b1,
            $sformatf("core 1 after its position: %s", status_text(1)));
      apply_geometry(68, 30, 0, 'hF);
      note("core reset used the start row");

      // the stall counter counts every exchange cycle a data word waits
      push_rows(1, 0, 4, 4);
      wait_core(1, 100);
      snapshot(1'b0);
      first_time = snap_time;
      first_stall = int'(snap_stall[1]);
      check(snap_status[1][13] === 1'b0, $sformatf("write FIFO of core 1 reads empty: %s", status_text(1)));
      wait_xclk(400);
      snapshot(1'b0);
      elapsed = int'((snap_time - first_time) / xclk_period);
      delta = int'(snap_stall[1]) - first_stall;
      note($sformatf("stall counter 1 grew by %0d in about %0d exchange cycles", delta, elapsed));
      check(delta >= elapsed - 12 && delta <= elapsed + 12, "stall counter does not follow the stall");
      push_position(0, 1, 0);
      push_position(2, 1, 2);
      wait_writes(1, 1000, "row 4 of core 1");
      wait_core(1, 50);
      snapshot(1'b0);
      first_stall = int'(snap_stall[1]);
      wait_xclk(200);
      snapshot(1'b0);
      check(int'(snap_stall[1]) == first_stall, "stall counter moved without a stall");

      // errors
      push_rows(0, 1, 0, 0);
      wait_writes(0, 400, "row 0 of core 0");
      push_junk(1, 0, 1, 200);
      push_request(1, make_rect(0, 0, 0, 0, 0, 1, 13));
      push_position(2, 1, 30);
      push_position(3, 62, 3);
      wait_all_writes(200, "error cases");
      wait_reads(1, 600, "offset 13");
      wait_core(0, 60);
      snapshot(1'b0);
      check_error_flags("errors", 4'b1100, 4'b0100);
      push_position(3, 1, 3);
      wait_writes(3, 100, "position of core 3");
      wait_core(3, 60);
      snapshot(1'b1);
      check_error_flags("sticky errors", 4'b1100, 4'b0100);
      for (int k = 0; k < CORES; k++) begin
        expect_tag_error[k] = 1'b0;
        expect_rect_error[k] = 1'b0;
      end
      snapshot(1'b0);
      check_error_flags("errors after clear", '0, '0);
      for (int k = 0; k < CORES; k++)
        check(snap_stall[k] === 32'd0, $sformatf("stall counter %0d is %0d after clear", k, snap_stall[k]));
      note("error flags set, sticky and cleared with the stall counters");

      // FIFO and walker status
      push_rows(1, 0, 1, 1);
      wait_writes(1, 400, "row 1 of core 1");
      rd_policy[0] = 1;
      push_request(0, make_rect(1, 1, 0, 0, 0, 20, 0));
      rd_policy[2] = 1;
      for (int i = 0; i < 6; i++) push_request(2, make_rect(0, 30, 0, 0, 0, 3, 0));
      push_request(1, make_rect(1, 30, 0, 0, 0, 3, 0));
      push_request(3, make_rect(0, 30, 1, 1, 0, 3, 0));
      wait_core(2, 100);
      snapshot(1'b0);
      for (int k = 0; k < CORES; k++) note(status_text(k));
      note($sformatf("core 2 has %0d requests accepted, %0d words expected", requests_accepted[2], expect_queue[2].size()));
      check(snap_status[0][15] === 1'b0, "read FIFO of core 0 reads empty while words wait");
      check(snap_status[0][16] === 1'b1, "walker of core 0 not busy while its words wait on rd_ready");
      check(snap_status[2][16] === 1'b1 && snap_status[2][14] === 1'b0,
            "walker of core 2 not busy, or its request FIFO empty, while requests wait on a mark");
      check(snap_status[1][16] === 1'b1, "walker of core 1 not busy while a rectangle waits on a mark");
      check(snap_status[3][16] === 1'b1, "walker of core 3 not busy while a rectangle waits on a mark");
      rd_policy[0] = 0;
      wait_reads(0, 400, "words held by rd_ready");
      wait_core(0, 40);
      snapshot(1'b0);
      check(snap_status[0][16:13] === 4'b0111, $sformatf("core 0 idle after its reads: %s", status_text(0)));

      // marks of the rows written above: core 0's east strip at row 0, core 1's west strip at row 1
      // after row 4, as the newest completion word sets them
      settle_marks();
      for (int k = 0; k < CORES; k++) note(marks_text(k));
      check(snap_marks[0] === 32'h8080_0000 && snap_marks[1] === 32'h0000_8181 && snap_marks[2] === 32'd0
            && snap_marks[3] === 32'd0, "MARKS_k do not show the rows written");
      check_marks("registers", 1'b1);

      // core resets flush the rectangles still waiting on marks
      assert_core_reset(1);
      assert_core_reset(2);
      assert_core_reset(3);
      snapshot(1'b0);
      for (int k = 1; k < CORES; k++)
        check(snap_status[k][17] === 1'b1 && snap_status[k][16:13] === 4'b0111,
              $sformatf("core %0d in reset: %s", k, status_text(k)));
      check(snap_marks[0] === 32'h8080_0000 && snap_marks[1] === 32'd0,
            $sformatf("core 1's reset: %s, %s", marks_text(0), marks_text(1)));
      check_marks("core resets", 1'b1);
      rd_policy[2] = 0;
      for (int k = 1; k < CORES; k++) begin
        release_core_reset(k);
        push_position(k, 1, k);
        wait_writes(k, 100, $sformatf("position of core %0d", k));
      end
      note("status bits follow the FIFOs, the walker and the core reset");
      registers_under_wait_states();
    endtask

    // While another subordinate holds hready low, the slave must ignore every cycle whatever hsel
    // and htrans show, and then take its own transfer in the cycle in which hready is high
    static task automatic registers_under_wait_states();
      logic [7:0] targets [4] = '{GEOM_SIZE, GEOM_START, APPLY, SNAP};
      logic [31:0] value, size, start, shadow;
      note("writes of ones to every register while another subordinate holds hready low");
      clear_errors();
      push_junk(1, 0, 1, 200);
      wait_writes(1, 100, "a bad word of core 1");
      wait_core(1, 60);
      snapshot(1'b0);
      shadow = snap_shadow;
      check_error_flags("bad word before the wait states", '0, '0);

      // geometry written but not applied, so that an apply would change SHADOW
      size = 32'h0000_2B17;
      start = 32'h0000_0536;
      ahb_write(GEOM_SIZE, size);
      ahb_write(GEOM_START, start);

      // hsel 0 and 1 with each htrans on one register, then reads of APPLY and SNAP
      foreach (targets[t]) begin
        for (int i = 0; i < 8; i++) begin
          bus_cycle_t cycle;
          cycle = random_cycle();
          cycle.select = 1'(i / 4);
          cycle.kind = 2'(i % 4);
          cycle.address = targets[t];
          cycle.write = 1'b1;
          cycle.data = '1;
          stretch_plan.push_back(cycle);
        end
        ahb_read(APPLY, value);
        check(value === 32'd0, $sformatf("APPLY reads %08h after writes of ones to %02h while hready was low", value,
                                         targets[t]));
        ahb_read(SNAP, value);
        check(value === 32'd0, $sformatf("SNAP reads %08h after writes of ones to %02h while hready was low", value,
                                         targets[t]));
      end
      ahb_expect(GEOM_SIZE, '1, size, "GEOM_SIZE after writes of ones while hready was low");
      ahb_expect(GEOM_START, '1, start, "GEOM_START after writes of ones while hready was low");
      snapshot(1'b0);
      check(snap_shadow === shadow, $sformatf("SHADOW %08h after writes of 1 to APPLY while hready was low, %08h before",
                                              snap_shadow, shadow));
      check_error_flags("writes of ones to SNAP while hready was low", '0, '0);
      ahb_write(GEOM_SIZE, 32'h0000_1E44);
      ahb_write(GEOM_START, 32'h0000_0F00);
      note("every write while hready was low ignored");
    endtask

    // SNAP bit 2: sticky errors cleared alone

    // a distance error of each pair of neighbors more than 60 rows apart, every core enabled and valid
    static function automatic bit [CORES-1:0] far_pairs();
      bit [CORES-1:0] far;
      far = '0;
      for (int a = 0; a < CORES - 1; a++) begin
        int apart;
        if (last_position[a] < 0 || last_position[a + 1] < 0) continue;
        apart = signed7(last_position[a] - last_position[a + 1]);
        if (apart > 60 || apart < -60) begin
          far[a] = 1'b1;
          far[a + 1] = 1'b1;
        end
      end
      return far;
    endfunction

    // Sticky errors on every core: a request to an absent neighbor on cores 0 and 3, a data word for
    // the absent strip of core 0, and a bad word and a column past the tile width on cores 1 and 2.
    // Core 3's writes wait behind its stalled word, so it gets the request error alone. The words
    // carry the base row, which no limit holds back.
    static task automatic raise_errors(string what);
      push_request(0, make_rect(0, snap_base_row, 0, 0, 0, 1, 0));
      push_request(3, make_rect(1, snap_base_row, 0, 0, 0, 1, 0));
      push_junk(0, 0, snap_base_row, 7);
      for (int k = 1; k <= 2; k++) begin
        push_junk(k, k - 1, snap_base_row, 200 + k);
        push_position(k, last_position[k], 29 + k);
        push_position(k, last_position[k], (last_position[k] + k) % 16);
        expect_column[k] = 1'b1;
      end
      wait_writes(0, 200, what);
      wait_writes(1, 200, what);
      wait_writes(2, 200, what);
      wait_reads(0, 200, what);
      wait_reads(3, 200, what);
      wait_core(0, 60);
    endtask

    // STALL_k against the counts of the previous snapshot: a stalled core's counter grows with the
    // exchange cycles between the two captures, give or take the synchronizers, the others stay still
    static task automatic check_stall_counters(string what);
      int elapsed;
      elapsed = int'((snap_time - stall_base_time) / xclk_period);
      for (int k = 0; k < core_count; k++) begin
        longint low, high;
        low = longint'(stall_base[k]);
        high = low;
        if (stalling[k]) begin
          low += longint'(elapsed - 12);
          high += longint'(elapsed + 12);
        end
        if (longint'(snap_stall[k]) < low || longint'(snap_stall[k]) > high)
          fail($sformatf("%s: stall counter %0d is %0d, expected %0d to %0d (%0d exchange cycles since the last snapshot)",
                         what, k, snap_stall[k], low, high, elapsed));
        stall_base[k] = snap_stall[k];
      end
      stall_base_time = snap_time;
    endtask

    // what the clears of the snapshot just taken leave: no error but a distance still too large, and
    // stall counters from zero
    static function automatic void follow_clears(logic [1:0] clears);
      if (clears[0]) begin
        for (int k = 0; k < CORES; k++) begin
          expect_tag_error[k] = 1'b0;
          expect_rect_error[k] = 1'b0;
        end
        expect_column = '0;
        expect_distance = far_pairs();
      end
      if (clears[1]) stall_base = '{default: '0};
    endfunction

    // compare the snapshot just read with the expectation; the register model gives its clears,
    // which must be those of the SNAP write that started it
    static task automatic check_snapshot(string what, logic [2:0] started);
      logic [1:0] clears;
      clears = {started[1], started[1] | started[2]};
      if (!model_snap_known || model_snap_clear !== clears)
        fail($sformatf("%s: the register model holds clears %02b (known %0b), the SNAP write %03b", what,
                       model_snap_clear, model_snap_known, started));
      check_error_flags(what, expect_distance, expect_column);
      check_stall_counters(what);
      follow_clears(model_snap_clear);
    endtask

    static task automatic snap_check(logic [2:0] value, string what);
      snapshot(value[1], value[2]);
      check_snapshot(what, value);
    endtask

    // a second SNAP write in the data phase three fabric cycles after the first one, while the
    // snapshot that the first one started is surely busy
    static task automatic snapshot_pair(logic [2:0] first, logic [2:0] second, string what);
      logic [31:0] unused;
      bit stretch;
      bus_take();
      stretch = bus_stretch;
      bus_stretch = 1'b0;
      ahb_cycle(SNAP, 1'b1, {29'($urandom), first}, unused);
      snap_time = $realtime;
      ahb_cycle(SNAP, 1'b1, {29'($urandom), second}, unused);
      bus_stretch = stretch;
      wait_idle(SNAP, 40, what);
      ahb_cycle(SHADOW, 1'b0, '0, snap_shadow);
      for (int k = 0; k < core_count; k++) begin
        ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
        ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
        ahb_cycle(MARKS + 8'(4 * k), 1'b0, '0, snap_marks[k]);
      end
      bus_give();
      check_snapshot(what, first);
    endtask

    // poll a busy bit until it reads 0, whatever it read first; the caller holds the bus
    static task automatic wait_idle(logic [7:0] address, int limit, string what);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        ahb_cycle(address, 1'b0, '0, data);
        polls++;
      end while (data[0] && polls < limit);
      if (data[0]) fail($sformatf("%s: still busy after %0d polls", what, polls));
    endtask

    // a second snapshot started as soon as the first reads idle; only the second is read, after
    // the clears of the first
    static task automatic snapshot_back_to_back(logic [2:0] first, logic [2:0] second, string what);
      logic [31:0] unused;
      bus_take();
      ahb_cycle(SNAP, 1'b1, {29'($urandom), first}, unused);
      wait_busy(SNAP, what);
      bus_give();
      if (!model_snap_known || model_snap_clear !== {first[1], first[1] | first[2]})
        fail($sformatf("%s: the register model holds clears %02b for the first SNAP write %03b", what,
                       model_snap_clear, first));
      follow_clears(model_snap_clear);
      snap_check(second, what);
    endtask

    // frst_n asserted in the fabric cycle after the data phase of a SNAP write and released six
    // cycles later. The first access after it writes SNAP in the first cycle after the synchronizer
    // releases, as in fabric_reset_pulse.
    static task automatic fabric_reset_in_snapshot(logic [2:0] cut, logic [2:0] first);
      logic [31:0] unused;
      bit stretch;
      bus_take();
      stretch = bus_stretch;
      bus_stretch = 1'b0;
      ahb_cycle(SNAP, 1'b1, {29'($urandom), cut}, unused);
      bus_stretch = stretch;
      #(ahb_delay);
      frst_n = 1'b0;
      note($sformatf("frst_n asserted after a write of %0d to SNAP", cut));
      repeat (6) @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b1;
      repeat (2) @(posedge fclk);
      #(ahb_delay);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = SNAP;
      hwrite = 1'b1;
      hsize = 3'd2;
      do @(posedge fclk); while (!hready);
      #(ahb_delay);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = {29'($urandom), first};
      do @(posedge fclk); while (!hready);
      snap_time = $realtime;
      note($sformatf("frst_n released, %0d written to SNAP in the first cycle", first));
      snapshot_collect();
      bus_give();
    endtask

    // frst_n asserted in the address phase of a SNAP write of 1, which asks for no clear: the
    // fabric registers load the write and return to their reset values a fabric cycle later, while
    // the exchange side may still capture the request. Whatever it captures, nothing may be
    // cleared. The case starts at a chosen phase of the two clocks, given as the lag of the last
    // exchange edge before the write's data-phase edge, in exchange cycles.
    //
    // The lag steps by the fabric period modulo the exchange period each fabric cycle (26 ps at
    // today's periods), which at other periods can step over a narrow window. The search therefore
    // first watches 64 fabric cycles for the lag nearest the window and then takes the first cycle
    // that comes as near, 2 ps of drift and edge rounding allowed; inside the window that is the
    // window itself.
    static function automatic real lag_distance(real lag, real low, real high);
      if (lag <= low) return low - lag + 0.0005;
      if (lag > high) return lag - high;
      return 0.0;
    endfunction

    static task automatic fabric_reset_no_clear(real share_low, real share_high, string what);
      int cycles;
      real lag, data_edge, lag_low, lag_high, nearest, allowed;
      lag_low = share_low * xclk_period;
      lag_high = share_high * xclk_period;
      bus_take();
      nearest = xclk_period;
      for (int pass = 0; pass < 2; pass++) begin
        allowed = nearest > 0.0 ? nearest + 0.002 : 0.0;
        cycles = 0;
        do begin
          @(posedge fclk);
          cycles++;
          data_edge = $realtime + 2.0 * fclk_period;
          lag = data_edge - xclk_rise_time;
          while (lag >= xclk_period - 0.0005) lag -= xclk_period;
          if (pass == 0 && lag_distance(lag, lag_low, lag_high) < nearest) nearest = lag_distance(lag, lag_low, lag_high);
        end while (pass == 0 ? cycles < 64 : lag_distance(lag, lag_low, lag_high) > allowed && cycles < 4000);
      end
      if (cycles >= 4000) fail($sformatf("%s: no fabric cycle with an exchange edge %0.3f to %0.3f ns ahead of it",
                                        what, lag_low, lag_high));
      else if (nearest > 0.0)
        note($sformatf("%s: the clocks reach no lag of %0.3f to %0.3f ns, the nearest is %0.3f ns", what, lag_low,
                       lag_high, lag));
      #(ahb_delay);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = SNAP;
      hwrite = 1'b1;
      hsize = 3'd2;
      frst_n = 1'b0;
      @(posedge fclk);
      #(ahb_delay);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = {29'($urandom), 3'b001};
      @(posedge fclk);
      note($sformatf("%s: frst_n in the address phase of a write of 1, exchange edge %0.3f ns ahead of its data edge",
                     what, lag));
      repeat (6) @(posedge fclk);
      #(ahb_delay);
      frst_n = 1'b1;
      repeat (4) @(posedge fclk);
      wait_idle(SNAP, 40, what);
      bus_give();
      snapshot(1'b0);
      check_error_flags(what, expect_distance, expect_column);
    endtask

    // frst_n in the address phase of a SNAP write of 3 or 5: the fabric registers take the write
    // and return to reset one fabric cycle later, while the exchange side loads the snapshot
    // with its clears. The lag of the last exchange edge before the data phase falls in each of
    // the given number of bins across one exchange period once, 3 and 5 taking alternate bins.
    // Whatever the load saw, every stall counter and sticky error that the write asks to clear
    // must be cleared, or none.
    static task automatic fabric_reset_clear_sweep(int steps);
      bit done [$];
      int cleared, kept;
      cleared = 0;
      kept = 0;
      for (int bin = 0; bin < steps; bin++) done.push_back(1'b0);
      for (int step = 0; step < steps; step++) begin
        logic [2:0] value;
        logic [31:0] unused;
        real lag, cut_time;
        int cycles, bin;
        string what;

        // a bad word on core 1 and a request to the absent neighbor of core 0
        if (!expect_tag_error[1]) begin
          push_junk(1, 0, snap_base_row, 201);
          push_request(0, make_rect(0, snap_base_row, 0, 0, 0, 0, 0));
          wait_writes(1, 200, "bad word before frst_n");
          wait_reads(0, 200, "absent neighbor before frst_n");
          wait_core(0, 40);
        end

        // take the first fabric edge whose data phase lies in a bin not yet swept
        bus_take();
        cycles = 0;
        do begin
          @(posedge fclk);
          cycles++;
          lag = $realtime + 2.0 * fclk_period - xclk_rise_time;
          while (lag >= xclk_period - 0.0005) lag -= xclk_period;
          if (lag < 0.0) lag = 0.0;
          bin = int'($floor(lag * real'(steps) / xclk_period));
          if (bin >= steps) bin = steps - 1;
        end while (done[bin] && cycles < 400);
        done[bin] = 1'b1;
        value = bin % 2 == 0 ? 3'b011 : 3'b101;
        what = $sformatf("frst_n with a write of %0d to SNAP, exchange edge %0.3f ns ahead of its data edge", value, lag);
        if (cycles >= 400) fail($sformatf("%s: no fabric cycle in a lag bin not yet swept", what));
        #(ahb_delay);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = SNAP;
        hwrite = 1'b1;
        hsize = 3'd2;
        frst_n = 1'b0;
        @(posedge fclk);
        #(ahb_delay);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = {29'($urandom), value};
        @(posedge fclk);
        cut_time = $realtime;
        repeat (6) @(posedge fclk);
        #(ahb_delay);
        frst_n = 1'b1;
        repeat (4) @(posedge fclk);
        wait_idle(SNAP, 40, what);

        // a snapshot of 1, of which the errors and the stall counters are read
        ahb_cycle(SNAP, 1'b1, {29'($urandom), 3'b001}, unused);
        snap_time = $realtime;
        wait_busy(SNAP, what);
        for (int k = 0; k < core_count; k++) begin
          ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
          ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
        end
        bus_give();

        // the tag error of core 1 tells whether the cut snapshot cleared
        if (snap_status[1][19]) begin
          kept++;
          note($sformatf("%s: nothing cleared", what));
        end else begin
          cleared++;
          note($sformatf("%s: cleared", what));
          follow_clears({value[1], 1'b1});
          if (value[1]) stall_base_time = cut_time;
        end
        check_snapshot(what, 3'b001);
      end
      note($sformatf("frst_n with clears: %0d snapshots cleared everything asked, %0d nothing", cleared, kept));
    endtask

    // the capture cycle as the bench can reach it: core 0 releases a position with a bad column
    // from a little before to a little after the capture of a snapshot with bit 2. The lead starts
    // at 3.5 exchange cycles, or the most, in half cycles, that two core cycles inside two fabric
    // cycles allow where that is less (3.78 at today's periods). The column shown in STATUS_0 tells
    // whether the release came before the capture, and the column error must then be in the
    // snapshot and cleared, else kept and shown by the next one.
    static task automatic capture_sweep(int steps, output int captured, output int kept);
      int row, good;
      real first_lead;
      first_lead = 3.5;
      while (first_lead > 0.0 && first_lead * xclk_period > 2.0 * (fclk_period - core_period[0])) first_lead -= 0.5;
      captured = 0;
      kept = 0;
      row = last_position[0];
      good = last_column[0];
      rd_budget[0] = reads_accepted[0];
      rd_policy[0] = 3;
      for (int step = 0; step < steps; step++) begin
        real lead;
        bit released;
        string what;
        lead = first_lead - 0.5 * real'(step);
        what = $sformatf("release %0.1f exchange cycles before the SNAP data phase", lead);
        push_request(0, make_rect(0, row, 0, 0, 0, 1, 0));
        wait_requests(0, 100, what);
        push_position(0, row, 30);
        wait_writes(0, 100, what);
        wait_core(0, 40);
        snapshot_after_rd_last(0, what, {29'($urandom), 3'b101}, lead);
        released = snap_status[0][11:7] == 5'd30;
        expect_column[0] = released;
        check_snapshot(what, 3'b101);
        if (released) begin
          captured++;
        end else begin
          kept++;
          expect_column[0] = 1'b1;
        end
        wait_core(0, 60);
        snap_check(3'b101, $sformatf("%s, next snapshot", what));
        check(snap_status[0][12] && int'(snap_status[0][11:7]) == 30,
              $sformatf("%s: position not released: %s", what, status_text(0)));
        push_position(0, row, good);
        wait_writes(0, 100, what);
      end
      rd_policy[0] = 0;
      wait_core(0, 40);
      snap_check(3'b001, "after the capture sweep");
    endtask

    // xrst_n during a snapshot with bit 2, with the SNAP write a few exchange cycles ahead of the
    // reset (write_after below 0) or the given exchange cycles into it. The snapshot's values come
    // from before or after the reset, and the first snapshot after the reopening shows the reset.
    static task automatic exchange_reset_in_snapshot(int write_after);
      string what;
      what = write_after < 0 ? "snapshot ahead of xrst_n" : "snapshot during xrst_n";
      raise_errors($sformatf("errors before the %s", what));
      snap_written = 1'b0;
      fork
        begin
          if (write_after < 0) wait (snap_written);
          exchange_reset(150, 0, 0);
        end
        begin
          logic [31:0] unused;
          if (write_after > 0) wait_xclk(write_after);
          bus_take();
          ahb_cycle(SNAP, 1'b1, {29'($urandom), 3'b101}, unused);
          snap_time = $realtime;
          snap_written = 1'b1;
          note($sformatf("%s: 5 written to SNAP", what));
          wait_idle(SNAP, 400, what);
          for (int k = 0; k < core_count; k++) begin
            ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
            ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
          end
          bus_give();
        end
      join

      // a stall may already have ended in the partition's reset
      if (snap_status[0][12]) begin
        note($sformatf("%s: values from before the reset", what));
        check_error_flags(what, expect_distance, expect_column);
        for (int k = 0; k < core_count; k++)
          check(snap_stall[k] >= stall_base[k]
                && (stalling[k] ? longint'(snap_stall[k]) <= longint'(stall_base[k]) + longint'((snap_time - stall_base_time) / xclk_period) + 12
                                : snap_stall[k] == stall_base[k]),
                $sformatf("%s: stall counter %0d is %0d, %0d before", what, k, snap_stall[k], stall_base[k]));
      end else begin
        note($sformatf("%s: values from after the reset", what));
        for (int k = 0; k < core_count; k++)
          check(snap_status[k][21:18] === 4'b0000 && snap_stall[k] === 32'd0,
                $sformatf("%s, after the reset: %s", what, status_text(k)));
      end
      check_after_exchange_reset($sformatf("first snapshot after the %s", what));
      stalling = '0;
      expect_column = '0;
      expect_distance = '0;
      stall_base = '{default: '0};
      stall_base_time = snap_time;

      // the cores post their positions again
      for (int k = 0; k < CORES; k++) begin
        void'(restart_reads(k));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      wait_all_writes(200, $sformatf("positions after the %s", what));
      wait_core(0, 40);
      raise_errors($sformatf("errors after the %s", what));
      snap_check(3'b101, $sformatf("bit 2 after the %s", what));
      snap_check(3'b001, $sformatf("after bit 2 after the %s", what));
    endtask

    static task automatic run_snap_errors();
      int captured, kept;
      logic [31:0] value;
      test_name = "snap_errors";

      // every core at the base row, no error, counters at zero
      wait_all_writes(400, "writes before the SNAP bit 2 checks");
      snap_base_row = 0;
      for (int k = 0; k < CORES; k++)
        if (last_position[k] > snap_base_row) snap_base_row = last_position[k];
      for (int k = 0; k < CORES; k++) push_position(k, snap_base_row, (snap_base_row + k) % 16);
      wait_all_writes(200, "base positions");
      wait_core(0, 40);
      clear_errors();
      expect_column = '0;
      expect_distance = '0;
      note($sformatf("SNAP bit 2, from base row %0d", snap_base_row));

      // core 0 stalls for a while and keeps its count, core 3 stalls from here on
      push_write(0, 1, snap_base_row + 4, 0);
      wait_core(0, 300);
      push_position(1, snap_base_row + 1, (snap_base_row + 2) % 16);
      wait_writes(1, 200, "position of core 1");
      push_write(3, 0, snap_base_row + 4, 0);
      wait_core(3, 100);
      snapshot(1'b0);
      stall_base = snap_stall;
      stall_base_time = snap_time;
      stalling = 4'b1000;
      check(snap_stall[0] > 200 && snap_stall[3] > 50,
            $sformatf("stall counters %0d and %0d after the stalls of cores 0 and 3", snap_stall[0], snap_stall[3]));
      check_error_flags("stalls", '0, '0);
      wait_xclk(200);
      snap_check(3'b001, "stall of core 3");
      note($sformatf("core 0 stalled %0d cycles, core 3 stalls on", snap_stall[0]));

      // bit 2 alone
      raise_errors("errors before bit 2");
      snap_check(3'b001, "errors before bit 2");
      snap_check(3'b101, "snapshot with bit 2");
      snap_check(3'b001, "after bit 2");
      wait_xclk(300);
      snap_check(3'b001, "later after bit 2");
      note("bit 2 cleared every sticky error, the stall counters went on");

      // bit 2 without bit 0, and with bit 0 on a lane other than 0
      raise_errors("errors before bit 2 without bit 0");
      snap_check(3'b001, "errors before bit 2 without bit 0");
      ahb_write(SNAP, {29'($urandom), 3'b100});
      ahb_expect(SNAP, '1, '0, "SNAP after a write of 4");
      ahb_write(SNAP, {29'($urandom), 3'b110});
      ahb_expect(SNAP, '1, '0, "SNAP after a write of 6");
      ahb_narrow(SNAP + 8'd1, 3'd0, 1'b1, 32'h0000_0505, value);
      ahb_expect(SNAP, '1, '0, "SNAP after a byte write of 5 to lane 1");
      wait_xclk(100);
      for (int k = 0; k < CORES; k++) begin
        ahb_expect(STATUS + 8'(4 * k), '1, snap_status[k], $sformatf("STATUS_%0d after SNAP writes without bit 0", k));
        ahb_expect(STALL + 8'(4 * k), '1, snap_stall[k], $sformatf("STALL_%0d after SNAP writes without bit 0", k));
      end
      snap_check(3'b001, "after bit 2 without bit 0");
      note("bit 2 without bit 0 took no snapshot and cleared nothing");

      // bits 1 and 2 written while the snapshot is busy
      snapshot_pair(3'b001, 3'b111, "write of 7 while busy");
      snap_check(3'b001, "after a write of 7 while busy");
      snapshot_pair(3'b101, 3'b011, "write of 3 while busy");
      snap_check(3'b001, "after a write of 3 while busy");
      raise_errors("errors before a write of 5 while busy");
      snapshot_pair(3'b001, 3'b101, "write of 5 while busy");
      snap_check(3'b001, "after a write of 5 while busy");
      snap_check(3'b101, "clear after the writes while busy");
      note("SNAP writes while busy cleared nothing");

      // back-to-back snapshots
      raise_errors("errors before 5 then 1");
      snapshot_back_to_back(3'b101, 3'b001, "5 then 1");
      raise_errors("errors before 1 then 5");
      snapshot_back_to_back(3'b001, 3'b101, "1 then 5");
      snap_check(3'b001, "after 1 then 5");
      raise_errors("errors before 5 then 5");
      snapshot_back_to_back(3'b101, 3'b101, "5 then 5");
      snap_check(3'b001, "after 5 then 5");
      note("back-to-back snapshots cleared by their own bit 2 only");

      // an error event at the capture
      capture_sweep(13, captured, kept);
      note($sformatf("column error released before the capture %0d times, at or after it %0d times", captured, kept));
      check(captured > 0 && kept > 0, "the releases did not straddle the capture");

      // a distance held over the clear stays flagged, and clears once the pair is near again
      push_position(0, snap_base_row + 62, (snap_base_row + 62) % 16);
      wait_writes(0, 200, "position of core 0 at 61 rows ahead");
      wait_core(0, 40);
      expect_distance = far_pairs();
      check(expect_distance == 4'b0011, "cores 0 and 1 not 61 rows apart");
      snap_check(3'b001, "distance 61");
      snap_check(3'b101, "bit 2 with distance 61");
      snap_check(3'b001, "after bit 2 with distance 61");
      push_position(1, snap_base_row + 10, (snap_base_row + 11) % 16);
      wait_writes(1, 200, "position of core 1 at 52 rows behind");
      wait_core(1, 40);
      snap_check(3'b001, "distance 52, flag held");
      snap_check(3'b101, "bit 2 with distance 52");
      snap_check(3'b001, "after bit 2 with distance 52");
      note("distance error held while the pair is far, cleared by bit 2 once near");

      // frst_n during a snapshot with bit 2: the stall counters must survive whatever the errors do
      raise_errors("errors before frst_n");
      fabric_reset_in_snapshot(3'b101, 3'b001);
      if (snap_status[1][19]) begin
        note("the snapshot cut by frst_n left the errors");
      end else begin
        note("the snapshot cut by frst_n cleared the errors");
        follow_clears(2'b01);
      end
      check_error_flags("first snapshot after frst_n", expect_distance, expect_column);
      check_stall_counters("first snapshot after frst_n");
      ahb_expect(GEOM_SIZE, 32'h3FFF, 32'h1E44, "GEOM_SIZE after frst_n");
      snap_check(3'b001, "second snapshot after frst_n");
      snap_check(3'b101, "bit 2 after frst_n");
      snap_check(3'b001, "after bit 2 after frst_n");

      // frst_n just after a SNAP write of 1, at exchange phases on both sides of the capture
      raise_errors("errors before frst_n after a write of 1");
      snap_check(3'b001, "errors before frst_n after a write of 1");
      fabric_reset_no_clear(0.0, 0.0309, "frst_n after a write of 1, exchange edge just ahead");
      fabric_reset_no_clear(0.3564, 0.594, "frst_n after a write of 1, exchange edge half a cycle ahead");
      snap_check(3'b101, "bit 2 after frst_n after writes of 1");
      note("frst_n after SNAP writes of 1 cleared nothing");

      // frst_n while the exchange side loads a snapshot with clears
      fabric_reset_clear_sweep(20);

      // bits 1 and 2 together act as bit 1
      raise_errors("errors before 7");
      snap_check(3'b111, "snapshot with bits 1 and 2");
      snap_check(3'b001, "after bits 1 and 2");
      note("bits 1 and 2 cleared the errors and the stall counters");

      // xrst_n during a snapshot with bit 2, the SNAP write just ahead of the reset and inside it
      exchange_reset_in_snapshot(-1);
      exchange_reset_in_snapshot(40);
      note("bit 2 around frst_n and xrst_n");
    endtask
  endclass

  // Main

  initial begin
    for (int k = 0; k < CORES; k++) begin
      for (int r = 0; r < 128; r++) row_complete_time[k][r] = 1.0e12;
      for (int strip = 0; strip < 2; strip++)
        for (int kind = 0; kind < 2; kind++) begin
          writer_skip[k][strip][kind] = -1;
          mark_accepted[k][strip][kind] = -1;
          mark_floor[k][strip][kind] = -1;
        end
    end
    if ($value$plusargs("test=%s", test_name)) ;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    wait (clocks_set);
    $display("test %s, periods xclk %0.6f ns, cclk0 to cclk3 %0.6f %0.6f %0.6f %0.6f ns (base %0.6f ns), fclk %0.6f ns",
             test_name, xclk_period, core_argument[0], core_argument[1], core_argument[2], core_argument[3],
             cclk_period, fclk_period);

    // the watchdog's limits grow with the slowest clock against today's periods
    time_scale = 1.0;
    if (xclk_period / XCLK_PERIOD > time_scale) time_scale = xclk_period / XCLK_PERIOD;
    if (fclk_period / FCLK_PERIOD > time_scale) time_scale = fclk_period / FCLK_PERIOD;
    for (int k = 0; k < CORES; k++)
      if (core_argument[k] / (CCLK_PERIOD * CORE_SPREAD[k]) > time_scale)
        time_scale = core_argument[k] / (CCLK_PERIOD * CORE_SPREAD[k]);

    // every clock runs while the resets are asserted; power-up counts as an exchange reset
    repeat (20) @(posedge fclk);
    steps::check_clocks();
    restart_watch = 1'b1;

    // reset_x powers up with core 3 unused and a geometry applied ahead of the cores
    if (test_name == "reset_x") begin
      steps::power_up_core_off();
    end else begin
      frst_n = 1'b1;
      #(1.3);
      for (int k = 0; k < CORES; k++) crst_n[k] = 1'b1;
      #(2.1);
      xrst_n = 1'b1;
      xrst_release_x = xclk_cycles;
      begin
        longint released [CORES];
        for (int k = 0; k < CORES; k++) released[k] = core_cycles[k];
        steps::wait_xclk(XRST_STAGES + 1);
        for (int k = 0; k < CORES; k++) begin
          wait (core_cycles[k] >= released[k] + 2 + DWELL_CYCLES);
          port_closed[k] = 1'b0;
        end
      end
      for (int k = 0; k < CORES; k++) begin
        steps::wait_reopen(k, 400, "the first reset");
        check(restart_count[k] == 1, $sformatf("core %0d: %0d rd_restart pulses at power-up", k, restart_count[k]));
        core_paused[k] = 1'b0;
        writer_hold[k] = 1'b0;
      end
      bench_ready = 1'b1;
      note("ports open, one rd_restart each");
    end

    case (test_name)
      "workload":    begin watchdog_ns = 20000.0; steps::run_workload(); end
      "latency":     begin watchdog_ns = 10000.0; steps::run_latency(); end
      "reset_x":     begin watchdog_ns = 60000.0; steps::run_reset_exchange(); end
      "reset_core":  begin watchdog_ns = 30000.0; steps::run_reset_core(); end
      "reset_fabric": begin watchdog_ns = 20000.0; steps::run_reset_fabric(); end
      "scoreboard":  begin watchdog_ns = 80000.0; steps::run_scoreboard(); end
      "position":    begin watchdog_ns = 80000.0; steps::run_position(); end
      "banks":       begin watchdog_ns = 40000.0; steps::run_banks(); end
      "hold":        begin watchdog_ns = 40000.0; steps::run_hold(); end
      "align":       begin watchdog_ns = 20000.0; steps::run_align(); end
      "edges":       begin watchdog_ns = 20000.0; steps::run_edges(); end
      "registers":   begin watchdog_ns = 70000.0; steps::run_registers(); steps::run_snap_errors(); end
      "snap_errors": begin watchdog_ns = 50000.0; steps::run_snap_errors(); end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    for (int k = 0; k < CORES; k++) begin
      if (expect_queue[k].size() != 0 || request_queue[k].size() != 0 || write_queue[k].size() != 0)
        fail($sformatf("core %0d: %0d words, %0d requests and %0d writes left at the end", k,
                       expect_queue[k].size(), request_queue[k].size(), write_queue[k].size()));
    end
    note($sformatf("AHB: %0d transfers, %0d cycles with hready low, %0d of them with hsel and NONSEQ or SEQ, %0d wait states in the fabric reset",
                   ahb_transfers, stretch_cycles, stretch_selects, wait_states));
    $display("FIGURE cycles %0d", xclk_cycles);
    note($sformatf("%0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog

  initial begin
    forever begin
      #(100.0);
      if ($realtime > watchdog_ns * time_scale) begin
        $display("[%0.1f ns] %s: ERROR watchdog expired", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
