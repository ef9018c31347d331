// Scan shift through every chain of the top netlist, the partitions' chains included
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 36;
  localparam realtime PERIOD = 10ns;

  // Both shift clocks in phase at the shift period
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Scan pins of the partitions, to tell that bits 4p+3:4p reach partition p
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

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int miswired [CHAINS];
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

      for (int chain = 0; chain < 32; chain++) begin
        if (partition_in[chain / 4][chain % 4] !== scan_in[chain] ||
            partition_out[chain / 4][chain % 4] !== scan_out[chain]) begin
          if (miswired[chain] == 0)
            $display("scan: chain %0d cycle %0d: not on scan bit %0d of u_partition_%0d", chain, cycle, chain % 4,
                     chain / 4);
          miswired[chain]++;
        end
      end

      // Every chain flop is an SDFH with QN only, so a chain of odd length inverts.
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
    $display("scan: %0d cycles with a partition pin off its scan bit", miswired.sum());
    if (mismatches.sum() != 0 || miswired.sum() != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
