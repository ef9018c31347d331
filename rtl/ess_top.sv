// Top of the shaper: the spine units between the payload, FEC and AHB pins, and the eight
// partitions in four rows, partition p in row p/2 on the west side when p is even. Indices
// enter at the north end, are dispatched from the centre in a strict row rotation, and the
// blocks come back through one station per row to the collector and leave at the south end.
module ess_top (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // Payload from the framer
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [127:0] payload_data,

  // Amplitudes to the FEC encoder
  output logic         fec_valid,
  input  logic         fec_ready,
  output logic [127:0] fec_data,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Unit copies of the core reset
  localparam int UNIT_PAYLOAD = 0;
  localparam int UNIT_GEARBOX = 1;
  localparam int UNIT_DISPATCHER = 2;
  localparam int UNIT_COLLECTOR = 3;
  localparam int UNIT_OUTPUT = 4;
  localparam int UNIT_BRIDGE = 5;
  localparam int UNIT_STATION = 6;
  localparam int UNITS = 10;

  // Reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;

  ess_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ess_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  ess_reset_sync u_core_reset_fabric_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_fabric_n)
  );

  // Staggered row resets and unit resets
  logic [3:0]       row_reset_n;
  logic [UNITS-1:0] unit_reset;

  ess_spine_reset #(
    .UNITS (UNITS)
  ) u_spine_reset (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .row_reset_n (row_reset_n),
    .unit_reset  (unit_reset)
  );

  // AHB-Lite slave
  logic        enable;
  logic        clear_bad;
  logic        table_ready;
  logic        bad_index;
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

  // Control into clk_core
  logic enable_core;
  logic clear_bad_core;

  ess_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk (clk_core),
    .d   ({clear_bad, enable}),
    .q   ({clear_bad_core, enable_core})
  );

  // Table bridge
  logic             bridge_table_write;
  logic [7:0]       bridge_table_read;
  logic [9:0]       bridge_table_address;
  logic [63:0]      bridge_table_write_data;
  logic             total_load;
  logic [48:0]      total_value;
  logic [3:0]       station_read_valid;
  logic [3:0][63:0] station_read_data;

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
    .read_valid        (station_read_valid),
    .read_data         (station_read_data)
  );

  // Payload buffer and gearbox
  logic         payload_idle;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_take;
  logic         gearbox_idle;
  logic         pair_valid;
  logic [95:0]  pair_data;
  logic         pair_pop;
  logic [1:0]   slot_lead;
  logic [2:0]   lanes_held;

  ess_payload_buffer u_payload_buffer (
    .clk           (clk_core),
    .reset         (unit_reset[UNIT_PAYLOAD]),
    .core_reset_n  (core_reset_n),
    .enable        (enable_core),
    .slot_lead     (slot_lead),
    .lanes_held    (lanes_held),
    .hold          (result_hold),
    .payload_valid (payload_valid),
    .payload_ready (payload_ready),
    .payload_data  (payload_data),
    .out_valid     (word_valid),
    .out_data      (word_data),
    .out_take      (word_take),
    .idle          (payload_idle)
  );

  ess_gearbox u_gearbox (
    .clk        (clk_core),
    .reset      (unit_reset[UNIT_GEARBOX]),
    .in_valid   (word_valid),
    .in_data    (word_data),
    .in_take    (word_take),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_pop   (pair_pop),
    .lanes_held (lanes_held),
    .idle       (gearbox_idle)
  );

  // Dispatcher
  logic        result_hold;
  logic        hold_next;
  logic [7:0]  dispatch_valid;
  logic [47:0] dispatch_index_west;
  logic [47:0] dispatch_index_east;
  logic [7:0]  credit_return;
  logic        dispatcher_idle;

  ess_dispatcher u_dispatcher (
    .clk                 (clk_core),
    .reset               (unit_reset[UNIT_DISPATCHER]),
    .pair_valid          (pair_valid),
    .pair_data           (pair_data),
    .pair_pop            (pair_pop),
    .hold                (result_hold),
    .hold_next           (hold_next),
    .dispatch_valid      (dispatch_valid),
    .dispatch_index_west (dispatch_index_west),
    .dispatch_index_east (dispatch_index_east),
    .credit_return       (credit_return),
    .total_load          (total_load),
    .total_value         (total_value),
    .clear_bad           (clear_bad_core),
    .bad_index           (bad_index),
    .slot_lead           (slot_lead),
    .idle                (dispatcher_idle)
  );

  // Spine stations, one per row
  logic [7:0]             result_valid;
  logic [7:0][63:0]       result_data;
  logic [7:0]             table_read_valid;
  logic [7:0][63:0]       table_read_data;
  logic [7:0]             status_idle;
  logic [7:0]             collect_valid;
  logic [7:0][63:0]       collect_data;
  logic [3:0]             station_table_write;
  logic [3:0][1:0]        station_table_read;
  logic [3:0][9:0]        station_table_address;
  logic [3:0][63:0]       station_table_write_data;
  logic [3:0]             station_idle;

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
      .read_valid          (station_read_valid[row]),
      .read_data           (station_read_data[row]),
      .status_idle         (status_idle[2 * row +: 2]),
      .idle                (station_idle[row])
    );
  end

  // Collector and FEC output
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         collector_idle;
  logic         output_idle;

  ess_collector u_collector (
    .clk       (clk_core),
    .reset     (unit_reset[UNIT_COLLECTOR]),
    .in_valid  (collect_valid),
    .in_data   (collect_data),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_ready (beat_ready),
    .hold      (result_hold),
    .hold_next (hold_next),
    .idle      (collector_idle)
  );

  ess_fec_buffer u_fec_buffer (
    .clk          (clk_core),
    .reset        (unit_reset[UNIT_OUTPUT]),
    .core_reset_n (core_reset_n),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .in_ready     (beat_ready),
    .fec_valid    (fec_valid),
    .fec_ready    (fec_ready),
    .fec_data     (fec_data),
    .idle         (output_idle)
  );

  // Table-ready bit
  ess_core_status u_core_status (
    .clk             (clk_core),
    .reset           (unit_reset[UNIT_BRIDGE]),
    .enable          (enable_core),
    .payload_idle    (payload_idle),
    .gearbox_idle    (gearbox_idle),
    .dispatcher_idle (dispatcher_idle),
    .station_idle    (station_idle),
    .collector_idle  (collector_idle),
    .output_idle     (output_idle),
    .table_ready     (table_ready)
  );

  // The top's own chains are stitched in layout
  assign scan_out[35:32] = 4'd0;

  // Partitions
  ess_partition u_partition_0 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[0]),
    .dispatch_valid   (dispatch_valid[0]),
    .dispatch_index   (dispatch_index_west),
    .credit_return    (credit_return[0]),
    .result_valid     (result_valid[0]),
    .result_data      (result_data[0]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[0]),
    .table_read       (station_table_read[0][0]),
    .table_address    (station_table_address[0]),
    .table_write_data (station_table_write_data[0]),
    .table_read_valid (table_read_valid[0]),
    .table_read_data  (table_read_data[0]),
    .status_idle      (status_idle[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  ess_partition u_partition_1 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[0]),
    .dispatch_valid   (dispatch_valid[1]),
    .dispatch_index   (dispatch_index_east),
    .credit_return    (credit_return[1]),
    .result_valid     (result_valid[1]),
    .result_data      (result_data[1]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[0]),
    .table_read       (station_table_read[0][1]),
    .table_address    (station_table_address[0]),
    .table_write_data (station_table_write_data[0]),
    .table_read_valid (table_read_valid[1]),
    .table_read_data  (table_read_data[1]),
    .status_idle      (status_idle[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ess_partition u_partition_2 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[1]),
    .dispatch_valid   (dispatch_valid[2]),
    .dispatch_index   (dispatch_index_west),
    .credit_return    (credit_return[2]),
    .result_valid     (result_valid[2]),
    .result_data      (result_data[2]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[1]),
    .table_read       (station_table_read[1][0]),
    .table_address    (station_table_address[1]),
    .table_write_data (station_table_write_data[1]),
    .table_read_valid (table_read_valid[2]),
    .table_read_data  (table_read_data[2]),
    .status_idle      (status_idle[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ess_partition u_partition_3 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[1]),
    .dispatch_valid   (dispatch_valid[3]),
    .dispatch_index   (dispatch_index_east),
    .credit_return    (credit_return[3]),
    .result_valid     (result_valid[3]),
    .result_data      (result_data[3]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[1]),
    .table_read       (station_table_read[1][1]),
    .table_address    (station_table_address[1]),
    .table_write_data (station_table_write_data[1]),
    .table_read_valid (table_read_valid[3]),
    .table_read_data  (table_read_data[3]),
    .status_idle      (status_idle[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  ess_partition u_partition_4 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[2]),
    .dispatch_valid   (dispatch_valid[4]),
    .dispatch_index   (dispatch_index_west),
    .credit_return    (credit_return[4]),
    .result_valid     (result_valid[4]),
    .result_data      (result_data[4]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[2]),
    .table_read       (station_table_read[2][0]),
    .table_address    (station_table_address[2]),
    .table_write_data (station_table_write_data[2]),
    .table_read_valid (table_read_valid[4]),
    .table_read_data  (table_read_data[4]),
    .status_idle      (status_idle[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  ess_partition u_partition_5 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[2]),
    .dispatch_valid   (dispatch_valid[5]),
    .dispatch_index   (dispatch_index_east),
    .credit_return    (credit_return[5]),
    .result_valid     (result_valid[5]),
    .result_data      (result_data[5]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[2]),
    .table_read       (station_table_read[2][1]),
    .table_address    (station_table_address[2]),
    .table_write_data (station_table_write_data[2]),
    .table_read_valid (table_read_valid[5]),
    .table_read_data  (table_read_data[5]),
    .status_idle      (status_idle[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  ess_partition u_partition_6 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[3]),
    .dispatch_valid   (dispatch_valid[6]),
    .dispatch_index   (dispatch_index_west),
    .credit_return    (credit_return[6]),
    .result_valid     (result_valid[6]),
    .result_data      (result_data[6]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[3]),
    .table_read       (station_table_read[3][0]),
    .table_address    (station_table_address[3]),
    .table_write_data (station_table_write_data[3]),
    .table_read_valid (table_read_valid[6]),
    .table_read_data  (table_read_data[6]),
    .status_idle      (status_idle[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  ess_partition u_partition_7 (
    .clk_core         (clk_core),
    .rst_core_n       (row_reset_n[3]),
    .dispatch_valid   (dispatch_valid[7]),
    .dispatch_index   (dispatch_index_east),
    .credit_return    (credit_return[7]),
    .result_valid     (result_valid[7]),
    .result_data      (result_data[7]),
    .result_hold      (result_hold),
    .table_write      (station_table_write[3]),
    .table_read       (station_table_read[3][1]),
    .table_address    (station_table_address[3]),
    .table_write_data (station_table_write_data[3]),
    .table_read_valid (table_read_valid[7]),
    .table_read_data  (table_read_data[7]),
    .status_idle      (status_idle[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

endmodule
