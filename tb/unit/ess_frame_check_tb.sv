`timescale 1ns/1ps

// Frame check of the top's RTL: wraps the top-level testbench and follows, inside the design,
// the invariants that the stream start of release 1.3 rests on (plan, section "Stream start
// and frame slot"). The testbench judges the pins; this wrapper looks at the registers.
//  * The dispatcher's frame slot equals the slot that row 0's partitions reach at the next
//    edge, and row r's partitions run r slots behind row 0's, in every cycle in which the
//    dispatcher and the partition are out of reset.
//  * Every pair reaches a partition's port register in slot 3 of its frame.
//  * No collector FIFO holds more than two blocks.
// The counts are printed as one FRAME CHECK line; any miss is an error.
module ess_frame_check_tb;

  ess_tb bench ();

  int slot_cycles = 0;
  int slot_misses = 0;
  int dispatches = 0;
  int dispatch_misses = 0;
  int fifo_peak = 0;

  function automatic void miss(input string what);
    if (slot_misses + dispatch_misses <= 5)
      $display("FRAME CHECK miss at %0.3f ns: %s", $realtime, what);
  endfunction

  // One partition of row ROW: slot relation and dispatch slot
  `define ESS_FRAME_PARTITION(P, ROW) \
    always @(posedge bench.clk_core) begin \
      if (bench.dut.u_dispatcher.reset === 1'b0 && bench.dut.u_partition_``P.reset_q === 1'b0) begin \
        slot_cycles++; \
        if (bench.dut.u_dispatcher.frame_slot_q !== 2'(bench.dut.u_partition_``P.slot + 2'd``ROW + \
                                                    2'(!bench.dut.u_partition_``P.hold_q))) begin \
          slot_misses++; \
          miss($sformatf("partition %0d in slot %0d, dispatcher's frame slot %0d", P, \
                         bench.dut.u_partition_``P.slot, bench.dut.u_dispatcher.frame_slot_q)); \
        end \
        if (bench.dut.u_partition_``P.dispatch_valid_q === 1'b1 && bench.dut.u_partition_``P.hold_q === 1'b0) begin \
          dispatches++; \
          if (bench.dut.u_partition_``P.slot !== 2'd3) begin \
            dispatch_misses++; \
            miss($sformatf("partition %0d took a pair in slot %0d", P, bench.dut.u_partition_``P.slot)); \
          end \
        end \
      end \
    end

  `ESS_FRAME_PARTITION(0, 0)
  `ESS_FRAME_PARTITION(1, 0)
  `ESS_FRAME_PARTITION(2, 1)
  `ESS_FRAME_PARTITION(3, 1)
  `ESS_FRAME_PARTITION(4, 2)
  `ESS_FRAME_PARTITION(5, 2)
  `ESS_FRAME_PARTITION(6, 3)
  `ESS_FRAME_PARTITION(7, 3)

  always @(posedge bench.clk_core) begin
    if (bench.dut.u_collector.reset === 1'b0)
      for (int partition = 0; partition < 8; partition++)
        if (int'(bench.dut.u_collector.count[partition]) > fifo_peak)
          fifo_peak = int'(bench.dut.u_collector.count[partition]);
  end

  final begin
    $display("FRAME CHECK cycles %0d slot misses %0d dispatches %0d dispatch misses %0d fifo peak %0d",
             slot_cycles, slot_misses, dispatches, dispatch_misses, fifo_peak);
    if (slot_misses != 0 || dispatch_misses != 0 || fifo_peak > 2)
      $error("FRAME CHECK failed");
  end

endmodule
