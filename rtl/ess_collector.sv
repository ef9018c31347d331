// Collector at the spine centre. Each partition's results enter a FIFO of its own, and pairs
// leave in the dispatch rotation: row m mod 4 for pair m, once both FIFOs of that row hold a
// block, with the west block in bits 63:0. The hold register stops all partitions and the
// dispatcher when any FIFO reaches HOLD_SET blocks and releases them when every FIFO is down
// to HOLD_CLEAR, but it is never set while the head pair is missing, because that row would
// then freeze with the block the collector waits for. The cycle model of this loop bounds
// the occupancy at 3 for set 2, clear 1.
module ess_collector #(
  parameter int POINTER_WIDTH = 2,
  parameter int HOLD_SET = 2,
  parameter int HOLD_CLEAR = 1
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

  // Hold with hysteresis, from the occupancy at the start of the cycle
  logic reach_set;
  logic above_clear;

  always_comb begin
    reach_set = 1'b0;
    above_clear = 1'b0;
    for (int partition = 0; partition < 8; partition++) begin
      reach_set = reach_set || count[partition] >= (POINTER_WIDTH + 1)'(HOLD_SET);
      above_clear = above_clear || count[partition] > (POINTER_WIDTH + 1)'(HOLD_CLEAR);
    end
  end

  assign hold_next = !reset && head_present && (hold_q ? above_clear : reach_set);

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
