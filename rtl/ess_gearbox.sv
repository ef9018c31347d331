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
  output logic [2:0]   lanes_held,
  output logic         idle
);

  // Lanes held: bit i set for i + 1 lanes, no bit for none, so the place of a new word is
  // a plain select
  logic [6:0]       fill_q;
  logic [6:0][31:0] lane_q;

  // Pair out
  assign pair_valid = |fill_q[6:2];
  assign pair_data = {lane_q[2], lane_q[1], lane_q[0]};

  // Lanes held, for the payload buffer's start rule
  always_comb begin
    lanes_held = 3'd0;
    for (int lane = 0; lane < 7; lane++)
      if (fill_q[lane])
        lanes_held = 3'(lane + 1);
  end

  assign idle = !pair_valid;

  // Lanes kept after a pop, room for a word behind them, and the lane where it starts
  logic [6:0] kept;
  logic [3:0] start;

  assign kept = pair_pop ? {3'd0, fill_q[6:3]} : fill_q;
  assign in_take = in_valid & !(|kept[6:3]);
  assign start = {kept[2:0], !(|kept[2:0])};

  always_ff @(posedge clk) begin
    if (reset)
      fill_q <= 7'd0;
    else
      fill_q <= in_take ? {start, 3'd0} : kept;
  end

  // Lane update: shift down by three on a pop, then the new word from the start lane on
  logic [6:0][31:0] lane_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_next[lane] = pair_pop ? lane_q[lane + 3] : lane_q[lane];
    for (int lane = 4; lane < 7; lane++)
      lane_next[lane] = lane_q[lane];
    for (int first = 0; first < 4; first++) begin
      for (int part = 0; part < 4; part++) begin
        if (in_take && start[first])
          lane_next[first + part] = in_data[32 * part +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_next;
  end

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  pop_only_a_pair: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(pair_pop && !pair_valid));
  fill_one_hot_or_empty: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $onehot0(fill_q));

endmodule
