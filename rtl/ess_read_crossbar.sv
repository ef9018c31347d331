// Read crossbar: lane j takes bank (j + f) mod 8, with f the frame of the address one cycle earlier
module ess_read_crossbar #(
  parameter int LANES = 8
) (
  input  logic [7:0]              read_frame,
  input  logic [7:0][63:0]        bank_data,
  output logic [LANES-1:0][63:0]  lane_word
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = 64'd0;
      for (int bank = 0; bank < 8; bank++) begin
        if (read_frame[(bank - lane + 8) % 8])
          lane_word[lane] = lane_word[lane] | bank_data[bank];
      end
    end
  end

endmodule
