// Payload input skid buffer at the north end of the spine. The main register feeds the
// gearbox, and the skid register catches the one word that can still arrive after the main
// register fills, so payload_ready can come from a register and still allow a word every
// cycle. The pin is gated by the asynchronously asserted core reset, so it falls as soon as
// the reset asserts.
module ess_payload_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset_n,
  input  logic         enable,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [127:0] payload_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take,
  output logic         idle
);

  logic         ready_q;
  logic         main_valid_q;
  logic [127:0] main_data_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;

  // Transfer at the pins
  logic fire;

  assign payload_ready = ready_q & core_reset_n;
  assign fire = payload_valid & payload_ready;

  // Main register
  logic main_free;

  assign main_free = !main_valid_q | out_take;

  always_ff @(posedge clk) begin
    if (reset)
      main_valid_q <= 1'b0;
    else if (main_free)
      main_valid_q <= skid_valid_q | fire;
  end

  always_ff @(posedge clk) begin
    if (main_free)
      main_data_q <= skid_valid_q ? skid_data_q : payload_data;
  end

  // Skid register, loaded from the pins while it is empty
  logic skid_valid_next;

  assign skid_valid_next = (skid_valid_q | fire) & !main_free;

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid_q <= 1'b0;
    else
      skid_valid_q <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q)
      skid_data_q <= payload_data;
  end

  // Ready while the skid register will be empty
  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= enable & !skid_valid_next;
  end

  assign out_valid = main_valid_q;
  assign out_data = main_data_q;
  assign idle = !ready_q & !main_valid_q & !skid_valid_q;

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  skid_never_overrun: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(fire && skid_valid_q));

endmodule
