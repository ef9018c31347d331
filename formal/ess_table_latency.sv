// Table path of the core for the read-latency proof: the reset synchronizer and spine reset,
// the table bridge, the four spine stations, the eight partitions and the collector, wired
// as in ess_top. The payload side, the dispatcher, the FEC buffer and the AHB slave are left
// out, so their outputs into this design are free inputs. With FREE_HOLD set, the partitions and stations
// take hold_in in place of the collector's hold.
module ess_table_latency #(
  parameter bit FREE_HOLD = 1'b0
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,

  // Held request from clk_fabric
  input  logic                   request,
  input  logic [1:0]             request_operation,
  input  logic [9:0]             request_address,
  input  logic [2:0]             request_partition,
  input  logic [63:0]            request_data,
  output logic                   acknowledge,
  output logic [63:0]            read_word,

  // Dispatch and FEC side of the core
  input  logic [7:0]             dispatch_valid,
  input  logic [47:0]            dispatch_index_west,
  input  logic [47:0]            dispatch_index_east,
  input  logic                   fec_ready,
  input  logic                   hold_in,

  // Bridge and stations
  output logic [7:0]             table_read,
  output logic [9:0]             table_address,
  output logic                   table_write,
  output logic [3:0]             read_valid,
  output logic [3:0][63:0]       read_data,

  // Hold and idle
  output logic                   result_hold,
  output logic [7:0]             status_idle,
  output logic [3:0]             station_idle,
  output logic                   collector_idle,

  // Probes, read by hierarchical reference and driving nothing in the design
  output logic                   bridge_capture,
  output logic                   bridge_busy,
  output logic                   bridge_reset,
  output logic [7:0]             lane_reads,
  output logic [7:0]             partition_busy,
  output logic [7:0]             partition_dispatch,
  output logic [7:0]             partition_hold,
  output logic [7:0]             station_results,
  output logic [7:0][7:0][63:0]  bank_read_data
);

  localparam int UNIT_COLLECTOR = 3;
  localparam int UNIT_BRIDGE = 5;
  localparam int UNIT_STATION = 6;
  localparam int UNITS = 10;

  // Core reset
  logic             core_reset_n;
  logic [3:0]       row_reset_n;
  logic [UNITS-1:0] unit_reset;

  ess_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  ess_spine_reset #(
    .UNITS (UNITS)
  ) u_spine_reset (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .row_reset_n (row_reset_n),
    .unit_reset  (unit_reset)
  );

  // Table bridge
  logic        bridge_table_write;
  logic [7:0]  bridge_table_read;
  logic [9:0]  bridge_table_address;
  logic [63:0] bridge_table_write_data;
  logic        total_load;
  logic [48:0] total_value;

  ess_table_bridge u_table_bridge (
    .clk               (clk_core),
    .reset             (unit_reset[UNIT_BRIDGE]),
    .request           (request),
    .request_operation (request_operation),
    .request_address   (request_address),
    .request_partition (request_partition),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_word         (read_word),
    .table_write       (bridge_table_write),
    .table_read        (bridge_table_read),
    .table_address     (bridge_table_address),
    .table_write_data  (bridge_table_write_data),
    .total_load        (total_load),
    .total_value       (total_value),
    .read_valid        (read_valid),
    .read_data         (read_data)
  );

  assign table_read = bridge_table_read;
  assign table_address = bridge_table_address;
  assign table_write = bridge_table_write;
  assign bridge_capture = u_table_bridge.capture;
  assign bridge_busy = u_table_bridge.busy_q;
  assign bridge_reset = unit_reset[UNIT_BRIDGE];

  // Hold
  logic             collector_hold;
  logic             hold_next;
  logic [7:0]       collect_valid;
  logic [7:0][63:0] collect_data;
  logic             beat_valid;
  logic [127:0]     beat_data;

  ess_collector u_collector (
    .clk       (clk_core),
    .reset     (unit_reset[UNIT_COLLECTOR]),
    .in_valid  (collect_valid),
    .in_data   (collect_data),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_ready (fec_ready),
    .hold      (collector_hold),
    .hold_next (hold_next),
    .idle      (collector_idle)
  );

  assign result_hold = FREE_HOLD ? hold_in : collector_hold;
  assign station_results = collect_valid;

  // Spine stations
  logic [7:0]       result_valid;
  logic [7:0][63:0] result_data;
  logic [7:0]       table_read_valid;
  logic [7:0][63:0] table_read_data;
  logic [3:0]       station_table_write;
  logic [3:0][1:0]  station_table_read;
  logic [3:0][9:0]  station_table_address;
  logic [3:0][63:0] station_table_write_data;

  for (genvar row = 0; row < 4; row++) begin : g_station
    ess_spine_station u_station (
      .clk                 (clk_core),
      .reset               (unit_reset[UNIT_STATION + row]),
      .hold                (result_hold),
      .result_valid        (result_valid[2 * row +: 2]),
      .result_data         (result_data[2 * row +: 2]),
      .collect_valid       (collect_valid[2 * row +: 2]),
      .collect_data        (collect_data[2 * row +: 2]),
      .table_write_in      (bridge_table_write),
      .table_read_in       (bridge_table_read[2 * row +: 2]),
      .table_address_in    (bridge_table_address),
      .table_write_data_in (bridge_table_write_data),
      .table_write         (station_table_write[row]),
      .table_read          (station_table_read[row]),
      .table_address       (station_table_address[row]),
      .table_write_data    (station_table_write_data[row]),
      .table_read_valid    (table_read_valid[2 * row +: 2]),
      .table_read_data     (table_read_data[2 * row +: 2]),
      .read_valid          (read_valid[row]),
      .read_data           (read_data[row]),
      .status_idle         (status_idle[2 * row +: 2]),
      .idle                (station_idle[row])
    );
  end

  // Partitions, even ones on the west side
  for (genvar partition = 0; partition < 8; partition++) begin : g_partition
    logic [3:0] scan_out;

    ess_partition u_partition (
      .clk_core         (clk_core),
      .rst_core_n       (row_reset_n[partition / 2]),
      .dispatch_valid   (dispatch_valid[partition]),
      .dispatch_index   (partition % 2 == 0 ? dispatch_index_west : dispatch_index_east),
      .credit_return    (),
      .result_valid     (result_valid[partition]),
      .result_data      (result_data[partition]),
      .result_hold      (result_hold),
      .table_write      (station_table_write[partition / 2]),
      .table_read       (station_table_read[partition / 2][partition % 2]),
      .table_address    (station_table_address[partition / 2]),
      .table_write_data (station_table_write_data[partition / 2]),
      .table_read_valid (table_read_valid[partition]),
      .table_read_data  (table_read_data[partition]),
      .status_idle      (status_idle[partition]),
      .scan_en          (scan_en),
      .test_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out)
    );

    assign lane_reads[partition] = |u_partition.crossbar_enable;
    assign partition_busy[partition] = (|u_partition.lane_busy) || u_partition.assembly_busy ||
                                       !u_partition.queue_empty || result_valid[partition];
    assign partition_dispatch[partition] = u_partition.dispatch_valid_q;
    assign partition_hold[partition] = u_partition.hold_q;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign bank_read_data[partition][bank] = u_partition.g_bank[bank].u_bank.read_data;
    end
  end

endmodule
