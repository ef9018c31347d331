// Table path of the top for equivalence runs: the AHB-Lite slave, the core's table bridge
// and the reset synchronizers and spine reset between them, wired as in ess_top, with all
// else that the top would drive left as free inputs. Both clocks are gated copies of one
// clock with a free tick each, so that any order of the edges of two asynchronous clocks,
// coincident edges included, is a sequence of ticks. Test mode is held off.
module ess_table_path (
  input  logic             clock,
  input  logic             core_tick,
  input  logic             fabric_tick,

  input  logic             rst_core_n,
  input  logic             rst_fabric_n,

  // AHB-Lite
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  // Control and status of the core
  output logic             enable,
  output logic             clear_bad,
  input  logic             table_ready,
  input  logic             bad_index,

  // Spine side of the bridge
  output logic             table_write,
  output logic [7:0]       table_read,
  output logic [9:0]       table_address,
  output logic [63:0]      table_write_data,
  output logic             total_load,
  output logic [48:0]      total_value,
  input  logic [3:0]       read_valid,
  input  logic [3:0][63:0] read_data
);

  // Clocks
  logic clk_core;
  logic clk_fabric;

  ess_clock_gate u_core_clock (
    .clk_in      (clock),
    .enable      (core_tick),
    .test_enable (1'b0),
    .clk_out     (clk_core)
  );

  ess_clock_gate u_fabric_clock (
    .clk_in      (clock),
    .enable      (fabric_tick),
    .test_enable (1'b0),
    .clk_out     (clk_fabric)
  );

  // Resets as in ess_top
  logic       core_reset_n;
  logic       fabric_reset_n;
  logic       core_reset_fabric_n;
  logic [3:0] row_reset_n;
  logic [9:0] unit_reset;

  ess_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  ess_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (1'b0),
    .rst_out_n (fabric_reset_n)
  );

  ess_reset_sync u_core_reset_fabric_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_fabric_n)
  );

  ess_spine_reset #(
    .UNITS (10)
  ) u_spine_reset (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .row_reset_n (row_reset_n),
    .unit_reset  (unit_reset)
  );

  // Crossing between the two
  logic        request;
  logic [1:0]  request_operation;
  logic [9:0]  request_address;
  logic [2:0]  request_partition;
  logic [63:0] request_data;
  logic        acknowledge;
  logic [63:0] read_word;

  ess_ahb_slave u_ahb_slave (
    .clk               (clk_fabric),
    .reset             (!fabric_reset_n),
    .core_reset_n      (core_reset_fabric_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .enable            (enable),
    .clear_bad         (clear_bad),
    .table_ready       (table_ready),
    .bad_index         (bad_index),
    .request           (request),
    .request_operation (request_operation),
    .request_address   (request_address),
    .request_partition (request_partition),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_word         (read_word)
  );

  ess_table_bridge u_table_bridge (
    .clk               (clk_core),
    .reset             (unit_reset[5]),
    .request           (request),
    .request_operation (request_operation),
    .request_address   (request_address),
    .request_partition (request_partition),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_word         (read_word),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .total_load        (total_load),
    .total_value       (total_value),
    .read_valid        (read_valid),
    .read_data         (read_data)
  );

endmodule
