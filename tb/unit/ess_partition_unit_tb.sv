`timescale 1ns/1ps

// Unit testbench of ess_partition at its ports, cycle-exact against a model of the start rule
module ess_partition_unit_tb;

  // Clock
  real period_ns;
  logic clk_core;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  // Device under test
  logic        rst_core_n;
  logic        dispatch_valid;
  logic [47:0] dispatch_index;
  logic        credit_return;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_hold;
  logic        table_write;
  logic        table_read;
  logic [9:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        status_idle;
  logic [3:0]  scan_out;

  ess_partition dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .dispatch_valid   (dispatch_valid),
    .dispatch_index   (dispatch_index),
    .credit_return    (credit_return),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_hold      (result_hold),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .status_idle      (status_idle),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // Test data: one table word per address, vectors as {block, index}
  localparam int WORDS = 1024;
  localparam int MAX_VECTORS = 8192;
  localparam int RESET_CYCLES = 36;

  logic [63:0]  table_words [WORDS];
  logic [111:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Bench controls, set by the test sequence
  string test_name;
  int    errors;
  int    dispatch_percent;
  int    hold_percent;
  int    blocks_to_send;
  bit    reset_request;

  // Port mirrors: the reset and hold registers, and whether the last edge ran the partition
  bit mirror_reset;
  bit mirror_hold;
  bit edge_ran;
  bit reset_edge;
  int state;
  int origin;
  int hold_remaining;

  // Start rule model
  typedef struct {
    int          arrival;
    logic [63:0] block;
  } queued_t;

  typedef struct {
    int          due;
    logic [63:0] block;
  } expected_t;

  queued_t   queue_model [$];
  expected_t result_model [$];
  int        dispatch_state [$];
  int        context_release [8][4];
  bit        started_in_frame;
  bit        start_predicted;
  int        credits;
  int        blocks_inside;
  bit        dispatch_driven;
  int        next_vector;
  int        blocks_sent;
  int        blocks_checked;
  int        start_slot_count [4];
  int        dispatch_to_credit_min;
  int        dispatch_to_credit_max;
  int        credit_to_result_min;
  int        credit_to_result_max;

  // Table model
  typedef struct {
    bit          write;
    logic [9:0]  address;
    logic [63:0] data;
  } table_op_t;

  table_op_t   table_ops [$];
  logic [63:0] memory_model [WORDS];
  bit          read_stage [3];
  logic [63:0] read_expected [3];
  int          reads_checked;

  // Outputs of the previous state, for the freeze and hold checks
  logic        last_credit_return;
  logic        last_result_valid;
  logic [63:0] last_result_data;
  logic        last_table_read_valid;
  logic [63:0] last_table_read_data;
  logic        last_status_idle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR state %0d: %s", state, message);
  endfunction

  // Outputs must not move while the root clock is stopped
  function automatic void check_frozen();
    if (credit_return !== last_credit_return || result_valid !== last_result_valid
        || result_data !== last_result_data || table_read_valid !== last_table_read_valid
        || table_read_data !== last_table_read_data || status_idle !== last_status_idle)
      fail("an output moved while the partition was held");
  endfunction

  function automatic void check_reset_state();
    if (state > 3 && (credit_return !== 1'b0 || result_valid !== 1'b0 || table_read_valid !== 1'b0 || status_idle !== 1'b0))
      fail("a control output is not at its reset value");
    queue_model.delete();
    result_model.delete();
    dispatch_state.delete();
    foreach (context_release[lane, slot])
      context_release[lane][slot] = 0;
    started_in_frame = 0;
    start_predicted = 0;
    credits = 4;
    blocks_inside = 0;
    origin = state;
  endfunction

  // Checks of one running state against the model, then the model's own step
  function automatic void check_state();
    int slot;
    int frame;
    int start_lane;
    int due;

    if ($isunknown({credit_return, result_valid, table_read_valid, status_idle}))
      fail("a control output is unknown");

    // Credit and start
    if (credit_return !== start_predicted)
      fail($sformatf("credit_return %b, model %b", credit_return, start_predicted));
    if (credit_return === 1'b1)
      credits++;
    if (credits > 4)
      fail("more than four credits");

    // Result at its fixed cycle, in start order
    if (result_valid === 1'b1) begin
      if (result_model.size() == 0 || result_model[0].due != state) begin
        fail("result_valid with no block due");
      end else begin
        if (result_data !== result_model[0].block)
          fail($sformatf("block %0d is %h, model %h", blocks_checked, result_data, result_model[0].block));
        void'(result_model.pop_front());
        blocks_checked++;
      end
    end else begin
      if (result_model.size() != 0 && result_model[0].due == state)
        fail("block not delivered in its cycle");
      if (result_data !== last_result_data)
        fail("result_data moved without result_valid");
    end

    // Idle follows what was inside in the previous state
    if (status_idle !== (blocks_inside == 0))
      fail($sformatf("status_idle %b with %0d blocks inside", status_idle, blocks_inside));
    blocks_inside = blocks_inside + (dispatch_driven ? 1 : 0) - (result_valid === 1'b1 ? 1 : 0);
    if (dispatch_driven)
      queue_model.push_back(queued_t'{arrival: state + 1, block: vectors[next_vector][111:48]});
    if (dispatch_driven)
      next_vector = (next_vector + 1) % vector_count;

    // Table read three cycles after the request
    if (table_read_valid !== read_stage[2])
      fail("table_read_valid out of its cycle");
    if (read_stage[2] && table_read_data !== read_expected[2])
      fail($sformatf("table read %h, model %h", table_read_data, read_expected[2]));
    if (read_stage[2])
      reads_checked++;
    if (!read_stage[2] && table_read_data !== last_table_read_data)
      fail("table_read_data moved without table_read_valid");

    // Start rule for the cycle that follows this state
    slot = (state - origin) % 4;
    frame = (state - origin) / 4;
    start_lane = (8 - frame % 8) % 8;
    start_predicted = 0;
    if (!mirror_reset && queue_model.size() != 0 && queue_model[0].arrival <= state
        && !started_in_frame && context_release[start_lane][slot] <= frame) begin
      start_predicted = 1;
      started_in_frame = 1;
      context_release[start_lane][slot] = frame + 32;
      due = origin + 4 * (frame + 33);
      result_model.push_back(expected_t'{due: due, block: queue_model[0].block});
      void'(queue_model.pop_front());
      start_slot_count[slot]++;

      // Port latencies in running cycles: dispatch_valid to credit_return to result_valid
      if (state + 2 - dispatch_state[0] < dispatch_to_credit_min)
        dispatch_to_credit_min = state + 2 - dispatch_state[0];
      if (state + 2 - dispatch_state[0] > dispatch_to_credit_max)
        dispatch_to_credit_max = state + 2 - dispatch_state[0];
      if (due - state - 1 < credit_to_result_min)
        credit_to_result_min = due - state - 1;
      if (due - state - 1 > credit_to_result_max)
        credit_to_result_max = due - state - 1;
      void'(dispatch_state.pop_front());
    end
    if (slot == 3)
      started_in_frame = 0;
  endfunction

  // Inputs for the next edge
  function automatic void drive_inputs();
    bit next_runs;

    rst_core_n = !reset_request;
    dispatch_valid = 1'b0;
    table_write = 1'b0;
    table_read = 1'b0;
    dispatch_driven = 0;

    // Hold in bursts
    if (hold_remaining > 0) begin
      hold_remaining--;
    end else if (hold_percent > 0 && $urandom_range(99) < hold_percent) begin
      hold_remaining = $urandom_range(6);
    end
    result_hold = hold_remaining > 0;

    next_runs = !mirror_hold;
    if (!next_runs)
      return;

    // Table accesses come alone, also in reset, where the port still takes writes but drops reads
    if (table_ops.size() != 0) begin
      table_write = table_ops[0].write;
      table_read = !table_ops[0].write;
      table_address = table_ops[0].address;
      table_write_data = table_ops[0].write ? table_ops[0].data : {$urandom, $urandom};
      void'(table_ops.pop_front());
      return;
    end

    if (mirror_reset || reset_request || table_ops.size() != 0)
      return;

    if (blocks_sent < blocks_to_send && credits > 0 && $urandom_range(99) < dispatch_percent) begin
      dispatch_valid = 1'b1;
      dispatch_index = vectors[next_vector][47:0];
      dispatch_driven = 1;
      dispatch_state.push_back(state + 1);
      credits--;
      blocks_sent++;
    end
  endfunction

  // One clock: mirror the port registers, check, and drive the next inputs
  task automatic step();
    @(negedge clk_core);
    edge_ran = !mirror_hold;
    reset_edge = mirror_reset;
    mirror_hold = mirror_reset ? 1'b0 : result_hold;
    mirror_reset = !rst_core_n;

    if (scan_out !== 4'd0)
      fail("scan_out is not 0");

    if (!edge_ran) begin
      check_frozen();
      dispatch_driven = 0;
    end else begin
      state++;

      // Table pipeline mirror: request, pending, valid
      read_stage[2] = reset_edge ? 1'b0 : read_stage[1];
      read_expected[2] = read_expected[1];
      read_stage[1] = reset_edge ? 1'b0 : read_stage[0];
      read_expected[1] = read_expected[0];
      read_stage[0] = table_read;
      read_expected[0] = memory_model[table_address];
      if (table_write)
        memory_model[table_address] = table_write_data;

      if (reset_edge) begin
        check_reset_state();
      end else begin
        check_state();
      end
    end

    last_credit_return = credit_return;
    last_result_valid = result_valid;
    last_result_data = result_data;
    last_table_read_valid = table_read_valid;
    last_table_read_data = table_read_data;
    last_status_idle = status_idle;
    drive_inputs();
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) step();
  endtask

  task automatic apply_reset();
    reset_request = 1;
    run_cycles(RESET_CYCLES);
    reset_request = 0;
    run_cycles(2);
  endtask

  task automatic wait_for_tables();
    while (table_ops.size() != 0 || read_stage[0] || read_stage[1] || read_stage[2])
      step();
  endtask

  task automatic load_table();
    for (int address = 0; address < WORDS; address++)
      table_ops.push_back(table_op_t'{write: 1'b1, address: 10'(address), data: table_words[address]});
    wait_for_tables();
  endtask

  task automatic read_table(int count);
    for (int number = 0; number < count; number++)
      table_ops.push_back(table_op_t'{write: 1'b0, address: 10'($urandom_range(WORDS - 1)), data: 64'd0});
    wait_for_tables();
  endtask

  // Send blocks and wait until all came back and the partition is idle
  task automatic send_blocks(int count, int percent);
    blocks_to_send = blocks_sent + count;
    dispatch_percent = percent;
    while (blocks_sent < blocks_to_send || result_model.size() != 0 || queue_model.size() != 0
           || blocks_inside != 0 || dispatch_driven)
      step();
    hold_percent = 0;
    while (hold_remaining > 0 || mirror_hold)
      step();
    run_cycles(3);
    if (status_idle !== 1'b1)
      fail("not idle after the last block");
    if (credits != 4)
      fail($sformatf("%0d credits home after the last block", credits));
  endtask

  // Core reset in mid-traffic; the caller dispatches again in the first cycle after it
  task automatic reset_in_traffic(int cycles_before);
    blocks_to_send = blocks_sent + 100000;
    dispatch_percent = 70;
    run_cycles(cycles_before);
    blocks_to_send = blocks_sent;
    reset_request = 1;
    run_cycles(RESET_CYCLES);
    reset_request = 0;
  endtask

  // Table writes during the reset must land. Reads around the assertion and the release
  // are dropped or served as the port registers allow.
  task automatic reset_with_table_writes();
    logic [9:0] first_address;
    logic [9:0] second_address;

    first_address = 10'($urandom_range(WORDS / 2 - 1));
    second_address = 10'(WORDS / 2 + $urandom_range(WORDS / 2 - 1));
    table_ops.push_back(table_op_t'{write: 1'b0, address: second_address, data: 64'd0});
    table_ops.push_back(table_op_t'{write: 1'b0, address: first_address, data: 64'd0});
    run_cycles(1);
    reset_request = 1;
    table_ops.push_back(table_op_t'{write: 1'b1, address: first_address, data: ~table_words[first_address]});
    step();
    table_ops.push_back(table_op_t'{write: 1'b1, address: second_address, data: ~table_words[second_address]});
    run_cycles(RESET_CYCLES - 4);
    for (int number = 0; number < 6; number++)
      table_ops.push_back(table_op_t'{write: 1'b0, address: number[0] ? first_address : second_address, data: 64'd0});
    run_cycles(3);
    reset_request = 0;
    wait_for_tables();
    if (memory_model[first_address] !== ~table_words[first_address] || memory_model[second_address] !== ~table_words[second_address])
      fail("a table write around the reset was not driven");
    table_ops.push_back(table_op_t'{write: 1'b1, address: first_address, data: table_words[first_address]});
    table_ops.push_back(table_op_t'{write: 1'b1, address: second_address, data: table_words[second_address]});
    wait_for_tables();
  endtask

  initial begin : watchdog
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : test_sequence
    string table_file;
    string vector_file;
    int seed;

    errors = 0;
    state = 0;
    origin = 0;
    mirror_reset = 1;
    mirror_hold = 0;
    hold_remaining = 0;
    hold_percent = 0;
    dispatch_percent = 0;
    blocks_to_send = 0;
    blocks_sent = 0;
    blocks_checked = 0;
    next_vector = 0;
    reset_request = 1;
    dispatch_driven = 0;
    dispatch_to_credit_min = 1000000;
    dispatch_to_credit_max = 0;
    credit_to_result_min = 1000000;
    credit_to_result_max = 0;
    reads_checked = 0;
    foreach (start_slot_count[slot])
      start_slot_count[slot] = 0;
    foreach (read_stage[stage]) begin
      read_stage[stage] = 0;
      read_expected[stage] = 64'd0;
    end

    rst_core_n = 1'b0;
    dispatch_valid = 1'b0;
    dispatch_index = 48'd0;
    result_hold = 1'b0;
    table_write = 1'b0;
    table_read = 1'b0;
    table_address = 10'd0;
    table_write_data = 64'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    table_file = "tests/cases/table_e280.hex";
    vector_file = "tests/cases/vectors_e280.hex";
    void'($value$plusargs("table=%s", table_file));
    void'($value$plusargs("vectors=%s", vector_file));

    foreach (vectors[number])
      vectors[number] = '1;
    $readmemh(table_file, table_words);
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1)
      vector_count++;
    if (vector_count == 0 || $isunknown(table_words[WORDS - 1])) begin
      $display("BENCH FAIL test data missing");
      $finish;
    end
    next_vector = $urandom_range(vector_count - 1);

    apply_reset();
    load_table();

    case (test_name)
      "table": begin
        read_table(1024);
        send_blocks(40, 100);
      end
      "stream": begin
        read_table(16);
        send_blocks(600, 100);
        if (start_slot_count[0] == 0 || start_slot_count[1] == 0 || start_slot_count[2] == 0 || start_slot_count[3] == 0)
          fail("not every start slot was used");
      end
      "sparse": begin
        send_blocks(300, 20);
        send_blocks(100, 60);
      end
      "hold": begin
        hold_percent = 8;
        send_blocks(500, 100);
        if (start_slot_count[0] == 0 || start_slot_count[3] == 0)
          fail("not every start slot was used");
      end
      "reset": begin
        reset_in_traffic(200 + $urandom_range(300));
        send_blocks(200, 100);
        reset_with_table_writes();
        reset_in_traffic(600 + $urandom_range(300));
        hold_percent = 4;
        send_blocks(150, 90);
        read_table(64);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d blocks checked, %0d table reads, starts by slot %0d %0d %0d %0d",
             test_name, blocks_checked, reads_checked,
             start_slot_count[0], start_slot_count[1], start_slot_count[2], start_slot_count[3]);
    $display("cycles from dispatch_valid to credit_return %0d to %0d, from credit_return to result_valid %0d to %0d",
             dispatch_to_credit_min, dispatch_to_credit_max, credit_to_result_min, credit_to_result_max);
    if (blocks_checked == 0)
      fail("no block checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
