// Spine station of one row: one register stage each way between the row's two partitions
// and the spine centre, the same for every row. Result and read-back pulses are taken only
// in cycles whose starting edge the partitions sampled the hold low, so a pulse held by a
// frozen partition counts once. The table path has no reset, so a write that has left the
// core's bridge still reaches both partitions after a core reset.
module ess_spine_station (
  input  logic            clk,
  input  logic            reset,
  input  logic            hold,

  // Results from the row
  input  logic [1:0]       result_valid,
  input  logic [1:0][63:0] result_data,
  output logic [1:0]       collect_valid,
  output logic [1:0][63:0] collect_data,

  // Table path to the row
  input  logic             table_write_in,
  input  logic [1:0]       table_read_in,
  input  logic [9:0]       table_address_in,
  input  logic [63:0]      table_write_data_in,
  output logic             table_write,
  output logic [1:0]       table_read,
  output logic [9:0]       table_address,
  output logic [63:0]      table_write_data,

  // Read-back from the row
  input  logic [1:0]       table_read_valid,
  input  logic [1:0][63:0] table_read_data,
  output logic             read_valid,
  output logic [63:0]      read_data,

  // Row status
  input  logic [1:0]       status_idle,
  output logic             idle
);

  // The partitions sampled this hold at the edge that started the current cycle
  logic hold_delayed_q;
  logic counted;

  always_ff @(posedge clk) begin
    hold_delayed_q <= hold;
  end

  assign counted = !hold_delayed_q;

  // Results
  logic [1:0]       result_valid_q;
  logic [1:0][63:0] result_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid_q <= 2'd0;
    else
      result_valid_q <= result_valid & {2{counted}};
  end

  always_ff @(posedge clk) begin
    result_data_q <= result_data;
  end

  assign collect_valid = result_valid_q;
  assign collect_data = result_data_q;

  // Table path, no reset
  logic        table_write_q;
  logic [1:0]  table_read_q;
  logic [9:0]  table_address_q;
  logic [63:0] table_write_data_q;

  always_ff @(posedge clk) begin
    table_write_q <= table_write_in;
    table_read_q <= table_read_in;
    table_address_q <= table_address_in;
    table_write_data_q <= table_write_data_in;
  end

  assign table_write = table_write_q;
  assign table_read = table_read_q;
  assign table_address = table_address_q;
  assign table_write_data = table_write_data_q;

  // Read-back; only the selected partition answers
  logic        read_valid_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    read_valid_q <= (|table_read_valid) & counted;
    read_data_q <= (table_read_valid[0] ? table_read_data[0] : 64'd0) | (table_read_valid[1] ? table_read_data[1] : 64'd0);
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

  // Status
  logic idle_q;

  always_ff @(posedge clk) begin
    idle_q <= &status_idle;
  end

  assign idle = idle_q && result_valid_q == 2'd0;

endmodule
