// Gray FIFO unit test

module rxb_gray_fifo_check #(
  parameter int DEPTH = 10,
  parameter int WORDS = 3000
) (
  output bit done,
  output int errors
);

  localparam int WIDTH = 16;
  localparam int FIRST = 16 - DEPTH;
  localparam int LAST = 15 + DEPTH;

  real write_period = 0.84175;
  real read_period = 0.90909;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic wrst = 1'b1;
  logic rrst = 1'b1;
  logic push = 1'b0;
  logic pop = 1'b0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;
  logic [4:0] w_read_index;
  logic [4:0] w_count;
  logic r_empty;

  rxb_gray_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .scan_en(1'b0),
    .wclk(wclk), .wrst(wrst), .push(push), .wdata(wdata), .w_read_index(w_read_index), .w_count(w_count),
    .rclk(rclk), .rrst(rrst), .pop(pop), .rdata(rdata), .r_empty(r_empty)
  );

  initial forever #(write_period / 2.0) wclk = ~wclk;

  initial begin
    #(0.137 * DEPTH);
    forever #(read_period / 2.0) rclk = ~rclk;
  end

  int pushed = 0;
  int popped = 0;
  int steps = 0;
  int wraps = 0;
  bit one_step = 1'b1;
  int last_index = FIRST;
  int push_percent = 95;
  int pop_percent = 95;

  function automatic void fail(string text);
    errors++;
    $display("[%0.1f ns] depth %0d: ERROR %s", $realtime, DEPTH, text);
  endfunction

  function automatic logic [4:0] gray(int index);
    return 5'(index ^ (index >> 1));
  endfunction

  // Write side
  always @(posedge wclk) begin
    if (!wrst) begin
      int index;
      index = int'(w_read_index);
      if (index < FIRST || index > LAST)
        fail($sformatf("synchronized read index %0d outside %0d..%0d", index, FIRST, LAST));
      if (index != last_index) begin
        int distance;
        distance = (index - last_index + 2 * DEPTH) % (2 * DEPTH);
        if (one_step && $countones(gray(index) ^ gray(last_index)) != 1)
          fail($sformatf("synchronized read pointer went %05b -> %05b", gray(last_index), gray(index)));
        if (distance > 2)
          fail($sformatf("synchronized read index went %0d -> %0d", last_index, index));
        if (index < last_index) wraps++;
        steps += distance;
        last_index = index;
      end
      if (int'(w_count) > DEPTH) fail($sformatf("write count %0d above the depth", w_count));
      if (pushed - popped > int'(w_count))
        fail($sformatf("write count %0d below the %0d entries held", w_count, pushed - popped));
      if (push) pushed++;
    end
    #(0.1);
    push = 1'b0;
    wdata = WIDTH'($urandom);
    if (!wrst && pushed < WORDS && int'(w_count) < DEPTH && ($urandom % 100) < push_percent) begin
      push = 1'b1;
      wdata = WIDTH'(pushed * 7 + 3);
    end
  end

  // Read side
  always @(posedge rclk) begin
    if (!rrst) begin
      if (!r_empty && pushed - popped < 1) fail("read side not empty with nothing written");
      if (pop) begin
        if (rdata !== WIDTH'(popped * 7 + 3))
          fail($sformatf("word %0d reads %0d, expected %0d", popped, rdata, WIDTH'(popped * 7 + 3)));
        popped++;
      end
    end
    #(0.1);
    pop = !rrst && !r_empty && ($urandom % 100) < pop_percent;
  end

  // Phases
  initial begin
    errors = 0;
    done = 1'b0;
    #(5.0);
    wrst = 1'b0;
    #(1.3);
    rrst = 1'b0;
    if (int'(w_read_index) != FIRST) fail($sformatf("read index %0d after reset", w_read_index));
    if (w_count != 0 || !r_empty) fail("FIFO not empty after reset");

    // writer faster, so every read step is seen on its own
    wait (pushed >= WORDS / 3);
    $display("[%0.1f ns] depth %0d: %0d words, %0d pointer steps seen one by one, %0d wraps", $realtime, DEPTH,
             popped, steps, wraps);

    // reader faster, so the synchronized index may pass two steps between samples
    one_step = 1'b0;
    write_period = 0.90909;
    read_period = 0.84175;
    wait (pushed >= 2 * WORDS / 3);
    $display("[%0.1f ns] depth %0d: %0d words with the reader faster, %0d wraps", $realtime, DEPTH, popped, wraps);

    // slow reader keeps the FIFO full, then drains it
    write_period = 0.84175;
    read_period = 2.1;
    pop_percent = 40;
    repeat (10) @(posedge wclk);
    one_step = 1'b1;
    wait (pushed >= WORDS);
    pop_percent = 100;
    wait (popped == WORDS);
    repeat (8) @(posedge wclk);
    if (w_count != 0) fail($sformatf("write count %0d after draining", w_count));
    if (!r_empty) fail("read side not empty after draining");
    $display("[%0.1f ns] depth %0d: %0d words through, %0d pointer steps, %0d wraps, %0d errors", $realtime,
             DEPTH, popped, steps, wraps, errors);
    if (wraps < WORDS / (2 * DEPTH) - 1) fail($sformatf("only %0d wraps seen", wraps));
    done = 1'b1;
  end

endmodule

module rxb_gray_fifo_tb;

  bit done [3];
  int errors [3];
  int passed;

  rxb_gray_fifo_check #(.DEPTH(8)) depth_8 (.done(done[0]), .errors(errors[0]));
  rxb_gray_fifo_check #(.DEPTH(10)) depth_10 (.done(done[1]), .errors(errors[1]));
  rxb_gray_fifo_check #(.DEPTH(12)) depth_12 (.done(done[2]), .errors(errors[2]));

  initial begin
    fork
      wait (done[0] && done[1] && done[2]);
      #(40000.0);
    join_any
    if (!(done[0] && done[1] && done[2])) $display("ERROR watchdog expired");
    passed = 0;
    for (int i = 0; i < 3; i++)
      if (done[i] && errors[i] == 0) passed++;
    $display("%0d passed, %0d failed", passed, 3 - passed);
    $finish;
  end

endmodule
