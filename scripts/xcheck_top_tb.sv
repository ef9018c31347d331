// Four-state run of the top: no control output is unknown once its reset has been applied
`timescale 1ns/1ps
module xcheck_top_tb;

  localparam realtime FABRIC_PERIOD = 2.222ns;
  localparam int RESET_CYCLES = 36;
  localparam int WAIT_LIMIT = 2000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TOTAL_LO = 12'h008;
  localparam logic [11:0] TOTAL_HI = 12'h00C;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] TABLE_DATA_HI = 12'h018;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         payload_valid = 1'b0;
  logic         payload_ready;
  logic [127:0] payload_data = '0;
  logic         fec_valid;
  logic         fec_ready = 1'b1;
  logic [127:0] fec_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [35:0]  scan_out;

  always #(FABRIC_PERIOD / 2) clk_fabric = !clk_fabric;

  // The speed grade's core period (+period_ns), which every run must give; the fabric keeps
  // 450 MHz in every grade
  realtime core_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $error("XCHECK FAIL: no core period, give +period_ns");
      $finish;
    end
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  // One slave on the bus, so HREADY is its own HREADYOUT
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
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // Control outputs of each clock once its reset has been applied
  bit core_checking = 0;
  bit fabric_checking = 0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;

  always @(posedge clk_core) begin
    if (core_checking) begin
      checked++;
      if ($isunknown({payload_ready, fec_valid})) begin
        if (unknown < 5)
          $display("xcheck: %t payload_ready %b fec_valid %b", $realtime, payload_ready, fec_valid);
        unknown++;
      end
      beats += fec_valid === 1'b1 && fec_ready;
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_checking) begin
      checked++;
      if ($isunknown({hreadyout, hresp})) begin
        if (unknown < 5)
          $display("xcheck: %t hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        unknown++;
      end
    end
  end

  // AHB-Lite transfer, address phase then data phase
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge clk_fabric);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk_fabric);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      $error("xcheck: AHB transfer at 0x%03h not finished after %0d cycles", address, WAIT_LIMIT);
    read_data = hrdata;
    error = hresp === 1'b1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb(1'b1, address, data, ignored, error);
  endtask

  // Table accesses are refused until TABLE_READY, which follows the reset by a few cycles
  task automatic wait_table_ready();
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < 100; poll++) begin
      ahb(1'b0, STATUS, 32'd0, status, error);
      if (status[0] === 1'b1)
        return;
    end
    $error("xcheck: TABLE_READY never set");
  endtask

  task automatic core_reset(int length);
    core_checking = 0;
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    core_checking = 1;
    repeat (length - 2) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Payload beats while the top takes them, with the FEC side stalling now and then
  task automatic stream(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk_core);
      if (payload_valid && payload_ready === 1'b1)
        sent++;
      payload_valid = sent < count;
      payload_data = {4{$urandom}};
      fec_ready = $urandom_range(0, 7) != 0;
    end
    payload_valid = 1'b0;
    fec_ready = 1'b1;
  endtask

  logic [63:0] table_words [0:1023];

  initial begin
    string table_file;
    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("table=%s", table_file))
      table_file = "tests/cases/table_e280.hex";
    $readmemh(table_file, table_words);

    // Both resets from an unknown state
    repeat (RESET_CYCLES) @(negedge clk_core);
    core_checking = 1;
    fabric_checking = 1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;

    // TOTAL and a few table words, then shaping
    wait_table_ready();
    write_register(TOTAL_LO, 32'h0000_0000);
    write_register(TOTAL_HI, 32'h0001_0000);
    for (int address = 0; address < 1024; address += 129) begin
      write_register(TABLE_ADDR, address);
      write_register(TABLE_DATA_LO, table_words[address][31:0]);
      write_register(TABLE_DATA_HI, table_words[address][63:32]);
    end
    write_register(CTRL, 32'd1);
    stream(48);
    repeat (200) @(negedge clk_core);

    // A core reset in mid-traffic, then traffic again
    fork
      stream(32);
      begin
        repeat (20) @(negedge clk_core);
        core_reset(RESET_CYCLES);
      end
    join
    stream(32);
    repeat (300) @(negedge clk_core);

    $display("xcheck: %0d edges checked, %0d with an unknown control output, %0d FEC beats", checked, unknown,
             beats);
    if (unknown != 0 || beats == 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
