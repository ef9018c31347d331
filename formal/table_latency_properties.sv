// Read-latency properties of the table path, on ess_table_latency with every input free
module table_latency_proof #(
  parameter READ_BOUND = 8,
  parameter ANSWER_COUNT = 4,
  parameter RESET_CYCLES = 36,
  parameter CHECK_TIMING = 1,
  parameter CHECK_HOLD = 1,
  parameter CHECK_WORD = 1,
  parameter CHECK_QUIET = 0,
  parameter ASSUME_QUIET = 0,
  parameter ASSUME_TIMING = 0,
  parameter BANK_OFFSET = 0
) (
  input          clk_core,
  input          rst_core_n,
  input          scan_en,
  input          request,
  input  [1:0]   request_operation,
  input  [9:0]   request_address,
  input  [2:0]   request_partition,
  input  [63:0]  request_data,
  input  [7:0]   dispatch_valid,
  input  [47:0]  dispatch_index_west,
  input  [47:0]  dispatch_index_east,
  input          fec_ready,
  input          hold_in
);

  wire          acknowledge;
  wire [63:0]   read_word;
  wire [7:0]    table_read;
  wire [9:0]    table_address;
  wire          table_write;
  wire [3:0]    read_valid;
  wire [255:0]  read_data;
  wire          result_hold;
  wire [7:0]    status_idle;
  wire [3:0]    station_idle;
  wire          collector_idle;
  wire          bridge_capture;
  wire          bridge_busy;
  wire          bridge_reset;
  wire [7:0]    lane_reads;
  wire [7:0]    partition_busy;
  wire [7:0]    partition_dispatch;
  wire [7:0]    partition_hold;
  wire [7:0]    station_results;
  wire [4095:0] bank_read_data;

  ess_table_latency design_under_proof (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_operation   (request_operation),
    .request_address     (request_address),
    .request_partition   (request_partition),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .read_word           (read_word),
    .dispatch_valid      (dispatch_valid),
    .dispatch_index_west (dispatch_index_west),
    .dispatch_index_east (dispatch_index_east),
    .fec_ready           (fec_ready),
    .hold_in             (hold_in),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write         (table_write),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .result_hold         (result_hold),
    .status_idle         (status_idle),
    .station_idle        (station_idle),
    .collector_idle      (collector_idle),
    .bridge_capture      (bridge_capture),
    .bridge_busy         (bridge_busy),
    .bridge_reset        (bridge_reset),
    .lane_reads          (lane_reads),
    .partition_busy      (partition_busy),
    .partition_dispatch  (partition_dispatch),
    .partition_hold      (partition_hold),
    .station_results     (station_results),
    .bank_read_data      (bank_read_data)
  );

  // Core reset pin
  reg [5:0] reset_cycles = 6'd0;
  reg       started = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n)
      reset_cycles <= 6'd0;
    else if (reset_cycles != 6'd63)
      reset_cycles <= reset_cycles + 6'd1;
    if (rst_core_n)
      started <= 1'b1;
  end

  always @* begin
    if ($initstate)
      assume (!rst_core_n);
    if (reset_cycles != 6'd0 && reset_cycles < RESET_CYCLES)
      assume (!rst_core_n);
  end

  // Counter of the mutant run's rule, 0 in the cycle after a read is sent
  wire sent = |table_read;
  wire answered = |read_valid;
  reg [3:0] since_read = 4'd15;

  always @(posedge clk_core) begin
    if (sent)
      since_read <= 4'd0;
    else if (since_read != 4'd15)
      since_read <= since_read + 4'd1;
  end

  // Last read sent: its partition and bank, whether it is answered, and whether the core
  // reset pin has been low since it was sent
  reg [2:0] read_partition = 3'd0;
  reg [2:0] read_bank = 3'd0;
  reg       pending = 1'b0;
  reg       cut = 1'b0;
  reg [2:0] sent_partition;
  integer   partition;

  always @* begin
    sent_partition = 3'd0;
    for (partition = 0; partition < 8; partition = partition + 1)
      if (table_read[partition])
        sent_partition = sent_partition | partition;
  end

  always @(posedge clk_core) begin
    if (sent) begin
      read_partition <= sent_partition;
      read_bank <= table_address[7:5];
      pending <= 1'b1;
      cut <= !rst_core_n;
    end else begin
      if (answered)
        pending <= 1'b0;
      if (!rst_core_n)
        cut <= 1'b1;
    end
  end

  // Core idle as the table-ready bit sees it, with nothing dispatched in the cycle before
  // or since
  wire core_idle = &status_idle && &station_idle && collector_idle;
  reg  dispatched = 1'b1;
  reg  quiet = 1'b0;

  always @(posedge clk_core) begin
    dispatched <= dispatch_valid != 8'd0;
    quiet <= (quiet || (core_idle && !dispatched)) && dispatch_valid == 8'd0;
  end

  // A table access is taken only once the core is quiet, and the dispatcher sends nothing
  // until it is answered. As in the top, an index goes out only in a cycle in which the
  // hold is low and was sampled low at its starting edge.
  reg hold_sampled = 1'b0;

  always @(posedge clk_core) begin
    hold_sampled <= result_hold;
  end

  always @* begin
    if (started && bridge_capture)
      assume (quiet);
    if (started && (bridge_capture || bridge_busy))
      assume (dispatch_valid == 8'd0);
    if (started && (result_hold || hold_sampled))
      assume (dispatch_valid == 8'd0);
  end

  // Quiet core: no hold and no lane reading a bank. This lemma has a task of its own, and
  // the other tasks may assume it once it is proved, since it assumes none of them. The
  // helpers make it inductive: a partition that reports idle holds nothing, a frozen
  // partition has taken no index, and a quiet core holds nothing from a partition's
  // dispatch port to the collector.
  wire [7:0] idle_but_busy = status_idle & partition_busy;
  wire [7:0] frozen_with_index = partition_hold & partition_dispatch;
  wire       quiet_holds = partition_busy == 8'd0 && partition_dispatch == 8'd0 && station_results == 8'd0 &&
                           collector_idle;

  always @* begin
    if (started && CHECK_QUIET) begin
      idle_holds_nothing: assert (idle_but_busy == 8'd0);
      frozen_takes_nothing: assert (frozen_with_index == 8'd0);
      quiet_holds_nothing: assert (!quiet || quiet_holds);
      lanes_quiet: assert (!quiet || lane_reads == 8'd0);
      hold_quiet: assert (!quiet || !result_hold);
    end
    if (started && quiet && ASSUME_QUIET)
      assume (lane_reads == 8'd0 && !result_hold);
  end

  // Properties from the end of the first reset
  wire        waiting = pending && !cut;
  wire [3:0]  read_row = 4'd1 << read_partition[2:1];
  wire [63:0] answer_word = read_data[63:0] | read_data[127:64] | read_data[191:128] | read_data[255:192];
  wire [2:0]  word_bank = read_bank + BANK_OFFSET;
  wire [63:0] bank_word = bank_read_data[{read_partition, word_bank, 6'd0} +: 64];

  wire not_late = !(answered && since_read > READ_BOUND);
  wire in_time = !(waiting && !answered && since_read >= READ_BOUND);
  wire on_count = !answered || since_read == ANSWER_COUNT;
  wire for_read = !answered || (pending && read_valid == read_row);
  wire cut_silent = !(answered && cut && rst_core_n);
  wire quiet_reading = !waiting || (quiet && bridge_busy);

  always @* begin
    if (started && CHECK_TIMING) begin
      answer_not_late: assert (not_late);
      answer_in_time: assert (in_time);
      answer_count: assert (on_count);
      answer_for_read: assert (for_read);
      cut_read_silent: assert (cut_silent);
      quiet_while_reading: assert (quiet_reading);
    end
    if (started && ASSUME_TIMING)
      assume (not_late && in_time && on_count && for_read && cut_silent && quiet_reading);
    if (started && CHECK_HOLD)
      hold_low_while_reading: assert (!(waiting && result_hold));
    if (started && CHECK_WORD)
      answer_word_read: assert (!(answered && waiting) || answer_word == bank_word);
  end

  // Reachability: an answer, and an answer to a read sent after a read that the core reset
  // cut between its send and its answer
  reg cut_mid_read = 1'b0;

  always @(posedge clk_core) begin
    if (started && waiting && !answered && !rst_core_n)
      cut_mid_read <= 1'b1;
  end

  always @* begin
    if (started) begin
      read_answered: cover (waiting && answered);
      read_answered_after_cut: cover (cut_mid_read && waiting && answered);
    end
  end

endmodule
