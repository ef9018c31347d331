// Collector at the spine centre. Each partition's results enter a FIFO of its own, and pairs
// leave in the dispatch rotation: row m mod 4 for pair m, once both FIFOs of that row hold a
// block, with the west block in bits 63:0. The hold register stops all partitions and the
// dispatcher in every cycle after one in which the head pair is present and the FEC output
// cannot take it, so the partitions stop for as many cycles as the output does and the blocks
// behind a stall keep their distance to the pins. It is never set while the head pair is
// missing, because that row would then freeze with the block the collector waits for. The
// blocks already on their way when the hold reaches the partitions wait in the FIFOs; the
// rows' results come one cycle apart, so that is at most one more block in each.
module ess_collector #(
  parameter int POINTER_WIDTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       in_valid,
  input  logic [7:0][63:0] in_data,
  output logic             out_valid,
  output logic [127:0]     out_data,
  input  logic             out_ready,
  output logic             hold,
  output logic             hold_next,
  output logic             idle
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [1:0] row_q;
  logic       hold_q;

  // Partition FIFOs
  logic [7:0]                    pop;
  logic [7:0][63:0]              head_data;
  logic [7:0]                    empty;
  logic [7:0][POINTER_WIDTH:0]   count;

  for (genvar partition = 0; partition < 8; partition++) begin : g_fifo
    ess_fifo #(
      .WIDTH         (64),
      .POINTER_WIDTH (POINTER_WIDTH)
    ) u_fifo (
      .clk       (clk),
      .reset     (reset),
      .push      (in_valid[partition]),
      .push_data (in_data[partition]),
      .pop       (pop[partition]),
      .head_data (head_data[partition]),
      .empty     (empty[partition]),
      .full      (),
      .count     (count[partition])
    );
  end

  // Head pair of the rotation
  logic head_present;

  assign head_present = !empty[2 * row_q] && !empty[2 * row_q + 1];
  assign out_valid = head_present && out_ready;
  assign out_data = {head_data[2 * row_q + 1], head_data[2 * row_q]};

  always_comb begin
    for (int partition = 0; partition < 8; partition++)
      pop[partition] = out_valid && row_q == 2'(partition / 2);
  end

  always_ff @(posedge clk) begin
    if (reset)
      row_q <= 2'd0;
    else if (out_valid)
      row_q <= row_q + 2'd1;
  end

  // Hold while the head pair waits for the FEC output
  assign hold_next = !reset && head_present && !out_ready;

  always_ff @(posedge clk) begin
    hold_q <= hold_next;
  end

  assign hold = hold_q;
  assign idle = (&empty) && !hold_q;

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  for (genvar partition = 0; partition < 8; partition++) begin : g_check
    fifo_within_depth: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) count[partition] <= (POINTER_WIDTH + 1)'(DEPTH));
    no_push_when_full: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(in_valid[partition] && count[partition] == (POINTER_WIDTH + 1)'(DEPTH) && !pop[partition]));
  end

  // Both partitions of a row get their indices in the same cycle and freeze together
  for (genvar row = 0; row < 4; row++) begin : g_pair_check
    row_pair_in_step: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) count[2 * row] == count[2 * row + 1]);
  end

endmodule
