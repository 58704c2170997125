// Read round trip seen at the partition ports

module round_trip_probe;

  localparam int CORES = 4;
  localparam int LIMIT = 16;

  rxb_tb bench ();

  logic xclk;
  assign xclk = bench.dut.partition0.xclk;

  // Gap ports of every partition, side 0 west (wb_) and side 1 east (eb_)
  logic         wr_valid [CORES][2];
  logic [1:0]   wr_bank [CORES][2];
  logic [7:0]   wr_row [CORES][2];
  logic [119:0] wr_data [CORES][2];
  logic [2:0]   wr_ready [CORES][2];
  logic         rd_valid [CORES][2];
  logic [1:0]   rd_bank [CORES][2];
  logic [7:0]   rd_row [CORES][2];
  logic [119:0] rd_data [CORES][2];

`define GAP_PORTS(k) \
  assign wr_valid[k][0] = bench.dut.partition``k.wb_wr_valid; \
  assign wr_bank[k][0] = bench.dut.partition``k.wb_wr_bank; \
  assign wr_row[k][0] = bench.dut.partition``k.wb_wr_row; \
  assign wr_data[k][0] = bench.dut.partition``k.wb_wr_data; \
  assign wr_ready[k][0] = bench.dut.partition``k.wb_wr_ready; \
  assign rd_valid[k][0] = bench.dut.partition``k.wb_rd_valid; \
  assign rd_bank[k][0] = bench.dut.partition``k.wb_rd_bank; \
  assign rd_row[k][0] = bench.dut.partition``k.wb_rd_row; \
  assign rd_data[k][0] = bench.dut.partition``k.wb_rd_data; \
  assign wr_valid[k][1] = bench.dut.partition``k.eb_wr_valid; \
  assign wr_bank[k][1] = bench.dut.partition``k.eb_wr_bank; \
  assign wr_row[k][1] = bench.dut.partition``k.eb_wr_row; \
  assign wr_data[k][1] = bench.dut.partition``k.eb_wr_data; \
  assign wr_ready[k][1] = bench.dut.partition``k.eb_wr_ready; \
  assign rd_valid[k][1] = bench.dut.partition``k.eb_rd_valid; \
  assign rd_bank[k][1] = bench.dut.partition``k.eb_rd_bank; \
  assign rd_row[k][1] = bench.dut.partition``k.eb_rd_row; \
  assign rd_data[k][1] = bench.dut.partition``k.eb_rd_data;

  `GAP_PORTS(0)
  `GAP_PORTS(1)
  `GAP_PORTS(2)
  `GAP_PORTS(3)

  // Words written into each side, keyed by writer, gap, bank and row
  logic [119:0] written [int];

  // Reads in flight: launch edge, reader, gap and the word expected
  typedef struct {
    int           launch;
    int           reader;
    int           gap;
    logic [119:0] expected;
  } read_t;

  read_t pending [$];
  int edge_count = 0;
  int reads = 0;
  int longest = -1;
  int shortest = 1000;
  int ambiguous = 0;
  int unmatched = 0;
  int unwritten = 0;

  // A reader's west gap reads what its west neighbor wrote through its east
  // gap, and the other way round.
  function automatic int side_key(int writer, int gap, logic [1:0] bank, logic [7:0] row);
    return ((writer * 2 + gap) * 4 + int'(bank)) * 256 + int'(row);
  endfunction

  read_t still [$];

  always @(posedge xclk) begin
    still.delete();
    edge_count++;

    // record every write the top takes
    for (int k = 0; k < CORES; k++) begin
      for (int g = 0; g < 2; g++) begin
        if (wr_valid[k][g] === 1'b1 && wr_bank[k][g] != 2'd3 && wr_ready[k][g][wr_bank[k][g]] === 1'b1)
          written[side_key(k, g, wr_bank[k][g], wr_row[k][g])] = wr_data[k][g];
      end
    end

    // match data at the input registers of earlier reads
    foreach (pending[i]) begin
      if (rd_data[pending[i].reader][pending[i].gap] === pending[i].expected) begin
        int trip;
        trip = edge_count - pending[i].launch;
        reads++;
        if (trip > longest) longest = trip;
        if (trip < shortest) shortest = trip;
      end else if (edge_count - pending[i].launch > LIMIT) begin
        unmatched++;
        $display("round trip: partition %0d gap %0d read from edge %0d not returned in %0d edges",
                 pending[i].reader, pending[i].gap, pending[i].launch, LIMIT);
      end else begin
        still.push_back(pending[i]);
      end
    end
    pending = still;

    // take new requests; the register has held them since the previous edge
    for (int k = 0; k < CORES; k++) begin
      for (int g = 0; g < 2; g++) begin
        if (rd_valid[k][g] === 1'b1) begin
          int writer;
          int key;
          read_t entry;
          writer = (g == 0) ? k - 1 : k + 1;
          key = side_key(writer, 1 - g, rd_bank[k][g], rd_row[k][g]);
          if (writer < 0 || writer >= CORES || !written.exists(key)) begin
            unwritten++;
          end else if (rd_data[k][g] === written[key]) begin
            ambiguous++;
          end else begin
            entry.launch = edge_count - 1;
            entry.reader = k;
            entry.gap = g;
            entry.expected = written[key];
            pending.push_back(entry);
          end
        end
      end
    end
  end

  final begin
    $display("ROUND_TRIP reads %0d longest %0d shortest %0d ambiguous %0d unmatched %0d unwritten %0d pending %0d",
             reads, longest, shortest, ambiguous, unmatched, unwritten, pending.size());
  end

endmodule
