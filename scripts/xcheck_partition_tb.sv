// Four-state run of the partition: no control output is unknown once the reset has been applied
`timescale 1ns/1ps
module xcheck_partition_tb;

  localparam int RESET_CYCLES = 36;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        dispatch_valid = 1'b0;
  logic [47:0] dispatch_index = '0;
  logic        result_hold = 1'b0;
  logic        table_write = 1'b0;
  logic        table_read = 1'b0;
  logic [9:0]  table_address = '0;
  logic [63:0] table_write_data = '0;
  logic        credit_return;
  logic        result_valid;
  logic [63:0] result_data;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        status_idle;
  logic [3:0]  scan_out;

  // The speed grade's core period (+period_ns), which every run must give
  realtime core_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $error("XCHECK FAIL: no core period, give +period_ns");
      $finish;
    end
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  ess_partition dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .dispatch_valid   (dispatch_valid),
    .dispatch_index   (dispatch_index),
    .credit_return    (credit_return),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_hold      (result_hold),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .status_idle      (status_idle),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // Control outputs at every edge once checking starts
  bit checking = 0;
  int checked = 0;
  int unknown = 0;
  int credits = 4;
  int results = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown({credit_return, result_valid, table_read_valid, status_idle})) begin
        if (unknown < 5)
          $display("xcheck: %t credit_return %b result_valid %b table_read_valid %b status_idle %b", $realtime,
                   credit_return, result_valid, table_read_valid, status_idle);
        unknown++;
      end
      results += result_valid === 1'b1;
      credits += credit_return === 1'b1;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset(int length);
    checking = 0;
    rst_core_n = 1'b0;
    dispatch_valid = 1'b0;
    cycles(length);
    rst_core_n = 1'b1;
    credits = 4;
    checking = 1;
  endtask

  // Indices one a cycle while credits last; a credit comes back with each block start
  task automatic dispatch(int count);
    while (count > 0) begin
      @(negedge clk_core);
      dispatch_valid = credits > 0;
      dispatch_index = {$urandom, $urandom};
      if (dispatch_valid) begin
        credits--;
        count--;
      end
    end
    @(negedge clk_core);
    dispatch_valid = 1'b0;
  endtask

  initial begin
    #100us;
    $error("xcheck: watchdog after %t", $realtime);
    $finish;
  end

  logic [63:0] table_words [0:1023];

  initial begin
    string table_file;
    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("table=%s", table_file))
      table_file = "tests/cases/table_e280.hex";
    $readmemh(table_file, table_words);

    // Reset from an unknown state, then the table
    reset(RESET_CYCLES);
    for (int address = 0; address < 1024; address++) begin
      @(negedge clk_core);
      table_write = 1'b1;
      table_address = address;
      table_write_data = table_words[address];
    end
    @(negedge clk_core);
    table_write = 1'b0;
    for (int address = 0; address < 8; address++) begin
      @(negedge clk_core);
      table_read = 1'b1;
      table_address = 10'(address * 129);
    end
    @(negedge clk_core);
    table_read = 1'b0;
    cycles(8);

    // Blocks, a hold in flight, and a reset in mid-traffic
    dispatch(12);
    cycles(40);
    result_hold = 1'b1;
    cycles(6);
    result_hold = 1'b0;
    dispatch(6);
    cycles(60);
    reset(RESET_CYCLES);
    dispatch(8);
    cycles(200);

    $display("xcheck: %0d edges checked, %0d with an unknown control output, %0d results", checked, unknown,
             results);
    if (unknown != 0 || results == 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
