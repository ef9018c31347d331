// Scan shift through every chain of the partition netlist at the shift period
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 10ns;

  logic        clk_core = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        credit_return;
  logic        result_valid;
  logic [63:0] result_data;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        status_idle;

  always #(PERIOD / 2) clk_core = !clk_core;

  // Functional inputs held; scan_en also opens every clock gate
  ess_partition dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .dispatch_valid   (1'b0),
    .dispatch_index   (48'd0),
    .credit_return    (credit_return),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_hold      (1'b0),
    .table_write      (1'b0),
    .table_read       (1'b0),
    .table_address    (10'd0),
    .table_write_data (64'd0),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .status_idle      (status_idle),
    .scan_en          (1'b1),
    .test_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    $timeformat(-9, 0, " ns", 6);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no +length%0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Every flop is loaded and then unloaded once: twice the longest chain
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back($urandom_range(0, 1));
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk_core);
      @(negedge clk_core);

      // SDFH has only QN, so a bit leaves a chain of odd length inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain] + 1;
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][first] ^ length[chain][0])) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][first] ^ length[chain][0]);
            mismatches[chain]++;
          end
        end
      end
    end

    $display("scan: %0d shift cycles of %0t", cycles, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
    if (mismatches.sum() != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
