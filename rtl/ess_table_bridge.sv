// Core half of the table-access handshake. The request from clk_fabric passes a
// synchronizer, and in the first cycle the bridge sees it high (and only once it has seen
// it low since its reset) it captures the held operation, address and data and sends the
// access down the spine. A write is acknowledged once it is in the SRAMs of every
// partition, a read once the word is back in the held read register, and the acknowledge
// falls when the request is seen low. Nothing from the capture to the partitions has a
// reset, so a captured write lands in all eight partitions even if the core reset follows.
module ess_table_bridge (
  input  logic             clk,
  input  logic             reset,

  // Held request from clk_fabric
  input  logic             request,
  input  logic [1:0]       request_operation,
  input  logic [9:0]       request_address,
  input  logic [2:0]       request_partition,
  input  logic [63:0]      request_data,
  output logic             acknowledge,
  output logic [63:0]      read_word,

  // Down the spine
  output logic             table_write,
  output logic [7:0]       table_read,
  output logic [9:0]       table_address,
  output logic [63:0]      table_write_data,
  output logic             total_load,
  output logic [48:0]      total_value,

  // Read-back from the row stations
  input  logic [3:0]       read_valid,
  input  logic [3:0][63:0] read_data
);

  // Operation codes of the held request
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_TOTAL = 2'd3;

  // Cycles from the capture to the acknowledge of a write: the station, the partition's
  // port register and its SRAM write, plus one
  localparam logic [1:0] WRITE_WAIT = 2'd3;

  logic request_seen;

  ess_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Handshake state
  logic       armed_q;
  logic       busy_q;
  logic       reading_q;
  logic [1:0] wait_q;
  logic       acknowledge_q;
  logic       capture;
  logic       read_back;

  assign capture = armed_q && request_seen && !busy_q && !acknowledge_q;
  assign read_back = |read_valid;

  always_ff @(posedge clk) begin
    if (reset)
      armed_q <= 1'b0;
    else if (!request_seen)
      armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (capture) begin
      busy_q <= 1'b1;
    end else if (busy_q && (reading_q ? read_back : wait_q == 2'd0)) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end else if (acknowledge_q && !request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      reading_q <= request_operation == OPERATION_READ;
      wait_q <= WRITE_WAIT;
    end else if (wait_q != 2'd0) begin
      wait_q <= wait_q - 2'd1;
    end
  end

  assign acknowledge = acknowledge_q;

  // Captured access, no reset from here to the partitions
  logic        write_q;
  logic [7:0]  read_q;
  logic        total_load_q;
  logic [9:0]  address_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    write_q <= capture && request_operation == OPERATION_WRITE;
    total_load_q <= capture && request_operation == OPERATION_TOTAL;
    for (int partition = 0; partition < 8; partition++)
      read_q[partition] <= capture && request_operation == OPERATION_READ && request_partition == 3'(partition);
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  assign table_write = write_q;
  assign table_read = read_q;
  assign table_address = address_q;
  assign table_write_data = data_q;
  assign total_load = total_load_q;
  assign total_value = data_q[48:0];

  // Held read word, sampled by clk_fabric after it sees the acknowledge
  logic [63:0] read_word_q;

  always_ff @(posedge clk) begin
    if (busy_q && reading_q && read_back)
      read_word_q <= read_data[0] | read_data[1] | read_data[2] | read_data[3];
  end

  assign read_word = read_word_q;

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  acknowledge_after_access: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $rose(acknowledge_q) |-> $past(busy_q));
  acknowledge_falls_on_release: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $fell(acknowledge_q) |-> !$past(request_seen));
  one_read_answer: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $onehot0(read_valid));

endmodule
