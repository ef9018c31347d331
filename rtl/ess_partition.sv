// Unranking partition: LANES lanes of four block contexts share eight table banks, which
// rotate among the lanes once per frame of four cycles, so each context reads the bank of
// its own position at every step and a block takes exactly 128 cycles. A block starts only
// in the lane that owns bank 0, at most one per frame, and its result is loaded into the
// port register in slot 3 of the frame 32 frames after its start, so blocks leave in start
// order at a fixed cycle of the frame. The registered hold input stops the root clock gate,
// which freezes everything but the hold and reset registers.
module ess_partition #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dispatch_valid,
  input  logic [47:0] dispatch_index,
  output logic        credit_return,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_hold,
  input  logic        table_write,
  input  logic        table_read,
  input  logic [9:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic        table_read_valid,
  output logic [63:0] table_read_data,
  output logic        status_idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // Reset and hold port registers on the ungated clock
  logic reset_q;
  logic hold_q;

  always_ff @(posedge clk_core) begin
    reset_q <= !rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset_q)
      hold_q <= 1'b0;
    else
      hold_q <= result_hold;
  end

  // Root clock gate
  logic root_enable;
  logic clk_root;

  assign root_enable = !hold_q;

  ess_clock_gate u_root_gate (
    .clk_in      (clk_core),
    .enable      (root_enable),
    .test_enable (scan_en),
    .clk_out     (clk_root)
  );

  // Slot and one-hot frame (mod 8) from reset release
  logic [1:0] slot;
  logic [7:0] frame;
  logic [7:0] read_frame;
  logic       frame_end;

  assign frame_end = slot == 2'd3;

  always_ff @(posedge clk_root) begin
    if (reset_q) begin
      slot <= 2'd0;
      frame <= 8'd1;
    end else begin
      slot <= slot + 2'd1;
      if (frame_end)
        frame <= {frame[6:0], frame[7]};
    end
  end

  // Slot 3 reads its bank in the next frame, so the read crossbar follows one cycle behind
  always_ff @(posedge clk_root) begin
    read_frame <= frame;
  end

  // Dispatch port registers and FIFO
  logic        dispatch_valid_q;
  logic [47:0] dispatch_index_q;

  always_ff @(posedge clk_root) begin
    if (reset_q)
      dispatch_valid_q <= 1'b0;
    else
      dispatch_valid_q <= dispatch_valid;
  end

  always_ff @(posedge clk_root) begin
    dispatch_index_q <= dispatch_index;
  end

  logic        start;
  logic [47:0] start_index;
  logic        queue_empty;

  ess_fifo #(
    .WIDTH         (48),
    .POINTER_WIDTH (2)
  ) u_dispatch_fifo (
    .clk       (clk_root),
    .reset     (reset_q),
    .push      (dispatch_valid_q),
    .push_data (dispatch_index_q),
    .pop       (start),
    .head_data (start_index),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  // Start rule: in frame f only lane (-f) mod 8 owns bank 0, and it starts at most one
  // block, in the first slot whose context is free while the FIFO holds an index
  logic [LANES-1:0] start_lane;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_free;
  logic             started_in_frame;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      start_lane[lane] = frame[(8 - lane) % 8];
  end

  assign start = !queue_empty && !started_in_frame && (|(start_lane & lane_free));
  assign lane_start = start ? start_lane : '0;

  always_ff @(posedge clk_root) begin
    if (reset_q)
      started_in_frame <= 1'b0;
    else if (frame_end)
      started_in_frame <= 1'b0;
    else if (start)
      started_in_frame <= 1'b1;
  end

  always_ff @(posedge clk_root) begin
    if (reset_q)
      credit_return <= 1'b0;
    else
      credit_return <= start;
  end

  // Lanes
  logic [LANES-1:0]       lane_read_enable;
  logic [LANES-1:0][6:0]  lane_read_address;
  logic [LANES-1:0][63:0] lane_word;
  logic [LANES-1:0]       lane_finishing;
  logic [LANES-1:0][63:0] lane_result;
  logic [LANES-1:0]       lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ess_lane u_lane (
      .clk             (clk_root),
      .reset           (reset_q),
      .scan_en         (scan_en),
      .start           (lane_start[lane]),
      .start_index     (start_index),
      .read_enable     (lane_read_enable[lane]),
      .read_address    (lane_read_address[lane]),
      .word            (lane_word[lane]),
      .free            (lane_free[lane]),
      .finishing       (lane_finishing[lane]),
      .finished_result (lane_result[lane]),
      .busy            (lane_busy[lane])
    );
  end

  // Crossbars
  logic [7:0]       crossbar_enable;
  logic [7:0][6:0]  crossbar_address;
  logic [7:0][63:0] bank_read_data;

  ess_addr_crossbar #(
    .LANES (LANES)
  ) u_addr_crossbar (
    .frame        (frame),
    .lane_enable  (lane_read_enable),
    .lane_address (lane_read_address),
    .bank_enable  (crossbar_enable),
    .bank_address (crossbar_address)
  );

  ess_read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .read_frame (read_frame),
    .bank_data  (bank_read_data),
    .lane_word  (lane_word)
  );

  // Table port
  logic [7:0]  table_access;
  logic        table_write_enable;
  logic [6:0]  table_word;
  logic [63:0] table_data;

  ess_table_port u_table_port (
    .clk              (clk_root),
    .reset            (reset_q),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .bank_access      (table_access),
    .bank_write       (table_write_enable),
    .bank_word        (table_word),
    .bank_write_data  (table_data),
    .bank_read_data   (bank_read_data)
  );

  // Banks. Table accesses come only while every lane is idle, so they take the pins
  // without arbitration.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       bank_enable;
    logic       bank_write;
    logic [6:0] bank_address;

    assign bank_enable = crossbar_enable[bank] | table_access[bank];
    assign bank_write = table_access[bank] & table_write_enable;
    assign bank_address = table_access[bank] ? table_word : crossbar_address[bank];

    ess_sram_128x64 u_bank (
      .clk          (clk_root),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (table_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // Block assembly and result port
  logic assembly_busy;

  ess_block_assembly #(
    .LANES (LANES)
  ) u_block_assembly (
    .clk            (clk_root),
    .reset          (reset_q),
    .frame_end      (frame_end),
    .lane_finishing (lane_finishing),
    .lane_result    (lane_result),
    .busy           (assembly_busy),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  // Idle: nothing queued, in flight or waiting for the result port
  always_ff @(posedge clk_root) begin
    if (reset_q)
      status_idle <= 1'b0;
    else
      status_idle <= !dispatch_valid_q && queue_empty && !(|lane_busy) && !assembly_busy;
  end

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_root) begin
    if (reset_q)
      checks_armed <= 1'b1;
  end

  no_table_access_in_flight: assert property (@(posedge clk_root) disable iff (!checks_armed || reset_q !== 1'b0) !((|table_access) && (|crossbar_enable)));

endmodule
