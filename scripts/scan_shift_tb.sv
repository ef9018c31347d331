// Scan shift through every chain of the partition netlist at the shift period
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 10ns;
  // Every flop's state is read on this many edges, from the one that fills the longest chain
  localparam int CHECKS = 32;

  logic        clk_core = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Ports, lengths, inversions and flop probes of the chains under test
  scan_chain_map chains ();

  int compared [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    $timeformat(-9, 0, " ns", 6);
    if (chains.CHAINS != CHAINS)
      $fatal(1, "scan: %0d chains in the map, %0d scan ports", chains.CHAINS, CHAINS);
    longest = chains.LONGEST;
    scan_en = chains.SHIFT_SCAN_EN;
    test_mode = chains.SHIFT_TEST_MODE;

    // Every flop is loaded and then unloaded once: twice the longest chain
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back($urandom_range(0, 1));
        scan_in[chains.SCAN_IN[chain]] = sent[chain][cycle];
      end
      @(posedge clk_core);
      @(negedge clk_core);

      // The flop at position p holds the bit sent p edges before the last one.
      if (cycle >= longest - 1 && cycle < longest - 1 + CHECKS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < chains.LENGTH[chain]; position++) begin
            logic expected;
            expected = !(sent[chain][cycle - position] ^ chains.INVERSION[chain][position]);
            checked[chain]++;
            if (chains.qn[chain][position] !== expected) begin
              if (wrong[chain] < 3)
                $display("scan: chain %0d position %0d cycle %0d: QN %b, expected %b", chain, position + 1, cycle,
                         chains.qn[chain][position], expected);
              wrong[chain]++;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - chains.LENGTH[chain] + 1;
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chains.SCAN_OUT[chain]] !== (sent[chain][first] ^ chains.PARITY[chain])) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chains.SCAN_OUT[chain]], sent[chain][first] ^ chains.PARITY[chain]);
            mismatches[chain]++;
          end
        end
      end
    end

    $display("scan: %0d shift cycles of %0t, scan_en %b, test_mode %b", cycles, PERIOD, scan_en, test_mode);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches, %0d flop states checked, %0d wrong",
               chain, chains.LENGTH[chain], compared[chain], mismatches[chain], checked[chain], wrong[chain]);
    if (mismatches.sum() != 0 || wrong.sum() != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
