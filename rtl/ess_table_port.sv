// Table write and read port: one bank access per request, read data three cycles after the request
module ess_table_port (
  input  logic            clk,
  input  logic            reset,
  input  logic            table_write,
  input  logic            table_read,
  input  logic [9:0]      table_address,
  input  logic [63:0]     table_write_data,
  output logic            table_read_valid,
  output logic [63:0]     table_read_data,
  output logic [7:0]      bank_access,
  output logic            bank_write,
  output logic [6:0]      bank_word,
  output logic [63:0]     bank_write_data,
  input  logic [7:0][63:0] bank_read_data
);

  // Port registers. No reset on this path, so a write already in the spine when the core
  // reset asserts still lands in every partition.
  logic        table_write_q;
  logic        table_read_q;
  logic [9:0]  table_address_q;
  logic [63:0] table_write_data_q;

  always_ff @(posedge clk) begin
    table_write_q <= table_write;
    table_read_q <= table_read;
    table_address_q <= table_address;
    table_write_data_q <= table_write_data;
  end

  // Bank n[2:0], word {n[4:3], k}
  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      bank_access[bank] = (table_write_q || table_read_q) && table_address_q[7:5] == 3'(bank);
  end

  assign bank_write = table_write_q;
  assign bank_word = {table_address_q[9:8], table_address_q[4:0]};
  assign bank_write_data = table_write_data_q;

  // Read return
  logic       read_pending;
  logic [2:0] read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_pending <= table_read_q;
      table_read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= table_address_q[7:5];
    if (read_pending)
      table_read_data <= bank_read_data[read_bank];
  end

endmodule
