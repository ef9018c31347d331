// Block assembly: takes each finished block from its lane and loads the result port in slot 3
module ess_block_assembly #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   frame_end,
  input  logic [LANES-1:0]       lane_finishing,
  input  logic [LANES-1:0][63:0] lane_result,
  output logic                   busy,
  output logic                   result_valid,
  output logic [63:0]            result_data
);

  // Only the lane that owns bank 0 can finish, at most once a frame
  logic        finishing;
  logic [63:0] finished_block;

  always_comb begin
    finishing = 1'b0;
    finished_block = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      finishing = finishing | lane_finishing[lane];
      if (lane_finishing[lane])
        finished_block = finished_block | lane_result[lane];
    end
  end

  // Held until slot 3 of the frame
  logic        pending;
  logic [63:0] held_block;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (frame_end)
      pending <= 1'b0;
    else if (finishing)
      pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (finishing)
      held_block <= finished_block;
  end

  assign busy = pending | finishing;

  // Result port registers
  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= frame_end && (pending || finishing);
  end

  always_ff @(posedge clk) begin
    if (frame_end && finishing)
      result_data <= finished_block;
    else if (frame_end && pending)
      result_data <= held_block;
  end

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  one_finish_per_frame: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(pending && finishing));
  one_lane_finishing: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $onehot0(lane_finishing));

endmodule
