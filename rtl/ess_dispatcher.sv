// Dispatcher at the spine centre. Pair m goes to row m mod 4, its first index to the west
// partition and its second to the east one, in one cycle and only when both hold a credit,
// the hold is low and the row's frame is in the dispatch slot. Each partition has four
// credits, and a credit_return pulse gives one back when it is counted, in the cycle whose
// starting edge the partition sampled the hold low. Every dispatched index is compared with
// TOTAL over the next two cycles for the sticky bad-index bit.
//
// Frame slot: every partition counts a frame of four cycles on its gated clock from its
// reset release, and row r is released r cycles after row 0, so row r's slot is row 0's
// minus r. frame_slot_q follows row 0's slot one cycle ahead: it is reset with the unit to
// the value that the spine reset's release order gives, and it stops in every cycle whose
// starting edge the partitions sample with the hold high, as their clocks do. A pair
// dispatched to row r in a cycle where frame_slot_q - r = 2 reaches the partition's port
// register in slot 3 and its FIFO head in slot 0 of the next frame, so the block starts in
// that frame whichever context is free, and its result leaves at a fixed cycle.
// slot_lead, the frame slot less the next row, tells the payload buffer when payload_ready may
// first rise, so that the first new pair of a stream is dispatched without waiting.
module ess_dispatcher (
  input  logic            clk,
  input  logic            reset,
  input  logic            pair_valid,
  input  logic [95:0]     pair_data,
  output logic            pair_pop,
  input  logic            hold,
  input  logic            hold_next,
  output logic [7:0]      dispatch_valid,
  output logic [47:0]     dispatch_index_west,
  output logic [47:0]     dispatch_index_east,
  input  logic [7:0]      credit_return,
  input  logic            total_load,
  input  logic [48:0]     total_value,
  input  logic            clear_bad,
  output logic            bad_index,
  output logic [1:0]      slot_lead,
  output logic            idle
);

  logic [1:0]      row_q;
  logic [1:0]      frame_slot_q;
  logic [1:0]      slot_lead_q;
  logic [7:0][2:0] credit_q;
  logic            allowed_q;
  logic [7:0]      returned_q;
  logic            hold_delayed_q;
  logic [7:0]      dispatch_valid_q;
  logic [47:0]     index_west_q;
  logic [47:0]     index_east_q;

  // Dispatch decision. Whether the next row may take a pair is registered a cycle ahead, so
  // the pop that steers the gearbox and the payload buffer comes straight from registers.
  logic [7:0] take;

  assign pair_pop = pair_valid & allowed_q;

  always_comb begin
    for (int partition = 0; partition < 8; partition++)
      take[partition] = pair_pop && row_q == 2'(partition / 2);
  end

  logic [1:0] row_next;

  assign row_next = row_q + 2'(pair_pop);

  always_ff @(posedge clk) begin
    if (reset)
      row_q <= 2'd0;
    else
      row_q <= row_next;
  end

  // Frame slot of row 0 in the next cycle. The partitions' clocks run at an edge whose previous
  // edge sampled the hold low, so the slot moves on at the next edge with the hold low now.
  // Row 0 leaves reset 4 cycles before this unit, which leaves reset in row 0's slot 3.
  logic [1:0] frame_slot_next;

  assign frame_slot_next = frame_slot_q + 2'(!hold);

  always_ff @(posedge clk) begin
    if (reset)
      frame_slot_q <= 2'd0;
    else
      frame_slot_q <= frame_slot_next;
  end

  // Frame slot less the next row: the next row's pair is dispatched in a cycle where this
  // reads 2, and it stays as it is while pairs are dispatched back to back
  always_ff @(posedge clk) begin
    if (reset)
      slot_lead_q <= 2'd0;
    else
      slot_lead_q <= frame_slot_next - row_next;
  end

  assign slot_lead = slot_lead_q;

  // Credit returns, counted only where the partition's clock ran
  always_ff @(posedge clk) begin
    hold_delayed_q <= hold;
  end

  always_ff @(posedge clk) begin
    if (reset)
      returned_q <= 8'd0;
    else
      returned_q <= credit_return & {8{!hold_delayed_q}};
  end

  // Credits
  logic [7:0][2:0] credit_next;

  always_comb begin
    for (int partition = 0; partition < 8; partition++)
      credit_next[partition] = credit_q[partition] - 3'(take[partition]) + 3'(returned_q[partition]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit_q <= {8{3'd4}};
    else
      credit_q <= credit_next;
  end

  // Next row holds credits on both sides, the hold stays low and the row is in its dispatch slot
  always_ff @(posedge clk) begin
    if (reset)
      allowed_q <= 1'b0;
    else
      allowed_q <= !hold_next && credit_next[2 * row_next] != 3'd0 && credit_next[2 * row_next + 1] != 3'd0 &&
                   frame_slot_next - row_next == 2'd2;
  end

  // Dispatch registers; the nets to the partitions' port registers are not registered again
  always_ff @(posedge clk) begin
    if (reset)
      dispatch_valid_q <= 8'd0;
    else
      dispatch_valid_q <= take;
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      index_west_q <= pair_data[47:0];
      index_east_q <= pair_data[95:48];
    end
  end

  assign dispatch_valid = dispatch_valid_q;
  assign dispatch_index_west = index_west_q;
  assign dispatch_index_east = index_east_q;

  // TOTAL compare and sticky bad-index bit
  logic [48:0] total_q;
  logic        dispatched_q;
  logic        compared_q;
  logic        west_high_above_q;
  logic        west_high_equal_q;
  logic        west_low_at_least_q;
  logic        east_high_above_q;
  logic        east_high_equal_q;
  logic        east_low_at_least_q;
  logic        over_west_q;
  logic        over_east_q;
  logic        bad_q;

  always_ff @(posedge clk) begin
    if (total_load)
      total_q <= total_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatched_q <= 1'b0;
      compared_q <= 1'b0;
    end else begin
      dispatched_q <= |dispatch_valid_q;
      compared_q <= dispatched_q;
    end
  end

  // The index registers drive the long nets to the partitions, so the 49-bit compare is
  // split into halves over two cycles; the sticky bit can afford the extra cycle.
  always_ff @(posedge clk) begin
    west_high_above_q <= {1'b0, index_west_q[47:24]} > total_q[48:24];
    west_high_equal_q <= {1'b0, index_west_q[47:24]} == total_q[48:24];
    west_low_at_least_q <= index_west_q[23:0] >= total_q[23:0];
    east_high_above_q <= {1'b0, index_east_q[47:24]} > total_q[48:24];
    east_high_equal_q <= {1'b0, index_east_q[47:24]} == total_q[48:24];
    east_low_at_least_q <= index_east_q[23:0] >= total_q[23:0];
  end

  always_ff @(posedge clk) begin
    over_west_q <= west_high_above_q || (west_high_equal_q && west_low_at_least_q);
    over_east_q <= east_high_above_q || (east_high_equal_q && east_low_at_least_q);
  end

  always_ff @(posedge clk) begin
    if (reset || clear_bad)
      bad_q <= 1'b0;
    else if (compared_q && (over_west_q || over_east_q))
      bad_q <= 1'b1;
  end

  assign bad_index = bad_q;

  // Empty with every credit home
  always_comb begin
    idle = dispatch_valid_q == 8'd0 && !dispatched_q && !compared_q && returned_q == 8'd0;
    for (int partition = 0; partition < 8; partition++)
      idle = idle && credit_q[partition] == 3'd4;
  end

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  for (genvar partition = 0; partition < 8; partition++) begin : g_check
    credit_in_range: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) credit_q[partition] <= 3'd4);
    dispatch_with_credit: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(take[partition] && credit_q[partition] == 3'd0));
  end

endmodule
