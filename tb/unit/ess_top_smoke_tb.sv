`timescale 1ns/1ps

// Smoke test of ess_top: table load and read-back over AHB, blocks end to end against the
// model's vectors under several fec_ready patterns, ERROR responses, and one reset of each
// domain with an access in the first cycle after it
module ess_top_smoke_tb;

  // Clocks, asynchronous to each other
  real period_ns;
  real fabric_period_ns;
  logic clk_core;
  logic clk_fabric;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    fabric_period_ns = 2.0 * period_ns;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #0.37;
    forever #(fabric_period_ns / 2.0 + 0.0013) clk_fabric = !clk_fabric;
  end

  // Device under test
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         payload_valid;
  logic         payload_ready;
  logic [127:0] payload_data;
  logic         fec_valid;
  logic         fec_ready;
  logic [127:0] fec_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [35:0]  scan_out;

  // One slave on the bus
  assign hready = hreadyout;

  ess_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .payload_valid (payload_valid),
    .payload_ready (payload_ready),
    .payload_data  (payload_data),
    .fec_valid     (fec_valid),
    .fec_ready     (fec_ready),
    .fec_data      (fec_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'd0),
    .hprot         (4'd3),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TOTAL_LO = 12'h008;
  localparam logic [11:0] TOTAL_HI = 12'h00C;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] TABLE_DATA_HI = 12'h018;

  // Test data from the reference model
  localparam int WORDS = 1024;
  localparam int MAX_VECTORS = 4096;

  logic [63:0]  table_words [WORDS];
  logic [111:0] vectors [MAX_VECTORS];
  logic [48:0]  total_word [1];

  int errors;
  int core_cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // AHB master, one transfer at a time
  int last_waits;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error);
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do
      @(posedge clk_fabric);
    while (!hready);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    last_waits = 0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      last_waits++;
      @(posedge clk_fabric);
    end
    error = hresp;
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write 0x%03h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    if (error != expect_error)
      fail($sformatf("read 0x%03h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic wait_table_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ahb_read(STATUS, status, 1'b0);
      polls++;
      if (polls > 500) begin
        fail("TABLE_READY never rose");
        break;
      end
    end while (status[0] !== 1'b1);
  endtask

  // Payload driver: words of a stream of indices, 3 words per 8 indices
  logic [127:0] word_queue [$];
  int           valid_percent;

  task automatic queue_indices(input int first, input int count);
    logic [383:0] group;
    for (int base = first; base < first + count; base += 8) begin
      for (int i = 0; i < 8; i++)
        group[48 * i +: 48] = vectors[base + i][47:0];
      word_queue.push_back(group[127:0]);
      word_queue.push_back(group[255:128]);
      word_queue.push_back(group[383:256]);
    end
  endtask

  int payload_transfers;
  int first_transfer_cycle;

  always @(posedge clk_core) begin
    if (payload_valid && payload_ready) begin
      void'(word_queue.pop_front());
      if (payload_transfers == 0)
        first_transfer_cycle = core_cycle;
      payload_transfers++;
    end
    #0.1;
    if (word_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
      payload_valid = 1'b1;
      payload_data = word_queue[0];
    end else begin
      payload_valid = 1'b0;
      payload_data = 'x;
    end
  end

  // FEC monitor and ready patterns
  logic [127:0] beat_queue [$];
  int           ready_pattern;
  int           beats;

  task automatic expect_indices(input int first, input int count);
    for (int m = first; m < first + count; m += 2)
      beat_queue.push_back({vectors[m + 1][111:48], vectors[m][111:48]});
  endtask

  always @(posedge clk_core) begin
    if (fec_valid && fec_ready) begin
      if (beat_queue.size() == 0)
        fail("unexpected beat");
      else if (fec_data !== beat_queue[0])
        fail($sformatf("beat %0d: 0x%032h, expected 0x%032h", beats, fec_data, beat_queue[0]));
      if (beat_queue.size() > 0)
        void'(beat_queue.pop_front());
      beats++;
    end
    #0.1;
    case (ready_pattern)
      0: fec_ready = 1'b1;
      1: fec_ready = $urandom_range(1) == 1;
      2: fec_ready = core_cycle % 7 == 0;
      default: fec_ready = core_cycle % 2 == 0;
    endcase
  end

  // Result register to pins, with fec_ready high: the load cycle of each partition's
  // results, matched with the cycle the beat first shows on the pins
  int  load_cycle [8][$];
  int  latency_max;
  int  latency_min;
  bit  measuring;
  int  row_seen;
  bit  last_valid;
  bit  last_transfer;

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (dut.result_valid[p] && measuring)
        load_cycle[p].push_back(core_cycle - 1);
    end
    if (measuring && fec_valid && (!last_valid || last_transfer)) begin
      int loaded;
      if (load_cycle[2 * row_seen].size() == 0 || load_cycle[2 * row_seen + 1].size() == 0) begin
        fail("beat without a recorded result load");
      end else begin
        loaded = load_cycle[2 * row_seen].pop_front();
        void'(load_cycle[2 * row_seen + 1].pop_front());
        if (core_cycle - 1 - loaded > latency_max)
          latency_max = core_cycle - 1 - loaded;
        if (core_cycle - 1 - loaded < latency_min)
          latency_min = core_cycle - 1 - loaded;
      end
      row_seen = (row_seen + 1) % 4;
    end
    last_valid = fec_valid;
    last_transfer = fec_valid && fec_ready;
  end

  // Deepest collector FIFO and hold share, per stream
  int occupancy_max;
  int hold_cycles;
  int stream_cycles;

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (dut.u_collector.count[p] > occupancy_max)
        occupancy_max = dut.u_collector.count[p];
    end
    hold_cycles += dut.result_hold;
    stream_cycles++;
  end

  // Payload transfer to dispatch
  int first_dispatch_cycle;

  always @(posedge clk_core) begin
    if (|dut.dispatch_valid && first_dispatch_cycle < 0)
      first_dispatch_cycle = core_cycle - 1;
  end

  // Table access round trip in clk_core: bridge capture to acknowledge
  int capture_cycle;
  int write_round_trip;
  int read_round_trip;

  always @(posedge clk_core) begin
    if (dut.u_table_bridge.capture)
      capture_cycle = core_cycle;
    if (dut.u_table_bridge.acknowledge_q === 1'b0 && dut.u_table_bridge.busy_q && dut.u_table_bridge.reading_q === 1'b0
        && dut.u_table_bridge.wait_q == 2'd0)
      write_round_trip = core_cycle - capture_cycle;
    if (dut.u_table_bridge.busy_q && dut.u_table_bridge.reading_q === 1'b1 && |dut.u_table_bridge.read_valid)
      read_round_trip = core_cycle - capture_cycle;
  end

  // Run one stream of indices and wait until every beat is out
  task automatic run_stream(input int first, input int count, input int pattern, input int percent);
    int timeout;
    $display("stream of %0d indices from %0d, fec_ready pattern %0d, at %0t", count, first, pattern, $time);
    ready_pattern = pattern;
    valid_percent = percent;
    occupancy_max = 0;
    hold_cycles = 0;
    stream_cycles = 0;
    expect_indices(first, count);
    queue_indices(first, count);
    timeout = 0;
    while ((beat_queue.size() > 0 || word_queue.size() > 0) && timeout < 200 * count + 20000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (beat_queue.size() > 0)
      fail($sformatf("stream at %0d: %0d beats missing", first, beat_queue.size()));
    $display("  %0d cycles, hold high in %0d, deepest collector FIFO %0d", stream_cycles, hold_cycles, occupancy_max);
  endtask

  // Sequence
  logic [31:0] data;
  logic [31:0] data_hi;
  bit          error;
  int          table_write_waits_min;
  int          table_write_waits_max;
  int          table_read_waits;
  int          next_index;
  int          transfers_before;

  initial begin
    $readmemh("tests/cases/table_e280.hex", table_words);
    $readmemh("tests/cases/vectors_e280.hex", vectors);
    $readmemh("tests/cases/total_e280.hex", total_word);

    errors = 0;
    core_cycle = 0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    payload_valid = 1'b0;
    payload_data = 'x;
    fec_ready = 1'b1;
    ready_pattern = 0;
    valid_percent = 100;
    measuring = 1'b0;
    latency_max = 0;
    latency_min = 1000;
    row_seen = 0;
    first_dispatch_cycle = -1;
    payload_transfers = 0;

    // Both resets, then an access in the first fabric cycle after the fabric reset ends
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
    hsel = 1'b1;
    haddr = CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0002;
    last_waits = 0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      last_waits++;
      @(posedge clk_fabric);
    end
    if (hresp || last_waits > 3)
      fail($sformatf("access after the fabric reset: hresp %0d, %0d wait states", hresp, last_waits));
    $display("access in the first cycle after the fabric reset: %0d wait states", last_waits);
    ahb_read(CTRL, data, 1'b0);
    if (data !== 32'h0000_0002)
      fail($sformatf("CTRL read 0x%08h after the write in the first cycle", data));
    ahb_write(CTRL, 32'd0, 1'b0);

    // ERROR responses
    ahb_read(12'h01C, data, 1'b1);
    ahb_write(STATUS, 32'd1, 1'b1);
    ahb_read(12'h002, data, 1'b1);
    ahb_read(12'h100, data, 1'b1);
    ahb_transfer(1'b0, CTRL, 3'd0, 32'd0, data, error);
    if (!error)
      fail("byte read of CTRL not refused");

    // Table load over AHB, then TOTAL
    wait_table_ready();
    table_write_waits_min = 1000;
    table_write_waits_max = 0;
    for (int address = 0; address < WORDS; address++) begin
      ahb_write(TABLE_ADDR, address, 1'b0);
      ahb_write(TABLE_DATA_LO, table_words[address][31:0], 1'b0);
      ahb_write(TABLE_DATA_HI, table_words[address][63:32], 1'b0);
      if (last_waits < table_write_waits_min)
        table_write_waits_min = last_waits;
      if (last_waits > table_write_waits_max)
        table_write_waits_max = last_waits;
    end
    ahb_write(TABLE_DATA_HI, table_words[WORDS - 1][63:32], 1'b0);
    $display("table write right after another: %0d wait states", last_waits);
    ahb_write(TOTAL_LO, total_word[0][31:0], 1'b0);
    ahb_write(TOTAL_HI, {15'd0, total_word[0][48:32]}, 1'b0);
    ahb_read(TOTAL_HI, data, 1'b0);
    if (data !== {15'd0, total_word[0][48:32]})
      fail("TOTAL_HI read-back");
    $display("table write: %0d to %0d wait states, %0d clk_core cycles from capture to acknowledge", table_write_waits_min, table_write_waits_max, write_round_trip);

    // Read-back from several partitions
    for (int p = 0; p < 8; p++) begin
      int address;
      address = (p * 131 + 7) % WORDS;
      ahb_write(TABLE_ADDR, (p << 16) | address, 1'b0);
      ahb_read(TABLE_ADDR, data, 1'b0);
      if (data !== ((p << 16) | address))
        fail("TABLE_ADDR read-back");
      ahb_read(TABLE_DATA_LO, data, 1'b0);
      if (p == 0)
        table_read_waits = last_waits;
      ahb_read(TABLE_DATA_HI, data_hi, 1'b0);
      if ({data_hi, data} !== table_words[address])
        fail($sformatf("partition %0d word %0d read 0x%08h%08h", p, address, data_hi, data));
    end
    $display("table read: %0d wait states, %0d clk_core cycles from capture to read word", table_read_waits, read_round_trip);

    // Blocks end to end, fec_ready high, then random, one in seven and every other cycle
    ahb_write(CTRL, 32'd1, 1'b0);
    ahb_read(CTRL, data, 1'b0);
    if (data !== 32'd1)
      fail("CTRL read-back");
    ahb_write(TABLE_DATA_HI, 32'd0, 1'b1);
    measuring = 1'b1;
    run_stream(0, 512, 0, 100);
    measuring = 1'b0;
    $display("payload transfer to dispatch register: %0d cycles", first_dispatch_cycle - first_transfer_cycle);
    $display("result register to fec pins: %0d to %0d cycles", latency_min, latency_max);
    if (latency_max > 5)
      fail("result latency above 5 cycles");
    run_stream(512, 256, 1, 100);
    run_stream(768, 128, 2, 100);
    run_stream(896, 256, 3, 70);
    next_index = 1152;

    // A core reset in mid-traffic, with accesses while it is low and after it ends
    ready_pattern = 1;
    valid_percent = 100;
    expect_indices(next_index, 256);
    queue_indices(next_index, 256);
    repeat (300) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    #0.05;
    if (payload_ready !== 1'b0 || fec_valid !== 1'b0)
      fail("payload_ready or fec_valid high after the core reset asserted");
    word_queue.delete();
    beat_queue.delete();
    repeat (8) @(posedge clk_fabric);
    ahb_read(STATUS, data, 1'b0);
    if (data[1] !== 1'b1)
      fail("CORE_IN_RESET not set");
    ahb_write(TABLE_DATA_HI, 32'd0, 1'b1);
    #40;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    ahb_read(CTRL, data, 1'b0);
    if (data !== 32'd1)
      fail("ENABLE lost in the core reset");
    beat_queue.delete();
    repeat (40) @(posedge clk_core);
    ahb_read(STATUS, data, 1'b0);
    if (data[1] !== 1'b0)
      fail("CORE_IN_RESET still set");
    next_index += 256;
    run_stream(next_index, 256, 0, 100);
    next_index += 256;

    // A fabric reset alone clears ENABLE in mid-stream: the accepted pairs leave, the
    // gearbox keeps its leftover, and the rest of the stream follows once ENABLE is set
    // again, now against a lowered TOTAL for the sticky bad-index bit
    expect_indices(next_index, 64);
    queue_indices(next_index, 64);
    transfers_before = payload_transfers;
    repeat (6) @(posedge clk_core);
    rst_fabric_n = 1'b0;
    #50;
    @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
    repeat (300) @(posedge clk_core);
    if (beat_queue.size() != 32 - (payload_transfers - transfers_before) * 4 / 3)
      fail($sformatf("%0d words taken before the fabric reset, %0d beats still missing", payload_transfers - transfers_before, beat_queue.size()));
    ahb_read(CTRL, data, 1'b0);
    if (data !== 32'd0)
      fail("ENABLE not cleared by the fabric reset");
    wait_table_ready();
    ahb_write(TOTAL_LO, 32'd0, 1'b0);
    ahb_write(TOTAL_HI, 32'h0000_8000, 1'b0);
    ahb_read(STATUS, data, 1'b0);
    if (data[2] !== 1'b0)
      fail("BAD_INDEX set before any bad index");
    ahb_write(CTRL, 32'd1, 1'b0);
    run_stream(next_index, 0, 0, 100);
    ahb_read(STATUS, data, 1'b0);
    if (data[2] !== 1'b1)
      fail("BAD_INDEX not set");
    ahb_write(CTRL, 32'd3, 1'b0);
    repeat (4) ahb_read(STATUS, data, 1'b0);
    if (data[2] !== 1'b0)
      fail("BAD_INDEX not cleared");
    ahb_write(CTRL, 32'd0, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
