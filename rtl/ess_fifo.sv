// Synchronous FIFO of 2^POINTER_WIDTH entries, head shown before the pop
module ess_fifo #(
  parameter int WIDTH = 48,
  parameter int POINTER_WIDTH = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic                   empty,
  output logic                   full,
  output logic [POINTER_WIDTH:0] count
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;

  // Pointers carry one extra bit to tell full from empty
  assign count = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;
  assign full = count == (POINTER_WIDTH + 1)'(DEPTH);
  assign head_data = entry[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer[POINTER_WIDTH-1:0]] <= push_data;
  end

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(push && full && !pop));
  underflow: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(pop && empty));

endmodule
