SNAP bit [2]: clear the sticky errors only (release 1.2)

RTL of the register and the errors clear, and the bench's checks of it with
its register model, which the run registers makes after its own. make
eco1-src applies it to a copy of the sources; rtl/ keeps release 1.1.

diff --git a/rtl/top/rxb_ahb_regs.sv b/rtl/top/rxb_ahb_regs.sv
index 287800b..18f294e 100644
--- a/rtl/top/rxb_ahb_regs.sv
+++ b/rtl/top/rxb_ahb_regs.sv
@@ -24,6 +24,7 @@ module rxb_ahb_regs (
 
   output logic        snap_req,
   output logic        snap_clear,
+  output logic        snap_clear_errors,
   input  logic        snap_ack,
   input  logic [21:0] snap_status [4],
   input  logic [31:0] snap_stall [4],
@@ -176,10 +177,12 @@ module rxb_ahb_regs (
     if (!rst_n) begin
       snap_req <= 1'b0;
       snap_clear <= 1'b0;
+      snap_clear_errors <= 1'b0;
     end
     else if (write_snap && !snap_busy) begin
       snap_req <= 1'b1;
       snap_clear <= phase_lanes[0] & hwdata[1];
+      snap_clear_errors <= phase_lanes[0] & hwdata[2];
     end
     else if (snap_copy) begin
       snap_req <= 1'b0;
diff --git a/rtl/top/rxb_exchange_regs.sv b/rtl/top/rxb_exchange_regs.sv
index f081aba..a8ee7db 100644
--- a/rtl/top/rxb_exchange_regs.sv
+++ b/rtl/top/rxb_exchange_regs.sv
@@ -17,8 +17,10 @@ module rxb_exchange_regs (
 
   input  logic        snap_req,
   input  logic        snap_clear,
+  input  logic        snap_clear_errors,
   output logic        snap_ack,
   output logic        clear,
+  output logic        clear_errors,
   input  logic [21:0] status [4],
   input  logic [31:0] stall_count [4],
   input  logic [31:0] marks [4],
@@ -73,10 +75,12 @@ module rxb_exchange_regs (
     end
   end
 
-  // Capture the snapshot and request the clear in the same cycle. The clear
-  // bit is held by the fabric side for the whole request, like the geometry.
+  // Capture the snapshot and request the clears in the same cycle. The clear
+  // bits are held by the fabric side for the whole request, like the geometry.
+  // The errors are cleared by either bit, the stall counters only by the first.
   assign snap_load = snap_seen & ~snap_ack;
   assign clear = snap_load & snap_clear;
+  assign clear_errors = snap_load & (snap_clear | snap_clear_errors);
 
   always_ff @(posedge xclk) begin
     if (!rst_n) begin
diff --git a/rtl/top/rxb_scoreboard.sv b/rtl/top/rxb_scoreboard.sv
index 1e8ce79..5ab75a7 100644
--- a/rtl/top/rxb_scoreboard.sv
+++ b/rtl/top/rxb_scoreboard.sv
@@ -20,6 +20,7 @@ module rxb_scoreboard (
   output logic [6:0]  lim_row [4],
 
   input  logic        clear,
+  input  logic        clear_errors,
   output logic [6:0]  position [4],
   output logic [4:0]  column [4],
   output logic [3:0]  position_valid,
@@ -123,7 +124,7 @@ module rxb_scoreboard (
       rect_error <= 4'd0;
       column_error <= 4'd0;
     end
-    else if (clear) begin
+    else if (clear_errors) begin
       pair_error <= pair_far;
       tag_error <= err_tag;
       rect_error <= err_rect;
diff --git a/rtl/top/rxb_top.sv b/rtl/top/rxb_top.sv
index b744f45..90d766e 100644
--- a/rtl/top/rxb_top.sv
+++ b/rtl/top/rxb_top.sv
@@ -488,6 +488,7 @@ module rxb_top (
 
   // Track core positions and limits
   logic        clear;
+  logic        clear_errors;
   logic [6:0]  position [4];
   logic [4:0]  column [4];
   logic [3:0]  position_valid;
@@ -514,6 +515,7 @@ module rxb_top (
     .lim_en         (sb_lim_en),
     .lim_row        (sb_lim_row),
     .clear          (clear),
+    .clear_errors   (clear_errors),
     .position       (position),
     .column         (column),
     .position_valid (position_valid),
@@ -554,6 +556,7 @@ module rxb_top (
   logic [3:0]  xfer_enable;
   logic        snap_req;
   logic        snap_clear;
+  logic        snap_clear_errors;
   logic        snap_ack;
   logic [21:0] snap_status [4];
   logic [31:0] snap_stall [4];
@@ -575,8 +578,10 @@ module rxb_top (
     .core_enable  (core_enable),
     .snap_req     (snap_req),
     .snap_clear   (snap_clear),
+    .snap_clear_errors (snap_clear_errors),
     .snap_ack     (snap_ack),
     .clear        (clear),
+    .clear_errors (clear_errors),
     .status       (status),
     .stall_count  (stall_count),
     .marks        (marks),
@@ -609,6 +614,7 @@ module rxb_top (
     .apply_ack   (apply_ack),
     .snap_req    (snap_req),
     .snap_clear  (snap_clear),
+    .snap_clear_errors (snap_clear_errors),
     .snap_ack    (snap_ack),
     .snap_status (snap_status),
     .snap_stall  (snap_stall),
diff --git a/tb/rxb_tb.sv b/tb/rxb_tb.sv
index e0fb89f..4f574db 100644
--- a/tb/rxb_tb.sv
+++ b/tb/rxb_tb.sv
@@ -888,6 +888,10 @@ module rxb_tb;
   // acknowledge needs two fclk edges to return through its synchronizer
   localparam int APPLY_SURE_BUSY = 2;
 
+  // fabric cycles after the start of a snapshot in which a SNAP write is surely ignored: busy
+  // holds until the request's rise and then its fall have each crossed into xclk and back
+  localparam int SNAP_SURE_BUSY = 3;
+
   logic [31:0] model_size = 32'h0000_1E44;
   logic [31:0] model_start = 32'h0000_0F00;
   bit          model_size_known = 1'b1;
@@ -895,7 +899,14 @@ module rxb_tb;
   int          apply_state = HANDSHAKE_IDLE;
   int          snap_state = HANDSHAKE_IDLE;
   longint      apply_start = -100;
+  longint      snap_start = -100;
   longint      fclk_cycles = 0;
+
+  // clears of the snapshot in progress, taken from the SNAP write that started it: [0] sticky
+  // errors (SNAP bit 1 or 2), [1] stall counters (SNAP bit 1). Not known after a write that may
+  // or may not have started a snapshot, or after a fabric reset that cut one.
+  logic [1:0]  model_snap_clear = 2'b00;
+  bit          model_snap_known = 1'b1;
   bit          model_phase = 1'b0;
   bit          model_write;
   logic [7:0]  model_address;
@@ -917,6 +928,7 @@ module rxb_tb;
 
   // the state of a handshake after a read of its busy bit
   function automatic int model_busy(string name, int state);
+    // every bit but busy reads 0, the clear bits of SNAP too
     if (hrdata[31:1] !== '0) fail($sformatf("AHB: %s reads %08h", name, hrdata));
     if (state == HANDSHAKE_IDLE && hrdata[0] !== 1'b0)
       fail($sformatf("AHB: %s reads busy with no write of 1 in a data phase since it last read 0", name));
@@ -951,7 +963,18 @@ module rxb_tb;
             apply_start = fclk_cycles;
           end
         end
-        SNAP: if (model_lanes[0] && hwdata[0]) snap_state = HANDSHAKE_OPEN;
+        SNAP: begin
+          if (model_lanes[0] && hwdata[0]) begin
+            if (snap_state == HANDSHAKE_IDLE) begin
+              model_snap_clear = {hwdata[1], hwdata[1] | hwdata[2]};
+              model_snap_known = 1'b1;
+              snap_start = fclk_cycles;
+            end else if (fclk_cycles - snap_start > longint'(SNAP_SURE_BUSY)) begin
+              model_snap_known = 1'b0;
+            end
+            snap_state = HANDSHAKE_OPEN;
+          end
+        end
         default: ;
       endcase
     end else begin
@@ -989,6 +1012,8 @@ module rxb_tb;
       model_size_known = 1'b1;
       model_start_known = 1'b1;
       model_phase = 1'b0;
+      if (snap_state != HANDSHAKE_IDLE) model_snap_known = 1'b0;
+      snap_start = -100;
     end else begin
       if (model_phase && hready) model_data_phase();
       if (hready) begin
@@ -1058,10 +1083,11 @@ module rxb_tb;
     end
   endtask
 
-  task automatic snapshot(bit clear);
+  // SNAP bit 2 clears the sticky errors alone; callers that do not name it leave it 0
+  task automatic snapshot(bit clear, bit clear_errors = 1'b0);
     logic [31:0] unused;
     bus_take();
-    ahb_cycle(SNAP, 1'b1, {30'($urandom), clear, 1'b1}, unused);
+    ahb_cycle(SNAP, 1'b1, {29'($urandom), clear_errors, clear, 1'b1}, unused);
     snap_time = $realtime;
     snapshot_collect();
     bus_give();
@@ -2723,7 +2749,9 @@ module rxb_tb;
   // RELEASE_CYCLES - 2 exchange cycles or more before the data phase of a SNAP write, then read
   // the snapshot. The request's 2-flop synchronizer and the load put the capture at the third
   // exchange edge after that data phase, so more than RELEASE_CYCLES after the rd_last edge.
-  task automatic snapshot_after_rd_last(int core, string what);
+  // A smaller lead, down to below zero, moves the release towards the capture and past it.
+  task automatic snapshot_after_rd_last(int core, string what, logic [31:0] snap_value = 32'd1,
+                                        real lead = real'(RELEASE_CYCLES - 2));
     int words;
     longint start;
     real data_phase, latest;
@@ -2740,7 +2768,7 @@ module rxb_tb;
     bus_take();
     @(posedge fclk);
     data_phase = $realtime + 2.0 * fclk_period;
-    latest = data_phase - real'(RELEASE_CYCLES - 2) * xclk_period;
+    latest = data_phase - lead * xclk_period;
     fork
       begin
         do @(posedge cclk[core]); while ($realtime + 2.0 * core_period[core] <= latest);
@@ -2758,11 +2786,15 @@ module rxb_tb;
         hsel = 1'b0;
         htrans = 2'b00;
         hwrite = 1'b0;
-        hwdata = 32'd1;
+        hwdata = snap_value;
         @(posedge fclk);
       end
     join
     snap_time = $realtime;
+
+    // with a lead below one core cycle the word is taken after the data phase
+    for (int wait_cycles = 0; wait_cycles < 4 && reads_accepted[core] < rd_budget[core]; wait_cycles++)
+      @(posedge cclk[core]);
     if (last_taken_time[core] > latest + 0.001 || last_taken_time[core] < latest - core_period[core] - 0.001)
       fail($sformatf("%s: rd_last taken at %0.3f ns, wanted in the core cycle before %0.3f ns", what,
                      last_taken_time[core], latest));
@@ -3604,12 +3636,501 @@ module rxb_tb;
     snapshot(1'b0);
     check(snap_shadow === shadow, $sformatf("SHADOW %08h after writes of 1 to APPLY while hready was low, %08h before",
                                             snap_shadow, shadow));
-    check_error_flags("writes of 3 to SNAP while hready was low", '0, '0);
+    check_error_flags("writes of ones to SNAP while hready was low", '0, '0);
     ahb_write(GEOM_SIZE, 32'h0000_1E44);
     ahb_write(GEOM_START, 32'h0000_0F00);
     note("every write while hready was low ignored");
   endtask
 
+  // SNAP bit 2: sticky errors cleared alone
+
+  bit [CORES-1:0] expect_distance = '0;
+  bit [CORES-1:0] expect_column = '0;
+  bit [CORES-1:0] stalling = '0;
+  logic [31:0]    stall_base [CORES];
+  real            stall_base_time;
+  int             snap_base_row = 0;
+  bit             snap_written = 1'b0;
+
+  // a distance error of each pair of neighbors more than 60 rows apart, every core enabled and valid
+  function automatic bit [CORES-1:0] far_pairs();
+    bit [CORES-1:0] far;
+    far = '0;
+    for (int a = 0; a < CORES - 1; a++) begin
+      int apart;
+      if (last_position[a] < 0 || last_position[a + 1] < 0) continue;
+      apart = signed7(last_position[a] - last_position[a + 1]);
+      if (apart > 60 || apart < -60) begin
+        far[a] = 1'b1;
+        far[a + 1] = 1'b1;
+      end
+    end
+    return far;
+  endfunction
+
+  // Sticky errors on every core: a request to an absent neighbor on cores 0 and 3, a data word for
+  // the absent strip of core 0, and a bad word and a column past the tile width on cores 1 and 2.
+  // Core 3's writes wait behind its stalled word, so it gets the request error alone. The words
+  // carry the base row, which no limit holds back.
+  task automatic raise_errors(string what);
+    push_request(0, make_rect(0, snap_base_row, 0, 0, 0, 1, 0));
+    push_request(3, make_rect(1, snap_base_row, 0, 0, 0, 1, 0));
+    push_junk(0, 0, snap_base_row, 7);
+    for (int k = 1; k <= 2; k++) begin
+      push_junk(k, k - 1, snap_base_row, 200 + k);
+      push_position(k, last_position[k], 29 + k);
+      push_position(k, last_position[k], (last_position[k] + k) % 16);
+      expect_column[k] = 1'b1;
+    end
+    wait_writes(0, 200, what);
+    wait_writes(1, 200, what);
+    wait_writes(2, 200, what);
+    wait_reads(0, 200, what);
+    wait_reads(3, 200, what);
+    wait_core(0, 60);
+  endtask
+
+  // STALL_k against the counts of the previous snapshot: a stalled core's counter grows with the
+  // exchange cycles between the two captures, give or take the synchronizers, the others stay still
+  task automatic check_stall_counters(string what);
+    int elapsed;
+    elapsed = int'((snap_time - stall_base_time) / xclk_period);
+    for (int k = 0; k < core_count; k++) begin
+      longint low, high;
+      low = longint'(stall_base[k]);
+      high = low;
+      if (stalling[k]) begin
+        low += longint'(elapsed - 12);
+        high += longint'(elapsed + 12);
+      end
+      if (longint'(snap_stall[k]) < low || longint'(snap_stall[k]) > high)
+        fail($sformatf("%s: stall counter %0d is %0d, expected %0d to %0d (%0d exchange cycles since the last snapshot)",
+                       what, k, snap_stall[k], low, high, elapsed));
+      stall_base[k] = snap_stall[k];
+    end
+    stall_base_time = snap_time;
+  endtask
+
+  // what the clears of the snapshot just taken leave: no error but a distance still too large, and
+  // stall counters from zero
+  function automatic void follow_clears(logic [1:0] clears);
+    if (clears[0]) begin
+      for (int k = 0; k < CORES; k++) begin
+        expect_tag_error[k] = 1'b0;
+        expect_rect_error[k] = 1'b0;
+      end
+      expect_column = '0;
+      expect_distance = far_pairs();
+    end
+    if (clears[1]) stall_base = '{default: '0};
+  endfunction
+
+  // compare the snapshot just read with the expectation; the register model gives its clears,
+  // which must be those of the SNAP write that started it
+  task automatic check_snapshot(string what, logic [2:0] started);
+    logic [1:0] clears;
+    clears = {started[1], started[1] | started[2]};
+    if (!model_snap_known || model_snap_clear !== clears)
+      fail($sformatf("%s: the register model holds clears %02b (known %0b), the SNAP write %03b", what,
+                     model_snap_clear, model_snap_known, started));
+    check_error_flags(what, expect_distance, expect_column);
+    check_stall_counters(what);
+    follow_clears(model_snap_clear);
+  endtask
+
+  task automatic snap_check(logic [2:0] value, string what);
+    snapshot(value[1], value[2]);
+    check_snapshot(what, value);
+  endtask
+
+  // a second SNAP write in the data phase three fabric cycles after the first one, while the
+  // snapshot that the first one started is surely busy
+  task automatic snapshot_pair(logic [2:0] first, logic [2:0] second, string what);
+    logic [31:0] unused;
+    bit stretch;
+    bus_take();
+    stretch = bus_stretch;
+    bus_stretch = 1'b0;
+    ahb_cycle(SNAP, 1'b1, {29'($urandom), first}, unused);
+    snap_time = $realtime;
+    ahb_cycle(SNAP, 1'b1, {29'($urandom), second}, unused);
+    bus_stretch = stretch;
+    wait_idle(SNAP, 40, what);
+    ahb_cycle(SHADOW, 1'b0, '0, snap_shadow);
+    for (int k = 0; k < core_count; k++) begin
+      ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
+      ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
+      ahb_cycle(MARKS + 8'(4 * k), 1'b0, '0, snap_marks[k]);
+    end
+    bus_give();
+    check_snapshot(what, first);
+  endtask
+
+  // poll a busy bit until it reads 0, whatever it read first; the caller holds the bus
+  task automatic wait_idle(logic [7:0] address, int limit, string what);
+    logic [31:0] data;
+    int polls;
+    polls = 0;
+    do begin
+      ahb_cycle(address, 1'b0, '0, data);
+      polls++;
+    end while (data[0] && polls < limit);
+    if (data[0]) fail($sformatf("%s: still busy after %0d polls", what, polls));
+  endtask
+
+  // a second snapshot started as soon as the first reads idle; only the second is read, after
+  // the clears of the first
+  task automatic snapshot_back_to_back(logic [2:0] first, logic [2:0] second, string what);
+    logic [31:0] unused;
+    bus_take();
+    ahb_cycle(SNAP, 1'b1, {29'($urandom), first}, unused);
+    wait_busy(SNAP, what);
+    bus_give();
+    if (!model_snap_known || model_snap_clear !== {first[1], first[1] | first[2]})
+      fail($sformatf("%s: the register model holds clears %02b for the first SNAP write %03b", what,
+                     model_snap_clear, first));
+    follow_clears(model_snap_clear);
+    snap_check(second, what);
+  endtask
+
+  // frst_n asserted in the fabric cycle after the data phase of a SNAP write and released six
+  // cycles later. The first access after it writes SNAP in the first cycle after the synchronizer
+  // releases, as in fabric_reset_pulse.
+  task automatic fabric_reset_in_snapshot(logic [2:0] cut, logic [2:0] first);
+    logic [31:0] unused;
+    bit stretch;
+    bus_take();
+    stretch = bus_stretch;
+    bus_stretch = 1'b0;
+    ahb_cycle(SNAP, 1'b1, {29'($urandom), cut}, unused);
+    bus_stretch = stretch;
+    #(AHB_DELAY);
+    frst_n = 1'b0;
+    note($sformatf("frst_n asserted after a write of %0d to SNAP", cut));
+    repeat (6) @(posedge fclk);
+    #(AHB_DELAY);
+    frst_n = 1'b1;
+    repeat (2) @(posedge fclk);
+    #(AHB_DELAY);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = SNAP;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    do @(posedge fclk); while (!hready);
+    #(AHB_DELAY);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = {29'($urandom), first};
+    do @(posedge fclk); while (!hready);
+    snap_time = $realtime;
+    note($sformatf("frst_n released, %0d written to SNAP in the first cycle", first));
+    snapshot_collect();
+    bus_give();
+  endtask
+
+  // frst_n asserted in the address phase of a SNAP write of 1, which asks for no clear: the
+  // fabric registers load the write and return to their reset values a fabric cycle later, while
+  // the exchange side may still capture the request. Whatever it captures, nothing may be
+  // cleared. The case starts at a chosen phase of the two clocks, given as the lag of the last
+  // exchange edge before the write's data-phase edge; the phase moves by 26 ps each fabric cycle.
+  real xclk_rise_time = 0.0;
+  always @(posedge xclk) xclk_rise_time = $realtime;
+
+  task automatic fabric_reset_no_clear(real lag_low, real lag_high, string what);
+    int cycles;
+    real lag, data_edge;
+    bus_take();
+    cycles = 0;
+    do begin
+      @(posedge fclk);
+      cycles++;
+      data_edge = $realtime + 2.0 * fclk_period;
+      lag = data_edge - xclk_rise_time;
+      while (lag >= xclk_period - 0.0005) lag -= xclk_period;
+    end while (!(lag > lag_low && lag <= lag_high) && cycles < 4000);
+    if (cycles >= 4000) fail($sformatf("%s: no fabric cycle with an exchange edge %0.3f to %0.3f ns ahead of it",
+                                      what, lag_low, lag_high));
+    #(AHB_DELAY);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = SNAP;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    frst_n = 1'b0;
+    @(posedge fclk);
+    #(AHB_DELAY);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = {29'($urandom), 3'b001};
+    @(posedge fclk);
+    note($sformatf("%s: frst_n in the address phase of a write of 1, exchange edge %0.3f ns ahead of its data edge",
+                   what, lag));
+    repeat (6) @(posedge fclk);
+    #(AHB_DELAY);
+    frst_n = 1'b1;
+    repeat (4) @(posedge fclk);
+    wait_idle(SNAP, 40, what);
+    bus_give();
+    snapshot(1'b0);
+    check_error_flags(what, expect_distance, expect_column);
+  endtask
+
+  // the capture cycle as the bench can reach it: core 0 releases a position with a bad column
+  // from a little before to a little after the capture of a snapshot with bit 2. The lead starts
+  // at 3.5 exchange cycles, the most that two core cycles inside two fabric cycles allow. The column shown
+  // in STATUS_0 tells whether the release came before the capture, and the column error must
+  // then be in the snapshot and cleared, else kept and shown by the next one.
+  task automatic capture_sweep(int steps, output int captured, output int kept);
+    int row, good;
+    captured = 0;
+    kept = 0;
+    row = last_position[0];
+    good = last_column[0];
+    rd_budget[0] = reads_accepted[0];
+    rd_policy[0] = 3;
+    for (int step = 0; step < steps; step++) begin
+      real lead;
+      bit released;
+      string what;
+      lead = 3.5 - 0.5 * real'(step);
+      what = $sformatf("release %0.1f exchange cycles before the SNAP data phase", lead);
+      push_request(0, make_rect(0, row, 0, 0, 0, 1, 0));
+      wait_requests(0, 100, what);
+      push_position(0, row, 30);
+      wait_writes(0, 100, what);
+      wait_core(0, 40);
+      snapshot_after_rd_last(0, what, {29'($urandom), 3'b101}, lead);
+      released = snap_status[0][11:7] == 5'd30;
+      expect_column[0] = released;
+      check_snapshot(what, 3'b101);
+      if (released) begin
+        captured++;
+      end else begin
+        kept++;
+        expect_column[0] = 1'b1;
+      end
+      wait_core(0, 60);
+      snap_check(3'b101, $sformatf("%s, next snapshot", what));
+      check(snap_status[0][12] && int'(snap_status[0][11:7]) == 30,
+            $sformatf("%s: position not released: %s", what, status_text(0)));
+      push_position(0, row, good);
+      wait_writes(0, 100, what);
+    end
+    rd_policy[0] = 0;
+    wait_core(0, 40);
+    snap_check(3'b001, "after the capture sweep");
+  endtask
+
+  // xrst_n during a snapshot with bit 2, with the SNAP write a few exchange cycles ahead of the
+  // reset (write_after below 0) or the given exchange cycles into it. The snapshot's values come
+  // from before or after the reset, and the first snapshot after the reopening shows the reset.
+  task automatic exchange_reset_in_snapshot(int write_after);
+    string what;
+    what = write_after < 0 ? "snapshot ahead of xrst_n" : "snapshot during xrst_n";
+    raise_errors($sformatf("errors before the %s", what));
+    snap_written = 1'b0;
+    fork
+      begin
+        if (write_after < 0) wait (snap_written);
+        exchange_reset(150, 0, 0);
+      end
+      begin
+        logic [31:0] unused;
+        if (write_after > 0) wait_xclk(write_after);
+        bus_take();
+        ahb_cycle(SNAP, 1'b1, {29'($urandom), 3'b101}, unused);
+        snap_time = $realtime;
+        snap_written = 1'b1;
+        note($sformatf("%s: 5 written to SNAP", what));
+        wait_idle(SNAP, 400, what);
+        for (int k = 0; k < core_count; k++) begin
+          ahb_cycle(STATUS + 8'(4 * k), 1'b0, '0, snap_status[k]);
+          ahb_cycle(STALL + 8'(4 * k), 1'b0, '0, snap_stall[k]);
+        end
+        bus_give();
+      end
+    join
+
+    // a stall may already have ended in the partition's reset
+    if (snap_status[0][12]) begin
+      note($sformatf("%s: values from before the reset", what));
+      check_error_flags(what, expect_distance, expect_column);
+      for (int k = 0; k < core_count; k++)
+        check(snap_stall[k] >= stall_base[k]
+              && (stalling[k] ? longint'(snap_stall[k]) <= longint'(stall_base[k]) + longint'((snap_time - stall_base_time) / xclk_period) + 12
+                              : snap_stall[k] == stall_base[k]),
+              $sformatf("%s: stall counter %0d is %0d, %0d before", what, k, snap_stall[k], stall_base[k]));
+    end else begin
+      note($sformatf("%s: values from after the reset", what));
+      for (int k = 0; k < core_count; k++)
+        check(snap_status[k][21:18] === 4'b0000 && snap_stall[k] === 32'd0,
+              $sformatf("%s, after the reset: %s", what, status_text(k)));
+    end
+    check_after_exchange_reset($sformatf("first snapshot after the %s", what));
+    stalling = '0;
+    expect_column = '0;
+    expect_distance = '0;
+    stall_base = '{default: '0};
+    stall_base_time = snap_time;
+
+    // the cores post their positions again
+    for (int k = 0; k < CORES; k++) begin
+      void'(restart_reads(k));
+      core_paused[k] = 1'b0;
+      writer_hold[k] = 1'b0;
+    end
+    wait_all_writes(200, $sformatf("positions after the %s", what));
+    wait_core(0, 40);
+    raise_errors($sformatf("errors after the %s", what));
+    snap_check(3'b101, $sformatf("bit 2 after the %s", what));
+    snap_check(3'b001, $sformatf("after bit 2 after the %s", what));
+  endtask
+
+  task automatic run_snap_errors();
+    int captured, kept;
+    logic [31:0] value;
+    test_name = "snap_errors";
+
+    // every core at the base row, no error, counters at zero
+    wait_all_writes(400, "writes before the SNAP bit 2 checks");
+    snap_base_row = 0;
+    for (int k = 0; k < CORES; k++)
+      if (last_position[k] > snap_base_row) snap_base_row = last_position[k];
+    for (int k = 0; k < CORES; k++) push_position(k, snap_base_row, (snap_base_row + k) % 16);
+    wait_all_writes(200, "base positions");
+    wait_core(0, 40);
+    clear_errors();
+    expect_column = '0;
+    expect_distance = '0;
+    note($sformatf("SNAP bit 2, from base row %0d", snap_base_row));
+
+    // core 0 stalls for a while and keeps its count, core 3 stalls from here on
+    push_write(0, 1, snap_base_row + 4, 0);
+    wait_core(0, 300);
+    push_position(1, snap_base_row + 1, (snap_base_row + 2) % 16);
+    wait_writes(1, 200, "position of core 1");
+    push_write(3, 0, snap_base_row + 4, 0);
+    wait_core(3, 100);
+    snapshot(1'b0);
+    stall_base = snap_stall;
+    stall_base_time = snap_time;
+    stalling = 4'b1000;
+    check(snap_stall[0] > 200 && snap_stall[3] > 50,
+          $sformatf("stall counters %0d and %0d after the stalls of cores 0 and 3", snap_stall[0], snap_stall[3]));
+    check_error_flags("stalls", '0, '0);
+    wait_xclk(200);
+    snap_check(3'b001, "stall of core 3");
+    note($sformatf("core 0 stalled %0d cycles, core 3 stalls on", snap_stall[0]));
+
+    // bit 2 alone
+    raise_errors("errors before bit 2");
+    snap_check(3'b001, "errors before bit 2");
+    snap_check(3'b101, "snapshot with bit 2");
+    snap_check(3'b001, "after bit 2");
+    wait_xclk(300);
+    snap_check(3'b001, "later after bit 2");
+    note("bit 2 cleared every sticky error, the stall counters went on");
+
+    // bit 2 without bit 0, and with bit 0 on a lane other than 0
+    raise_errors("errors before bit 2 without bit 0");
+    snap_check(3'b001, "errors before bit 2 without bit 0");
+    ahb_write(SNAP, {29'($urandom), 3'b100});
+    ahb_expect(SNAP, '1, '0, "SNAP after a write of 4");
+    ahb_write(SNAP, {29'($urandom), 3'b110});
+    ahb_expect(SNAP, '1, '0, "SNAP after a write of 6");
+    ahb_narrow(SNAP + 8'd1, 3'd0, 1'b1, 32'h0000_0505, value);
+    ahb_expect(SNAP, '1, '0, "SNAP after a byte write of 5 to lane 1");
+    wait_xclk(100);
+    for (int k = 0; k < CORES; k++) begin
+      ahb_expect(STATUS + 8'(4 * k), '1, snap_status[k], $sformatf("STATUS_%0d after SNAP writes without bit 0", k));
+      ahb_expect(STALL + 8'(4 * k), '1, snap_stall[k], $sformatf("STALL_%0d after SNAP writes without bit 0", k));
+    end
+    snap_check(3'b001, "after bit 2 without bit 0");
+    note("bit 2 without bit 0 took no snapshot and cleared nothing");
+
+    // bits 1 and 2 written while the snapshot is busy
+    snapshot_pair(3'b001, 3'b111, "write of 7 while busy");
+    snap_check(3'b001, "after a write of 7 while busy");
+    snapshot_pair(3'b101, 3'b011, "write of 3 while busy");
+    snap_check(3'b001, "after a write of 3 while busy");
+    raise_errors("errors before a write of 5 while busy");
+    snapshot_pair(3'b001, 3'b101, "write of 5 while busy");
+    snap_check(3'b001, "after a write of 5 while busy");
+    snap_check(3'b101, "clear after the writes while busy");
+    note("SNAP writes while busy cleared nothing");
+
+    // back-to-back snapshots
+    raise_errors("errors before 5 then 1");
+    snapshot_back_to_back(3'b101, 3'b001, "5 then 1");
+    raise_errors("errors before 1 then 5");
+    snapshot_back_to_back(3'b001, 3'b101, "1 then 5");
+    snap_check(3'b001, "after 1 then 5");
+    raise_errors("errors before 5 then 5");
+    snapshot_back_to_back(3'b101, 3'b101, "5 then 5");
+    snap_check(3'b001, "after 5 then 5");
+    note("back-to-back snapshots cleared by their own bit 2 only");
+
+    // an error event at the capture
+    capture_sweep(13, captured, kept);
+    note($sformatf("column error released before the capture %0d times, at or after it %0d times", captured, kept));
+    check(captured > 0 && kept > 0, "the releases did not straddle the capture");
+
+    // a distance held over the clear stays flagged, and clears once the pair is near again
+    push_position(0, snap_base_row + 62, (snap_base_row + 62) % 16);
+    wait_writes(0, 200, "position of core 0 at 61 rows ahead");
+    wait_core(0, 40);
+    expect_distance = far_pairs();
+    check(expect_distance == 4'b0011, "cores 0 and 1 not 61 rows apart");
+    snap_check(3'b001, "distance 61");
+    snap_check(3'b101, "bit 2 with distance 61");
+    snap_check(3'b001, "after bit 2 with distance 61");
+    push_position(1, snap_base_row + 10, (snap_base_row + 11) % 16);
+    wait_writes(1, 200, "position of core 1 at 52 rows behind");
+    wait_core(1, 40);
+    snap_check(3'b001, "distance 52, flag held");
+    snap_check(3'b101, "bit 2 with distance 52");
+    snap_check(3'b001, "after bit 2 with distance 52");
+    note("distance error held while the pair is far, cleared by bit 2 once near");
+
+    // frst_n during a snapshot with bit 2: the stall counters must survive whatever the errors do
+    raise_errors("errors before frst_n");
+    fabric_reset_in_snapshot(3'b101, 3'b001);
+    if (snap_status[1][19]) begin
+      note("the snapshot cut by frst_n left the errors");
+    end else begin
+      note("the snapshot cut by frst_n cleared the errors");
+      follow_clears(2'b01);
+    end
+    check_error_flags("first snapshot after frst_n", expect_distance, expect_column);
+    check_stall_counters("first snapshot after frst_n");
+    ahb_expect(GEOM_SIZE, 32'h3FFF, 32'h1E44, "GEOM_SIZE after frst_n");
+    snap_check(3'b001, "second snapshot after frst_n");
+    snap_check(3'b101, "bit 2 after frst_n");
+    snap_check(3'b001, "after bit 2 after frst_n");
+
+    // frst_n just after a SNAP write of 1, at exchange phases on both sides of the capture
+    raise_errors("errors before frst_n after a write of 1");
+    snap_check(3'b001, "errors before frst_n after a write of 1");
+    fabric_reset_no_clear(0.0, 0.026, "frst_n after a write of 1, exchange edge just ahead");
+    fabric_reset_no_clear(0.3, 0.5, "frst_n after a write of 1, exchange edge half a cycle ahead");
+    snap_check(3'b101, "bit 2 after frst_n after writes of 1");
+    note("frst_n after SNAP writes of 1 cleared nothing");
+
+    // bits 1 and 2 together act as bit 1
+    raise_errors("errors before 7");
+    snap_check(3'b111, "snapshot with bits 1 and 2");
+    snap_check(3'b001, "after bits 1 and 2");
+    note("bits 1 and 2 cleared the errors and the stall counters");
+
+    // xrst_n during a snapshot with bit 2, the SNAP write just ahead of the reset and inside it
+    exchange_reset_in_snapshot(-1);
+    exchange_reset_in_snapshot(40);
+    note("bit 2 around frst_n and xrst_n");
+  endtask
+
   // Main
 
   initial begin
@@ -3669,7 +4190,8 @@ module rxb_tb;
       "hold":        begin watchdog_ns = 40000.0; run_hold(); end
       "align":       begin watchdog_ns = 20000.0; run_align(); end
       "edges":       begin watchdog_ns = 20000.0; run_edges(); end
-      "registers":   begin watchdog_ns = 20000.0; run_registers(); end
+      "registers":   begin watchdog_ns = 70000.0; run_registers(); run_snap_errors(); end
+      "snap_errors": begin watchdog_ns = 50000.0; run_snap_errors(); end
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
