// Payload input skid buffer at the north end of the spine. The main register feeds the
// gearbox, and the skid register catches the one word that can still arrive after the main
// register fills, so payload_ready can come from a register and still allow a word every
// cycle. The pin is gated by the asynchronously asserted core reset, so it falls as soon as
// the reset asserts.
//
// A stream starts when ENABLE is seen high and the hold is low, in the one cycle of four in
// which the dispatcher's slot lead less the pairs still to come from the lanes held in the
// gearbox and this buffer reads 3 (at most 3 such pairs): payload_ready rises at the next
// edge for one cycle, and the pair completed by a word taken at its end is dispatched in
// the cycle after the word enters the gearbox, right behind those pairs. If no word is taken then, payload_ready falls and rises
// again four cycles later. Once a word is taken the stream runs, and payload_ready falls only
// for backpressure, until ENABLE is seen low or the collector's hold rises. After a hold the
// stream starts again by the same rule, so words that waited through the hold are not
// followed by words taken early.
module ess_payload_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset_n,
  input  logic         enable,
  input  logic [1:0]   slot_lead,
  input  logic [2:0]   lanes_held,
  input  logic         hold,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [127:0] payload_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take,
  output logic         idle
);

  logic         ready_q;
  logic         started_q;
  logic         first_q;
  logic         hold_q;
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

  // The collector's hold, one register from the spine centre
  always_ff @(posedge clk) begin
    hold_q <= hold;
  end

  // Stream start, kept only if the first ready cycle takes a word
  logic arm;
  logic started_next;

  // Pairs that the lanes held in the gearbox and the buffer make before a new word's pair
  logic [3:0] lanes_pending;
  logic [2:0] pairs_pending;

  assign lanes_pending = 4'(lanes_held) + (main_valid_q ? 4'd4 : 4'd0) + (skid_valid_q ? 4'd4 : 4'd0);
  assign pairs_pending = 3'(lanes_pending / 4'd3);
  assign arm = !started_q & !hold_q & pairs_pending <= 3'd3 & slot_lead - pairs_pending[1:0] == 2'd3;
  assign started_next = enable & (arm | (started_q & !(first_q & !fire) & !hold_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      started_q <= started_next;
      first_q <= enable & arm;
    end
  end

  // Ready while the stream runs and the skid register will be empty
  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= started_next & !skid_valid_next;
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
