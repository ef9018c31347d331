// FEC output at the south end of the spine. The output register drives the pins and moves
// on at the edge where fec_ready is high, so fec_ready reaches only its load enable and
// that of the skid register beside the pins. The skid register takes the beat that the
// collector could still send after the output stalled, which lets the collector see a
// registered ready. fec_valid is gated beside the pin by the asynchronously asserted core
// reset, so a beat on the pins is dropped without a transfer when the reset asserts.
module ess_fec_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         fec_valid,
  input  logic         fec_ready,
  output logic [127:0] fec_data,
  output logic         idle
);

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;

  // The beat on the pins leaves at this edge, or there is none
  logic advance;

  assign advance = !out_valid_q | fec_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (reset)
      out_valid_q <= 1'b0;
    else if (advance)
      out_valid_q <= skid_valid_q | in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  // Skid register, loaded from the collector while it is empty
  always_ff @(posedge clk) begin
    if (reset)
      skid_valid_q <= 1'b0;
    else
      skid_valid_q <= (skid_valid_q | in_valid) & !advance;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q)
      skid_data_q <= in_data;
  end

  assign in_ready = !skid_valid_q;
  assign fec_valid = out_valid_q & core_reset_n;
  assign fec_data = out_data_q;
  assign idle = !out_valid_q & !skid_valid_q;

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  skid_never_overrun: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(in_valid && skid_valid_q));
  beat_held_until_taken: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0 || !core_reset_n) fec_valid && !fec_ready |=> fec_valid && $stable(fec_data));

endmodule
