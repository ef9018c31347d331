// Address crossbar: in frame f, bank b takes the read of lane (b - f) mod 8
module ess_addr_crossbar #(
  parameter int LANES = 8
) (
  input  logic [7:0]             frame,
  input  logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0][6:0]  lane_address,
  output logic [7:0]             bank_enable,
  output logic [7:0][6:0]        bank_address
);

  // One-hot frame select, so each bank is an AND-OR over the lanes
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_address[bank] = 7'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame[(bank - lane + 8) % 8]) begin
          bank_enable[bank] = bank_enable[bank] | lane_enable[lane];
          bank_address[bank] = bank_address[bank] | lane_address[lane];
        end
      end
    end
  end

endmodule
