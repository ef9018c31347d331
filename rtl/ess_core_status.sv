// Core table-ready bit: ENABLE seen low and every unit from the payload pins to the FEC pins
// empty, registered once and crossed to the fabric as a single bit
module ess_core_status (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       payload_idle,
  input  logic       gearbox_idle,
  input  logic       dispatcher_idle,
  input  logic [3:0] station_idle,
  input  logic       collector_idle,
  input  logic       output_idle,
  output logic       table_ready
);

  logic table_ready_q;

  always_ff @(posedge clk) begin
    if (reset)
      table_ready_q <= 1'b0;
    else
      table_ready_q <= !enable && payload_idle && gearbox_idle && dispatcher_idle && (&station_idle) && collector_idle && output_idle;
  end

  assign table_ready = table_ready_q;

endmodule
