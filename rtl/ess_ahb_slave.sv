// AHB-Lite slave on clk_fabric with the control and table registers. Register accesses
// finish with zero wait states: the read data register is loaded at the address-phase edge
// from the values the registers will hold in the data phase, so a read right after a write
// returns the new value. A table access stretches its data phase while a four-phase request
// crosses to the core bridge, and ends with ERROR if the core reset is seen first. The
// address phase is captured by registers without reset, so a transfer that starts in the
// last cycles of the fabric reset waits until the slave is out of reset and is then served.
// A sticky ACCESS_ERROR bit in STATUS records every two-cycle ERROR until a CTRL write with
// CLEAR_ERROR clears it. Its register has a synchronous reset and no enable, as the metal
// fix of release 1.2 builds it from a spare scan flop.
//
// The fabric reset comes from its synchronizer, whose output falls asynchronously with
// rst_fabric_n, and is registered once (reset_q) before any other slave logic reads it. So
// every register that the reset decides sees the assertion at one and the same edge: the
// slave is in reset from the edge after the one at which reset_q takes it. An access whose
// data phase ends at an edge outside reset counts (a register write is committed, a table
// read loads TABLE_DATA_HI); one whose data phase would end at an edge in reset is dropped.
module ess_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Control to the core
  output logic        enable,
  output logic        clear_bad,

  // Status from the core
  input  logic        table_ready,
  input  logic        bad_index,

  // Table request to the core bridge
  output logic        request,
  output logic [1:0]  request_operation,
  output logic [9:0]  request_address,
  output logic [2:0]  request_partition,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [63:0] read_word
);

  // Register offsets, haddr[4:2]
  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_TOTAL_LO = 3'd2;
  localparam logic [2:0] INDEX_TOTAL_HI = 3'd3;
  localparam logic [2:0] INDEX_TABLE_ADDR = 3'd4;
  localparam logic [2:0] INDEX_TABLE_DATA_LO = 3'd5;
  localparam logic [2:0] INDEX_TABLE_DATA_HI = 3'd6;

  // Operation codes of the held request
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_TOTAL = 2'd3;

  // Cycles after a CTRL write or the reset in which table_ready is not trusted
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  // Data-phase states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ERROR = 2'd1;
  localparam logic [1:0] STATE_TABLE_START = 2'd2;
  localparam logic [1:0] STATE_TABLE_WAIT = 2'd3;

  // Crossings from the core
  logic table_ready_seen;
  logic bad_index_seen;
  logic acknowledge_seen;

  ess_sync u_table_ready_sync (
    .clk (clk),
    .d   (table_ready),
    .q   (table_ready_seen)
  );

  ess_sync u_bad_index_sync (
    .clk (clk),
    .d   (bad_index),
    .q   (bad_index_seen)
  );

  ess_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Fabric reset after its synchronizer, one register before any slave logic
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Core reset after its synchronizer, two registers before any slave logic
  logic core_reset_delayed_q;
  logic core_in_reset_q;

  always_ff @(posedge clk) begin
    core_reset_delayed_q <= !core_reset_n;
    core_in_reset_q <= core_reset_delayed_q;
  end

  // Address-phase decode
  logic       transfer;
  logic       pin_error;
  logic       pin_table;

  assign transfer = hsel && htrans[1] && hready;
  assign pin_error = haddr[11:5] != 7'd0 || haddr[1:0] != 2'd0 || haddr[4:2] == 3'd7 || hsize != 3'd2 || (hwrite && haddr[4:2] == INDEX_STATUS);
  assign pin_table = hwrite ? (haddr[4:2] == INDEX_TOTAL_HI || haddr[4:2] == INDEX_TABLE_DATA_HI) : haddr[4:2] == INDEX_TABLE_DATA_LO;

  // Address-phase capture, no reset, so a transfer in the last reset cycles is kept
  logic       phase_valid_q;
  logic       phase_error_q;
  logic       phase_table_q;
  logic       phase_write_q;
  logic [2:0] phase_index_q;

  always_ff @(posedge clk) begin
    if (hready) begin
      phase_valid_q <= hsel && htrans[1];
      phase_error_q <= pin_error;
      phase_table_q <= pin_table;
      phase_write_q <= hwrite;
      phase_index_q <= haddr[4:2];
    end
  end

  // A transfer taken during the reset is served at the first edge out of it. Four stages
  // cover the edge at which the pin rises, the two synchronizer edges and the edge of
  // reset_q, and they start from known values because the master drives IDLE while the
  // reset pin is low.
  logic [3:0] held_q;
  logic       serve_held;

  always_ff @(posedge clk) begin
    if (reset_q)
      held_q <= {held_q[2:0], transfer};
    else
      held_q <= 4'd0;
  end

  assign serve_held = |held_q;

  // Access to decide at this edge
  logic       access_valid;
  logic       access_error;
  logic       access_table;
  logic       access_write;
  logic [2:0] access_index;

  assign access_valid = serve_held ? phase_valid_q : transfer;
  assign access_error = serve_held ? phase_error_q : pin_error;
  assign access_table = serve_held ? phase_table_q : pin_table;
  assign access_write = serve_held ? phase_write_q : hwrite;
  assign access_index = serve_held ? phase_index_q : haddr[4:2];

  // Registers
  logic [1:0]  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_pending_q;
  logic        read_pending_q;
  logic        enable_q;
  logic        clear_bad_q;
  logic [3:0]  guard_q;
  logic [31:0] total_lo_q;
  logic [16:0] total_hi_q;
  logic [9:0]  table_address_q;
  logic [2:0]  table_partition_q;
  logic [31:0] data_lo_q;
  logic [31:0] read_hi_q;
  logic        request_q;
  logic [1:0]  request_operation_q;
  logic [63:0] request_data_q;
  logic        access_error_q;

  // Register write at the edge that ends its data phase
  logic commit;
  logic commit_ctrl;
  logic commit_total_lo;
  logic commit_table_addr;
  logic commit_data_lo;

  assign commit = write_pending_q && !reset_q;
  assign commit_ctrl = commit && phase_index_q == INDEX_CTRL;
  assign commit_total_lo = commit && phase_index_q == INDEX_TOTAL_LO;
  assign commit_table_addr = commit && phase_index_q == INDEX_TABLE_ADDR;
  assign commit_data_lo = commit && phase_index_q == INDEX_TABLE_DATA_LO;

  // Table read: TABLE_DATA_HI takes word[63:32] at the edge that ends the read's data phase,
  // by the same rule as a register write, and a read of it at once returns the new half
  logic commit_read;

  assign commit_read = read_pending_q && !reset_q;

  // Values in the coming data phase
  logic        enable_next;
  logic        clear_bad_next;
  logic [3:0]  guard_next;
  logic [31:0] total_lo_next;
  logic [9:0]  table_address_next;
  logic [2:0]  table_partition_next;
  logic        table_ready_next;
  logic        clear_error;
  logic        access_error_next;

  assign enable_next = commit_ctrl ? hwdata[0] : enable_q;
  assign clear_bad_next = commit_ctrl ? hwdata[1] : clear_bad_q;
  assign guard_next = commit_ctrl ? GUARD_CYCLES : guard_q - 4'(guard_q != 4'd0);
  assign total_lo_next = commit_total_lo ? hwdata : total_lo_q;
  assign table_address_next = commit_table_addr ? hwdata[9:0] : table_address_q;
  assign table_partition_next = commit_table_addr ? hwdata[18:16] : table_partition_q;

  // ACCESS_ERROR (release 1.2): set at the edge that ends the first cycle of a two-cycle
  // ERROR, seen on the registered response, and cleared at the edge that ends the data phase
  // of a CTRL write with CLEAR_ERROR (bit 2) at 1. The two edges never coincide, and the set
  // wins if they did. Reads leave it alone.
  assign clear_error = commit_ctrl && hwdata[2];
  assign access_error_next = (hresp_q && !hreadyout_q) || (access_error_q && !clear_error);

  // The one TABLE_READY bit: STATUS reads it and a table access is decided by it
  assign table_ready_next = table_ready_seen && !core_in_reset_q && guard_next == 4'd0;

  logic [31:0] read_value;

  always_comb begin
    case (access_index)
      INDEX_CTRL:
        read_value = {30'd0, clear_bad_next, enable_next};
      INDEX_STATUS:
        read_value = {28'd0, access_error_next, bad_index_seen, core_in_reset_q, table_ready_next};
      INDEX_TOTAL_LO:
        read_value = total_lo_next;
      INDEX_TOTAL_HI:
        read_value = {15'd0, total_hi_q};
      INDEX_TABLE_ADDR:
        read_value = {13'd0, table_partition_next, 6'd0, table_address_next};
      INDEX_TABLE_DATA_HI:
        read_value = commit_read ? read_word[63:32] : read_hi_q;
      default:
        read_value = 32'd0;
    endcase
  end

  // Operation of the table access in its data phase
  logic [1:0] operation;

  always_comb begin
    if (!phase_write_q)
      operation = OPERATION_READ;
    else if (phase_index_q == INDEX_TOTAL_HI)
      operation = OPERATION_TOTAL;
    else
      operation = OPERATION_WRITE;
  end

  // Data-phase state machine
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q <= STATE_IDLE;
      hreadyout_q <= !(transfer || held_q[0] || held_q[1] || held_q[2]);
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (access_valid && (access_error || (access_table && !table_ready_next))) begin
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end else if (access_valid && access_table) begin
            hreadyout_q <= 1'b0;
            state_q <= STATE_TABLE_START;
          end else if (access_valid && access_write) begin
            write_pending_q <= 1'b1;
          end else if (access_valid) begin
            hrdata_q <= read_value;
          end
        end
        STATE_ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= STATE_IDLE;
        end
        STATE_TABLE_START: begin
          if (core_in_reset_q) begin
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end else if (!acknowledge_seen) begin
            request_q <= 1'b1;
            state_q <= STATE_TABLE_WAIT;
          end
        end
        STATE_TABLE_WAIT: begin
          if (acknowledge_seen) begin
            request_q <= 1'b0;
            hreadyout_q <= 1'b1;
            state_q <= STATE_IDLE;
            if (operation == OPERATION_READ) begin
              hrdata_q <= read_word[31:0];
              read_pending_q <= 1'b1;
            end
          end else if (core_in_reset_q) begin
            request_q <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end
        end
      endcase
    end
  end

  // Control register and guard
  always_ff @(posedge clk) begin
    if (reset_q) begin
      enable_q <= 1'b0;
      clear_bad_q <= 1'b0;
      guard_q <= GUARD_CYCLES;
    end else begin
      enable_q <= enable_next;
      clear_bad_q <= clear_bad_next;
      guard_q <= guard_next;
    end
  end

  // ACCESS_ERROR's register, reset by the synchronized fabric reset alone
  always_ff @(posedge clk) begin
    if (reset_q)
      access_error_q <= 1'b0;
    else
      access_error_q <= access_error_next;
  end

  // Holding registers, no reset
  logic request_start;

  assign request_start = !reset_q && state_q == STATE_TABLE_START && !core_in_reset_q && !acknowledge_seen;

  always_ff @(posedge clk) begin
    total_lo_q <= total_lo_next;
    table_address_q <= table_address_next;
    table_partition_q <= table_partition_next;
    if (commit_data_lo)
      data_lo_q <= hwdata;
    if (request_start) begin
      request_operation_q <= operation;
      if (operation == OPERATION_TOTAL) begin
        total_hi_q <= hwdata[16:0];
        request_data_q <= {15'd0, hwdata[16:0], total_lo_q};
      end else if (operation == OPERATION_WRITE) begin
        request_data_q <= {hwdata, data_lo_q};
      end
    end
    if (commit_read)
      read_hi_q <= read_word[63:32];
  end

  // Outputs
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign enable = enable_q;
  assign clear_bad = clear_bad_q;
  assign request = request_q;
  assign request_operation = request_operation_q;
  assign request_address = table_address_q;
  assign request_partition = table_partition_q;
  assign request_data = request_data_q;

  // Checks start once a reset has been seen, since a random start state is not judged
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_q)
      checks_armed <= 1'b1;
  end

  error_takes_two_cycles: assert property (@(posedge clk) disable iff (!checks_armed || reset_q !== 1'b0) hresp && !hreadyout |=> hresp && hreadyout);
  request_after_acknowledge_low: assert property (@(posedge clk) disable iff (!checks_armed || reset_q !== 1'b0) $rose(request_q) |-> !$past(acknowledge_seen));
  request_held_until_answer: assert property (@(posedge clk) disable iff (!checks_armed || reset_q !== 1'b0) request_q && !acknowledge_seen && !core_in_reset_q |=> request_q);
  read_word_held_to_commit: assert property (@(posedge clk) disable iff (!checks_armed || reset_q !== 1'b0) read_pending_q |-> $stable(read_word));
  wait_only_in_table_access: assert property (@(posedge clk) disable iff (!checks_armed || reset_q !== 1'b0) !hreadyout && !hresp |-> serve_held || state_q == STATE_TABLE_START || state_q == STATE_TABLE_WAIT);

endmodule
