// One unranking lane: four block contexts in a four-stage loop, A (address), B (bank
// read), C (window alignment) and D (compare-subtract and select). Each context carries
// its whole state through the stage registers, so context s is in stage A in slot s and
// nothing is indexed. The index update of D is finished in the next step's stage A, off
// the D path. The lane has its own clock gate, closed while no context is busy and none
// is starting.
module ess_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] start_index,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] word,
  output logic        free,
  output logic        finishing,
  output logic [63:0] finished_result,
  output logic        busy
);

  // Lane clock gate
  logic lane_enable;
  logic clk_lane;

  assign lane_enable = reset | start | busy;

  ess_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (clk_lane)
  );

  // Context state, named by the stage it enters. Energy is k = (e - n) / 8.
  logic        stage_a_busy;
  logic [47:0] stage_a_index;
  logic [16:0] stage_a_difference;
  logic [5:0]  stage_a_exponent;
  logic [4:0]  stage_a_position;
  logic [4:0]  stage_a_energy;
  logic [63:0] stage_a_result;

  logic        stage_b_busy;
  logic [47:0] stage_b_index;
  logic [4:0]  stage_b_position;
  logic [4:0]  stage_b_energy;
  logic [63:0] stage_b_result;

  logic        stage_c_busy;
  logic [47:0] stage_c_index;
  logic [4:0]  stage_c_position;
  logic [4:0]  stage_c_energy;
  logic [63:0] stage_c_result;
  logic [53:0] stage_c_word;

  logic        stage_d_busy;
  logic [47:0] stage_d_index;
  logic [4:0]  stage_d_position;
  logic [4:0]  stage_d_energy;
  logic [63:0] stage_d_result;
  logic [16:0] stage_d_window;
  logic [47:0] stage_d_thresholds;
  logic [5:0]  stage_d_exponent;

  assign busy = stage_a_busy | stage_b_busy | stage_c_busy | stage_d_busy;

  // Stage A: a context back at position 0 has finished its block
  assign finishing = stage_a_busy && stage_a_position == 5'd0;
  assign free = !stage_a_busy || finishing;
  assign finished_result = stage_a_result;

  // A free context reads word 0 if it starts, so its address does not wait for the start
  assign read_enable = start || (stage_a_busy && !finishing);
  assign read_address = free ? 7'd0 : {stage_a_position[4:3], stage_a_energy};

  // Index update: i' = (i mod 2^x) | (difference << x), which leaves i as it is for x >= 48
  logic [47:0] low_mask;
  logic [47:0] high_part;
  logic [47:0] next_index;

  assign low_mask = ~(48'hffff_ffff_ffff << stage_a_exponent);
  assign high_part = {31'd0, stage_a_difference} << stage_a_exponent;
  assign next_index = (stage_a_index & low_mask) | high_part;

  always_ff @(posedge clk_lane) begin
    if (reset)
      stage_b_busy <= 1'b0;
    else
      stage_b_busy <= read_enable;
  end

  always_ff @(posedge clk_lane) begin
    stage_b_index <= start ? start_index : next_index;
    stage_b_position <= start ? 5'd0 : stage_a_position;
    stage_b_energy <= start ? 5'd0 : stage_a_energy;
    stage_b_result <= stage_a_result;
  end

  // Stage B: the bank word arrives through the read crossbar
  always_ff @(posedge clk_lane) begin
    if (reset)
      stage_c_busy <= 1'b0;
    else
      stage_c_busy <= stage_b_busy;
  end

  always_ff @(posedge clk_lane) begin
    stage_c_index <= stage_b_index;
    stage_c_position <= stage_b_position;
    stage_c_energy <= stage_b_energy;
    stage_c_result <= stage_b_result;
    stage_c_word <= word[53:0];
  end

  // Stage C: window w = (i >> x) mod 2^17, zero for x >= 48
  logic [5:0]  exponent;
  logic [16:0] window;

  assign exponent = stage_c_word[53:48];
  assign window = 17'(stage_c_index >> exponent);

  always_ff @(posedge clk_lane) begin
    if (reset)
      stage_d_busy <= 1'b0;
    else
      stage_d_busy <= stage_c_busy;
  end

  always_ff @(posedge clk_lane) begin
    stage_d_index <= stage_c_index;
    stage_d_position <= stage_c_position;
    stage_d_energy <= stage_c_energy;
    stage_d_result <= stage_c_result;
    stage_d_window <= window;
    stage_d_thresholds <= stage_c_word[47:0];
    stage_d_exponent <= exponent;
  end

  // Stage D: three compare-subtracts, the borrow of each is its compare
  logic [17:0] remainder_first;
  logic [17:0] remainder_second;
  logic [17:0] remainder_third;

  assign remainder_first = {1'b0, stage_d_window} - {2'b00, stage_d_thresholds[15:0]};
  assign remainder_second = {1'b0, stage_d_window} - {2'b00, stage_d_thresholds[31:16]};
  assign remainder_third = {1'b0, stage_d_window} - {2'b00, stage_d_thresholds[47:32]};

  logic [1:0]  code;
  logic [16:0] difference;
  logic [4:0]  next_energy;

  always_comb begin
    if (remainder_first[17]) begin
      code = 2'd0;
      difference = stage_d_window;
      next_energy = stage_d_energy;
    end else if (remainder_second[17]) begin
      code = 2'd1;
      difference = remainder_first[16:0];
      next_energy = stage_d_energy + 5'd1;
    end else if (remainder_third[17]) begin
      code = 2'd2;
      difference = remainder_second[16:0];
      next_energy = stage_d_energy + 5'd3;
    end else begin
      code = 2'd3;
      difference = remainder_third[16:0];
      next_energy = stage_d_energy + 5'd6;
    end
  end

  // Amplitude code of position n into bits 2n+1:2n
  logic [63:0] next_result;

  always_comb begin
    next_result = stage_d_result;
    for (int position = 0; position < 32; position++) begin
      if (stage_d_position == 5'(position))
        next_result[2 * position +: 2] = code;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (reset)
      stage_a_busy <= 1'b0;
    else
      stage_a_busy <= stage_d_busy;
  end

  always_ff @(posedge clk_lane) begin
    stage_a_index <= stage_d_index;
    stage_a_difference <= difference;
    stage_a_exponent <= stage_d_exponent;
    stage_a_position <= stage_d_position + 5'd1;
    stage_a_energy <= next_energy;
    stage_a_result <= next_result;
  end

endmodule
