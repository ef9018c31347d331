// 128-to-96-bit gearbox. It holds up to seven 32-bit lanes of the payload bit stream,
// lane 0 first. A pair of indices (lanes 2 to 0) leaves whenever three lanes are held, and
// a payload word is appended behind the lanes that stay whenever it fits. What is left when
// the words stop is 0, 1 or 2 lanes, and it stays put until the next word.
module ess_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_take,
  output logic         pair_valid,
  output logic [95:0]  pair_data,
  input  logic         pair_pop,
  output logic         idle
);

  logic [2:0]       fill_q;
  logic [6:0][31:0] lane_q;

  // Pair out
  assign pair_valid = fill_q >= 3'd3;
  assign pair_data = {lane_q[2], lane_q[1], lane_q[0]};
  assign idle = !pair_valid;

  // Lanes kept after a pop, and room for a word behind them
  logic [2:0] kept;

  assign kept = pair_pop ? fill_q - 3'd3 : fill_q;
  assign in_take = in_valid & (kept <= 3'd3);

  always_ff @(posedge clk) begin
    if (reset)
      fill_q <= 3'd0;
    else
      fill_q <= kept + (in_take ? 3'd4 : 3'd0);
  end

  // Lane update: shift down by three on a pop, then the new word at lane kept
  logic [6:0][31:0] lane_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_next[lane] = pair_pop ? lane_q[lane + 3] : lane_q[lane];
    for (int lane = 4; lane < 7; lane++)
      lane_next[lane] = lane_q[lane];
    for (int lane = 0; lane < 7; lane++) begin
      for (int part = 0; part < 4; part++) begin
        if (in_take && lane == int'(kept) + part)
          lane_next[lane] = in_data[32 * part +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_next;
  end

  pop_only_a_pair: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pair_pop && !pair_valid));

endmodule
