// Scan shift through every chain of the top netlist, the partitions' chains included
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 36;
  localparam realtime PERIOD = 10ns;
  // Every flop's state is read on this many edges, from the one that fills the longest chain
  localparam int CHECKS = 32;

  // Both shift clocks in phase at the shift period
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         payload_ready;
  logic         fec_valid;
  logic [127:0] fec_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  always #(PERIOD / 2) clk_core = !clk_core;
  always #(PERIOD / 2) clk_fabric = !clk_fabric;

  // test_mode takes the resets past their synchronizers; the tester holds them released
  ess_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .payload_valid (1'b0),
    .payload_data  (128'd0),
    .payload_ready (payload_ready),
    .fec_valid     (fec_valid),
    .fec_data      (fec_data),
    .fec_ready     (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Ports, lengths, inversions and flop probes of the chains under test, the partitions' included
  scan_chain_map chains ();

  // Scan pins of the partitions, to tell that each chain reaches its partition's own
  logic [3:0] partition_in [8];
  logic [3:0] partition_out [8];
  assign partition_in[0] = dut.u_partition_0.scan_in;
  assign partition_in[1] = dut.u_partition_1.scan_in;
  assign partition_in[2] = dut.u_partition_2.scan_in;
  assign partition_in[3] = dut.u_partition_3.scan_in;
  assign partition_in[4] = dut.u_partition_4.scan_in;
  assign partition_in[5] = dut.u_partition_5.scan_in;
  assign partition_in[6] = dut.u_partition_6.scan_in;
  assign partition_in[7] = dut.u_partition_7.scan_in;
  assign partition_out[0] = dut.u_partition_0.scan_out;
  assign partition_out[1] = dut.u_partition_1.scan_out;
  assign partition_out[2] = dut.u_partition_2.scan_out;
  assign partition_out[3] = dut.u_partition_3.scan_out;
  assign partition_out[4] = dut.u_partition_4.scan_out;
  assign partition_out[5] = dut.u_partition_5.scan_out;
  assign partition_out[6] = dut.u_partition_6.scan_out;
  assign partition_out[7] = dut.u_partition_7.scan_out;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int miswired [CHAINS];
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

      for (int chain = 0; chain < CHAINS; chain++) begin
        int place;
        place = chains.PLACE[chain];
        if (place >= 0 &&
            ((partition_in[place][chains.PLACE_IN[chain]] ^ chains.PLACE_IN_INVERSION[chain]) !==
             scan_in[chains.SCAN_IN[chain]] ||
             (partition_out[place][chains.PLACE_OUT[chain]] ^ chains.PLACE_OUT_INVERSION[chain]) !==
             scan_out[chains.SCAN_OUT[chain]])) begin
          if (miswired[chain] == 0)
            $display("scan: chain %0d cycle %0d: not on scan bit %0d of u_partition_%0d", chain, cycle,
                     chains.PLACE_IN[chain], place);
          miswired[chain]++;
        end
      end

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
    $display("scan: %0d cycles with a partition pin off its scan bit", miswired.sum());
    if (mismatches.sum() != 0 || wrong.sum() != 0 || miswired.sum() != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
