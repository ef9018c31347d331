// The 128x64 SRAM macro for property proofs: the read data is held between reads, and each
// enabled read returns a free word, since the proofs do not depend on the table's contents
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  (* anyseq *) wire [63:0] stored_word;

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= stored_word;
  end

endmodule
