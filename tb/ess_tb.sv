// Top-level testbench of ess_top, judged at its pins against the interface specification
module ess_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TOTAL_LO = 12'h008;
  localparam logic [11:0] TOTAL_HI = 12'h00C;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] TABLE_DATA_HI = 12'h018;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] CLEAR_BAD = 32'h2;
  localparam logic [31:0] CLEAR_ERROR = 32'h4;
  localparam logic [31:0] TABLE_READY = 32'h1;
  localparam logic [31:0] CORE_IN_RESET = 32'h2;
  localparam logic [31:0] BAD_INDEX = 32'h4;
  localparam logic [31:0] ACCESS_ERROR = 32'h8;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int TABLE_WORDS = 1024;
  localparam int VECTOR_LIMIT = 4096;

  // Limits from the specification
  localparam real RESET_NS = 40.0;
  localparam int STREAM_LATENCY = 140;
  localparam int RESET_CORE_CYCLES = 36;
  localparam int RESET_FABRIC_CYCLES = 18;
  localparam int GUARD_CYCLES = 8;
  localparam int TABLE_ACCESS_CYCLES = 32;
  localparam int RELEASE_WAITS = 4;
  localparam int FABRIC_IDLE_EDGE = 4;
  localparam int FABRIC_GUARD_EDGE = 10;
  localparam int READY_LOW_EDGES = 4;
  localparam int READY_RISE_EDGE = 16;

  // The specification gives no delay from ENABLE falling to payload_ready falling, so we allow two
  // fabric cycles for the register and the synchronizer plus a few core cycles.
  localparam int ENABLE_STOP_CORE_CYCLES = 12;

  // Stream start and latency
  localparam int FIRST_START_EDGE = 12;
  localparam int START_OFFSET = 11;
  localparam int GAP_LATENCY_MAX = 143;

  // A start is timed exactly only when no word was taken and fec_ready never stopped the output in the
  // last 24 edges, by which time the gearbox has handed over every whole pair.
  localparam int QUIET_EDGES = 24;

  // After a stall the bench counts the stream as started again only from a payload_ready low seen at
  // least this many edges after the last stalled edge, so that words taken before the hold reaches the
  // payload input are not counted as the new stream's. The specification gives no delay for this, and
  // one edge is the least with which the hold run passes.
  localparam int HOLD_SETTLE_EDGES = 2;

  // A clk_core edge this close after W may miss the new CTRL value
  localparam real CLOSE_NS = 0.1;

  // Run settings
  string test_name;
  longint unsigned seed;
  real core_period;
  real fabric_period;
  real core_phase;
  real fabric_phase;
  real reset_length;
  real watchdog_ns;
  string phase_setting;
  int phase_list [$];
  bit clocks_locked = 1'b0;
  bit settings_ready = 1'b0;

  // Pins
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic payload_valid = 1'b0;
  logic payload_ready;
  logic [127:0] payload_data = '0;
  logic fec_valid;
  logic fec_ready = 1'b0;
  logic [127:0] fec_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  ess_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .payload_valid(payload_valid),
    .payload_ready(payload_ready),
    .payload_data(payload_data),
    .fec_valid(fec_valid),
    .fec_ready(fec_ready),
    .fec_data(fec_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results and errors
  // Each domain's outputs are judged from the first assertion of its reset on.
  bit judge_core = 1'b0;
  bit judge_fabric = 1'b0;
  int error_count = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count > 10)
      return;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Stimulus randomness
  // A private generator keeps the stimulus the same in every simulator for a given seed.
  longint unsigned prng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Settings
  initial begin : settings
    test_name = "workload";
    seed = 1;
    core_period = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    // The fabric clock runs 0.3% fast of twice the core period, so the phase between the clocks
    // sweeps a whole core period every 170 fabric cycles.
    fabric_period = 1.9943 * core_period;
    void'($value$plusargs("fabric_ns=%f", fabric_period));

    prng_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    void'(random64());
    core_phase = 0.25;
    fabric_phase = 0.25 + real'(random_below(1000)) * fabric_period / 1000.0;

    // A start phase is driven with clk_fabric at exactly twice the core period and its rising edges
    // midway between core edges, unless +fabric_ns asks for another period.
    phase_setting = "";
    void'($value$plusargs("phase=%s", phase_setting));
    if (phase_setting == "all") begin
      phase_list = '{0, 1, 2, 3};
    end else if (phase_setting != "") begin
      if (phase_setting.len() != 1 || phase_setting[0] < "0" || phase_setting[0] > "3") begin
        $display("BENCH FAIL: +phase=%s, expected 0 to 3 or all", phase_setting);
        $finish;
      end
      phase_list = '{phase_setting.atoi()};
    end
    if (phase_list.size() != 0 && !$test$plusargs("fabric_ns=")) begin
      fabric_period = 2.0 * core_period;
      fabric_phase = core_phase + core_period - fabric_period / 2.0;
      clocks_locked = 1'b1;
    end

    reset_length = RESET_NS;
    if (RESET_CORE_CYCLES * core_period > reset_length)
      reset_length = RESET_CORE_CYCLES * core_period;
    if (RESET_FABRIC_CYCLES * fabric_period > reset_length)
      reset_length = RESET_FABRIC_CYCLES * fabric_period;
    reset_length = reset_length + 0.002;

    // About twice the length of each run, so that a hang costs little
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "reset_table": watchdog_ns = 120000.0;
      default: watchdog_ns = 80000.0;
    endcase

    note($sformatf("test %s seed %0d, clk_core %0.4f ns, clk_fabric %0.4f ns, resets %0.3f ns%s",
                   test_name, seed, core_period, fabric_period, reset_length,
                   (phase_setting == "") ? "" : $sformatf(", phase %s", phase_setting)));
    settings_ready = 1'b1;
  end

  // Clocks
  // Edges are placed from the start time, so rounding to the time step never accumulates.

  initial begin : core_clock
    longint half;
    wait (settings_ready);
    half = 0;
    forever begin
      half++;
      #(core_phase + half * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fabric_clock
    longint half;
    wait (settings_ready);
    half = 0;
    forever begin
      half++;
      #(fabric_phase + half * fabric_period / 2.0 - $realtime);
      clk_fabric = ~clk_fabric;
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // Reference model
  // shadow holds the table as the design should hold it, so the model shapes every index itself.
  // At start-up the model is held to the reference vectors.
  logic [63:0] shadow [TABLE_WORDS];
  logic [48:0] total_shadow = '0;

  function automatic logic [63:0] shape_traced(input logic [47:0] index, output logic [9:0] last_address,
                                               output logic [1:0] last_code);
    logic [47:0] remaining;
    logic [4:0] k;
    logic [63:0] block;
    logic [63:0] word;
    logic [16:0] window;
    logic [16:0] m1;
    logic [16:0] m2;
    logic [16:0] m3;
    logic [16:0] base;
    logic [16:0] difference;
    logic [1:0] code;
    logic [63:0] wide;
    int x;
    remaining = index;
    k = '0;
    block = '0;
    last_address = '0;
    last_code = '0;
    for (int n = 0; n < 32; n++) begin
      last_address = {n[4:0], k};
      word = shadow[last_address];
      x = int'(word[53:48]);
      m1 = {1'b0, word[15:0]};
      m2 = {1'b0, word[31:16]};
      m3 = {1'b0, word[47:32]};
      window = (x >= 48) ? 17'd0 : 17'(remaining >> x);
      if (window < m1)
        code = 2'd0;
      else if (window < m2)
        code = 2'd1;
      else if (window < m3)
        code = 2'd2;
      else
        code = 2'd3;
      case (code)
        2'd0: base = 17'd0;
        2'd1: base = m1;
        2'd2: base = m2;
        default: base = m3;
      endcase
      difference = window - base;
      if (x < 48) begin
        wide = ({16'd0, remaining} & ((64'd1 << x) - 64'd1)) | ({47'd0, difference} << x);
        remaining = wide[47:0];
      end
      case (code)
        2'd0: k = k;
        2'd1: k = k + 5'd1;
        2'd2: k = k + 5'd3;
        default: k = k + 5'd6;
      endcase
      block[2*n +: 2] = code;
      last_code = code;
    end
    return block;
  endfunction

  function automatic logic [63:0] shape(input logic [47:0] index);
    logic [9:0] last_address;
    logic [1:0] last_code;
    return shape_traced(index, last_address, last_code);
  endfunction

  // Reference cases
  logic [63:0] table_file [TABLE_WORDS];
  logic [48:0] total_file [1];
  logic [111:0] vector_file [VECTOR_LIMIT];
  int vector_count = 0;
  int case_bound = 0;

  function automatic int count_words(input string path);
    int handle;
    int position;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && line[position] != "/" && line[position] != "\n" && line[position] != "\r")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic read_case(input int bound);
    string table_path;
    string total_path;
    string vector_path;
    int words;
    int mismatches;
    logic [63:0] block;
    case_bound = bound;
    table_path = $sformatf("tests/cases/table_e%0d.hex", bound);
    total_path = $sformatf("tests/cases/total_e%0d.hex", bound);
    vector_path = (bound == 279) ? "tests/cases/vectors_e279_bad.hex" : $sformatf("tests/cases/vectors_e%0d.hex", bound);

    words = count_words(table_path);
    if (words != TABLE_WORDS) begin
      fail($sformatf("%s holds %0d words, not %0d", table_path, words, TABLE_WORDS));
      $finish;
    end
    $readmemh(table_path, table_file);
    words = count_words(total_path);
    if (words != 1) begin
      fail($sformatf("%s holds %0d words, not 1", total_path, words));
      $finish;
    end
    $readmemh(total_path, total_file);
    vector_count = count_words(vector_path);
    if (vector_count < 1 || vector_count > VECTOR_LIMIT) begin
      fail($sformatf("%s holds %0d vectors", vector_path, vector_count));
      $finish;
    end
    $readmemh(vector_path, vector_file);

    foreach (table_file[address])
      shadow[address] = table_file[address];
    mismatches = 0;
    for (int i = 0; i < vector_count; i++) begin
      block = shape(vector_file[i][47:0]);
      if (block !== vector_file[i][111:48]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("bench model and %s differ at vector %0d: index 0x%012h gives 0x%016h, file 0x%016h",
                         vector_path, i, vector_file[i][47:0], block, vector_file[i][111:48]));
      end
    end
    if (bound == 280 && shape(48'hC0FF_EE12_3456) !== 64'h8511_9144_00A4_0941)
      fail("bench model misses the worked example of the specification (index 0xC0FFEE123456)");
    note($sformatf("case E = %0d: %0d table words, TOTAL 0x%013h, %0d vectors checked against the bench model",
                   bound, TABLE_WORDS, total_file[0], vector_count));
  endtask

  // Payload source
  // Indices are packed into the payload bit stream in order, 48 bits each, bit 0 first.
  logic [127:0] payload_queue [$];
  logic [255:0] pack_bits = '0;
  int pack_count = 0;
  int payload_percent = 100;
  bit payload_stop = 1'b0;

  // With stop_leftover set, the framer stops offering after the word that leaves that many bits in the
  // gearbox
  int stop_leftover = -1;

  function automatic void send_index(input logic [47:0] index);
    pack_bits = pack_bits | (256'(index) << pack_count);
    pack_count += 48;
    if (pack_count >= 128) begin
      payload_queue.push_back(pack_bits[127:0]);
      pack_bits = pack_bits >> 128;
      pack_count -= 128;
    end
  endfunction

  always @(posedge clk_core) begin : payload_source
    bit taken;
    taken = payload_valid && payload_ready === 1'b1 && rst_core_n && judge_core;
    #(0.2 * core_period);
    if (taken)
      void'(payload_queue.pop_front());
    if (taken && stop_leftover >= 0 && stream_count == stop_leftover) begin
      payload_stop = 1'b1;
      stop_leftover = -1;
    end
    if (payload_queue.size() != 0 && !payload_stop && chance(payload_percent)) begin
      payload_valid = 1'b1;
      payload_data = payload_queue[0];
    end else begin
      payload_valid = 1'b0;
      payload_data = {random64(), random64()};
    end
  end

  // FEC sink
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PERIODIC, READY_NEVER} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int ready_period = 7;
  int ready_phase = 0;

  always @(posedge clk_core) begin : fec_sink
    #(0.2 * core_period);
    case (ready_mode)
      READY_ALWAYS: fec_ready = 1'b1;
      READY_RANDOM: fec_ready = chance(ready_percent);
      READY_PERIODIC: begin
        ready_phase = (ready_phase + 1) % ready_period;
        fec_ready = ready_phase == 0;
      end
      default: fec_ready = 1'b0;
    endcase
  end

  // Scoreboard
  typedef struct {
    logic [127:0] beat;
    logic [47:0] first;
    logic [47:0] second;
    longint number;
    longint complete_cycle;
    bit bad;
    int epoch;
    bit counted;
    bit steady;
  } pair_t;

  pair_t expected [$];
  logic [255:0] stream_bits = '0;
  int stream_count = 0;
  longint pairs_taken = 0;
  longint beats_seen = 0;
  longint words_taken = 0;
  longint last_complete_cycle = 0;
  bit bad_expected = 1'b0;

  // Beat timing, for the steady-state figures
  bit measuring = 1'b0;
  longint measured_beats = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;
  longint gaps = 0;
  longint first_gap_cycle = -1;
  longint latency_min = 0;
  longint latency_max = 0;

  // Time of the edge at which the last outstanding pair left the pins
  realtime pairs_out_time = 0.0;

  // Streams as seen from the pins
  // A stream waits for its start after ENABLE or a core reset, runs from its first word, and after a
  // stall of the output restarts by the same rule. The epoch changes whenever a pair in flight may be
  // delayed for another reason than the framer's gaps, and a pair is held to the latency rules only if
  // it is offered in the epoch in which it was complete. Steady pairs come from a stream whose payload
  // was offered in every cycle from its first word, and leave exactly 140 cycles after they are complete.
  typedef enum int {STREAM_IDLE, STREAM_WAITING, STREAM_RUNNING, STREAM_RESTARTING, STREAM_DISTURBED} stream_state_t;
  stream_state_t stream_state = STREAM_IDLE;
  int stream_epoch = 0;
  bit stream_steady = 1'b0;
  bit disturbed_since_release = 1'b0;
  longint last_take_edge = -1000;
  longint last_disturb_edge = -1000;
  bit restart_low_seen = 1'b0;
  longint pairs_since_reset = 0;
  longint restarts_seen = 0;

  // Start timing of a waiting stream, as edges at which payload_ready is sampled
  bit start_timed = 1'b0;
  bit start_window = 1'b0;
  bit rise_seen = 1'b0;
  longint rise_first = 0;
  longint rise_second = 0;
  longint next_high_edge = 0;
  int start_serial = 0;
  longint starts_timed = 0;
  longint starts_exact = 0;

  // Latency and gap checks
  longint exact_checked = 0;
  longint range_checked = 0;
  longint exact_misses = 0;
  longint range_misses = 0;
  longint gap_misses = 0;
  longint exact_low = 1000000;
  longint exact_high = 0;
  longint last_steady_number = -10;
  longint last_steady_cycle = 0;
  int last_steady_epoch = -1;
  longint watched_pair = -1;
  longint watched_latency = -1;
  bit watched_steady = 1'b0;

  // Phases reached
  int phase_starts [4] = '{0, 0, 0, 0};
  int phase_kept [4] = '{0, 0, 0, 0};
  int phase_stops [4] = '{0, 0, 0, 0};
  int phase_core_resets [4] = '{0, 0, 0, 0};
  int phase_fabric_resets [4] = '{0, 0, 0, 0};
  int last_start_phase = -1;
  longint last_start_edge = 0;
  int starts_resolved = 0;

  // The phase of an edge from the core reset's release, with the rotation at pairs since the release.
  // Pairs taken equal pairs dispatched wherever the start is timed, since the gearbox has then handed
  // over every whole pair.
  function automatic int phase_of(input longint edge_number, input longint pairs);
    return int'(((edge_number - START_OFFSET - pairs % 4) % 4 + 4) % 4);
  endfunction

  // The edge that ends the start cycle for a core that sees ENABLE from edge seen_edge
  function automatic longint start_edge(input longint seen_edge, input longint pairs);
    longint edge_number;
    edge_number = seen_edge + 1 + (4 - phase_of(seen_edge, pairs)) % 4;
    return (edge_number < FIRST_START_EDGE) ? FIRST_START_EDGE : edge_number;
  endfunction

  function automatic void accept_word(input logic [127:0] word);
    pair_t pair;
    words_taken++;
    stream_bits = stream_bits | (256'(word) << stream_count);
    stream_count += 128;
    while (stream_count >= 96) begin
      pair.first = stream_bits[47:0];
      pair.second = stream_bits[95:48];
      pair.beat = {shape(pair.second), shape(pair.first)};
      pair.bad = ({1'b0, pair.first} >= total_shadow) || ({1'b0, pair.second} >= total_shadow);
      pair.number = pairs_taken;
      // The gearbox sends at most one pair per cycle, so a pair counts as complete no earlier than
      // one cycle after the one before it.
      pair.complete_cycle = (core_cycle > last_complete_cycle + 1) ? core_cycle : last_complete_cycle + 1;
      last_complete_cycle = pair.complete_cycle;
      pair.epoch = stream_epoch;
      pair.counted = stream_state == STREAM_RUNNING;
      pair.steady = stream_state == STREAM_RUNNING && stream_steady;
      pairs_taken++;
      pairs_since_reset++;
      expected.push_back(pair);
      stream_bits = stream_bits >> 96;
      stream_count -= 96;
    end
  endfunction

  function automatic void check_beat(input logic [127:0] beat);
    pair_t pair;
    longint latency;
    if (expected.size() == 0) begin
      fail($sformatf("fec beat 0x%032h with no pair outstanding (a repeated or invented block)", beat));
      return;
    end
    pair = expected.pop_front();
    beats_seen++;
    if (expected.size() == 0)
      pairs_out_time = $realtime;
    if (beat !== pair.beat)
      fail($sformatf("pair %0d (indices 0x%012h, 0x%012h): fec_data 0x%032h, expected 0x%032h",
                     pair.number, pair.first, pair.second, beat, pair.beat));
    if (pair.bad)
      bad_expected = 1'b1;
    latency = core_cycle - pair.complete_cycle;
    if (pair.number == watched_pair) begin
      watched_latency = latency;
      watched_steady = pair.counted && pair.steady && pair.epoch == stream_epoch;
    end
    if (pair.counted && pair.epoch == stream_epoch) begin
      range_checked++;
      if (latency < STREAM_LATENCY || latency > GAP_LATENCY_MAX) begin
        if (range_misses == 0)
          fail($sformatf("pair %0d offered %0d cycles after it was complete, with fec_ready high: outside %0d to %0d",
                         pair.number, latency, STREAM_LATENCY, GAP_LATENCY_MAX));
        range_misses++;
      end
      if (pair.steady) begin
        exact_checked++;
        if (latency != STREAM_LATENCY) begin
          if (exact_misses == 0)
            fail($sformatf("pair %0d of a steady stream offered %0d cycles after it was complete, not %0d",
                           pair.number, latency, STREAM_LATENCY));
          exact_misses++;
          if (latency < exact_low)
            exact_low = latency;
          if (latency > exact_high)
            exact_high = latency;
        end
        if (last_steady_epoch == pair.epoch && last_steady_number == pair.number - 1
            && core_cycle != last_steady_cycle + 1) begin
          if (gap_misses == 0)
            fail($sformatf("gap of %0d cycles on fec_valid before pair %0d of a steady stream",
                           core_cycle - last_steady_cycle - 1, pair.number));
          gap_misses++;
        end
        last_steady_number = pair.number;
        last_steady_cycle = core_cycle;
        last_steady_epoch = pair.epoch;
      end
    end
    if (measuring) begin
      if (measured_beats == 0) begin
        first_beat_cycle = core_cycle;
        first_beat_time = $realtime;
        latency_min = latency;
        latency_max = latency;
      end else begin
        if (core_cycle != last_beat_cycle + 1) begin
          gaps++;
          if (first_gap_cycle < 0)
            first_gap_cycle = core_cycle;
        end
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      last_beat_cycle = core_cycle;
      last_beat_time = $realtime;
      measured_beats++;
    end
  endfunction

  // Trace of payload_ready
  bit tracing = 1'b0;
  bit ready_trace [$];

  // Beats against cycles with fec_ready high
  localparam int RATE_BEATS = 2000;
  bit rate_armed = 1'b0;
  bit rate_counting = 1'b0;
  longint rate_ready_edges = 0;
  longint rate_beats = 0;

  // Core-side monitor
  bit beat_held = 1'b0;
  logic [127:0] held_beat = '0;
  int core_release_edges = 0;
  bit ready_since_release = 1'b0;
  bit check_ready_rise = 1'b0;
  longint core_resets = 0;

  // ENABLE as the bench has set it, and the time it was last cleared
  bit enable_state = 1'b0;
  realtime enable_cleared_time = 0.0;

  // Changes of ENABLE as the slave holds it, each at the clk_fabric edge that made it (W), and the core
  // edge from which the core sees it: the second clk_core edge after W.
  typedef struct {
    realtime edge_time;
    bit fabric_reset;
    bit enable_before;
    bit enable_after;
    bit traffic;
    int serial;
    int edges;
    bit close;
    longint first_edge;
  } control_event_t;

  control_event_t control_events [$];
  bit enable_design = 1'b0;
  longint last_stop_edge = -1000;
  realtime last_core_edge_time = 0.0;
  longint last_core_edge_index = 0;

  function automatic void control_event(input bit fabric_reset, input bit enable_after);
    control_event_t event_record;
    event_record.edge_time = $realtime;
    event_record.fabric_reset = fabric_reset;
    event_record.enable_before = enable_design;
    event_record.enable_after = enable_after;
    event_record.traffic = expected.size() != 0 || payload_queue.size() != 0;
    event_record.edges = 0;
    event_record.close = 1'b0;
    event_record.first_edge = 0;
    if (enable_after && !enable_design) begin
      start_serial++;
      stream_epoch++;
      stream_state = STREAM_WAITING;
      start_timed = 1'b0;
      rise_seen = 1'b0;
    end else if (!enable_after && enable_design) begin
      if (stream_state == STREAM_WAITING)
        stream_state = STREAM_IDLE;
      else if (stream_state == STREAM_RESTARTING)
        stream_state = STREAM_DISTURBED;
    end
    event_record.serial = start_serial;
    enable_design = enable_after;
    control_events.push_back(event_record);
  endfunction

  // Start timing and phase counts
  function automatic void resolve_event(input control_event_t event_record);
    longint seen_edge;
    int phase;
    bit quiet;
    seen_edge = event_record.first_edge + 1;
    phase = phase_of(seen_edge, pairs_since_reset);
    if (event_record.enable_after && !event_record.enable_before) begin
      phase_starts[phase]++;
      last_start_phase = phase;
      last_start_edge = seen_edge;
      starts_resolved++;
      note($sformatf("ENABLE set: the core sees it from edge %0d%s from the core reset's release, phase %0d", seen_edge,
                     event_record.close ? " or the next" : "", phase));
      if (stream_state == STREAM_WAITING && event_record.serial == start_serial) begin
        quiet = seen_edge - last_take_edge > QUIET_EDGES && seen_edge - last_disturb_edge > QUIET_EDGES
                && seen_edge - last_stop_edge > READY_LOW_EDGES + 4;
        if (quiet && !disturbed_since_release) begin
          rise_first = start_edge(seen_edge, pairs_since_reset) + 1;
          rise_second = event_record.close ? start_edge(seen_edge + 1, pairs_since_reset) + 1 : rise_first;
          start_window = 1'b0;
          start_timed = 1'b1;
          starts_exact++;
        end else if (quiet) begin
          rise_first = ((seen_edge + 1 < FIRST_START_EDGE) ? FIRST_START_EDGE : seen_edge + 1) + 1;
          rise_second = rise_first + 3 + (event_record.close ? 1 : 0);
          start_window = 1'b1;
          start_timed = 1'b1;
        end
        if (start_timed)
          starts_timed++;
      end
    end else if (event_record.enable_before && event_record.enable_after) begin
      phase_kept[phase]++;
    end else if (event_record.enable_before) begin
      last_stop_edge = seen_edge;
      if (event_record.traffic) begin
        if (event_record.fabric_reset)
          phase_fabric_resets[phase]++;
        else
          phase_stops[phase]++;
      end
    end
  endfunction

  // A start whose payload_ready rose elsewhere than the specification gives. The first is shown in full
  // and the rest are counted by the rotation's position (pairs since the core reset, mod 4).
  longint rise_misses = 0;
  int rise_miss_rotation [4] = '{0, 0, 0, 0};

  function automatic void rise_miss(input longint rise_edge);
    string expected_text;
    expected_text = start_window ? $sformatf("edges %0d to %0d", rise_first - 1, rise_second - 1)
                                 : (rise_second == rise_first) ? $sformatf("edge %0d", rise_first - 1)
                                                               : $sformatf("edge %0d or %0d", rise_first - 1, rise_second - 1);
    if (rise_misses == 0)
      fail($sformatf("payload_ready %s from the core reset's release, expected at %s (%0d pairs since the core reset, %0d bits left)",
                     (rise_edge < 0) ? $sformatf("did not rise by edge %0d", rise_second + 3)
                                     : $sformatf("rose at edge %0d", rise_edge),
                     expected_text, pairs_since_reset, stream_count));
    rise_misses++;
    rise_miss_rotation[pairs_since_reset % 4]++;
    start_timed = 1'b0;
  endfunction

  // Stream state at each clk_core edge out of reset
  function automatic void stream_edge(input bit taken);
    longint edge_number;
    bit disturbed;
    edge_number = core_release_edges;

    // Start after the core reset's release
    if (edge_number == 1) begin
      stream_state = enable_design ? STREAM_WAITING : STREAM_IDLE;
      rise_seen = 1'b0;
      start_timed = enable_design && control_events.size() == 0;
      start_window = 1'b0;
      rise_first = FIRST_START_EDGE + 1;
      rise_second = rise_first;
      if (start_timed) begin
        starts_timed++;
        starts_exact++;
      end
    end

    // Changes of ENABLE reach the core
    foreach (control_events[i]) begin
      if ($realtime > control_events[i].edge_time) begin
        control_events[i].edges++;
        if (control_events[i].edges == 1) begin
          control_events[i].first_edge = edge_number;
          control_events[i].close = $realtime - control_events[i].edge_time < CLOSE_NS;
        end
      end
    end
    while (control_events.size() != 0 && control_events[0].edges >= 2)
      resolve_event(control_events.pop_front());

    // Output stopped with pairs in flight
    disturbed = fec_ready !== 1'b1 && (fec_valid === 1'b1 || expected.size() != 0);
    if (disturbed) begin
      disturbed_since_release = 1'b1;
      last_disturb_edge = edge_number;
      stream_epoch++;
      restart_low_seen = 1'b0;
      case (stream_state)
        STREAM_RUNNING: stream_state = stream_steady ? STREAM_RESTARTING : STREAM_DISTURBED;
        STREAM_WAITING: stream_state = STREAM_RESTARTING;
        default: ;
      endcase
      start_timed = 1'b0;
    end

    // Rise, then one edge in four
    if (stream_state == STREAM_WAITING && start_timed) begin
      if (!rise_seen) begin
        if (payload_ready === 1'b1) begin
          rise_seen = 1'b1;
          next_high_edge = edge_number + 4;
          if (start_window ? (edge_number < rise_first || edge_number > rise_second)
                           : (edge_number != rise_first && edge_number != rise_second))
            rise_miss(edge_number - 1);
        end else if (edge_number >= rise_second + 4) begin
          rise_miss(-1);
        end
      end else if (!taken) begin
        if (edge_number < next_high_edge && payload_ready === 1'b1) begin
          fail($sformatf("payload_ready high again at edge %0d, %0d edges after it was high with nothing offered",
                         edge_number, edge_number - next_high_edge + 4));
          start_timed = 1'b0;
        end else if (edge_number == next_high_edge) begin
          if (payload_ready !== 1'b1) begin
            fail($sformatf("payload_ready not high at edge %0d, four edges after it was high with nothing offered",
                           edge_number));
            start_timed = 1'b0;
          end
          next_high_edge += 4;
        end
      end
    end

    // Restart after a stall
    if (stream_state == STREAM_RESTARTING) begin
      if (payload_valid !== 1'b1)
        stream_state = STREAM_DISTURBED;
      else if (payload_ready === 1'b0 && edge_number >= last_disturb_edge + HOLD_SETTLE_EDGES)
        restart_low_seen = 1'b1;
    end

    if (taken) begin
      last_take_edge = edge_number;
      if (stream_state == STREAM_WAITING || (stream_state == STREAM_RESTARTING && restart_low_seen)) begin
        if (stream_state == STREAM_RESTARTING)
          restarts_seen++;
        stream_state = STREAM_RUNNING;
        stream_epoch++;
        stream_steady = 1'b1;
        start_timed = 1'b0;
      end
    end
    if (stream_state == STREAM_RUNNING && payload_valid !== 1'b1)
      stream_steady = 1'b0;
  endfunction

  always @(posedge clk_core) begin : core_monitor
    bit taken;
    core_cycle++;
    if (judge_core) begin
      if (!rst_core_n) begin
        if (payload_ready !== 1'b0)
          fail("payload_ready is not 0 at a clk_core edge while rst_core_n is low");
        if (fec_valid !== 1'b0)
          fail("fec_valid is not 0 at a clk_core edge while rst_core_n is low");
        core_release_edges = 0;
        ready_since_release = 1'b0;
      end else begin
        core_release_edges++;
        if ($isunknown(payload_ready) || $isunknown(fec_valid))
          fail($sformatf("payload_ready %b or fec_valid %b unknown out of reset", payload_ready, fec_valid));
        if (core_release_edges <= READY_LOW_EDGES && payload_ready === 1'b1)
          fail($sformatf("payload_ready is 1 at edge %0d after rst_core_n rose", core_release_edges));
        if (payload_ready === 1'b1)
          ready_since_release = 1'b1;
        if (check_ready_rise && core_release_edges == READY_RISE_EDGE + 1) begin
          check_ready_rise = 1'b0;
          if (!ready_since_release && enable_state)
            fail($sformatf("payload_ready did not rise by edge %0d after rst_core_n rose with ENABLE at 1",
                           READY_RISE_EDGE));
        end

        if (beat_held && (fec_valid !== 1'b1 || fec_data !== held_beat))
          fail($sformatf("fec_valid fell or fec_data changed before the beat was taken (held 0x%032h)", held_beat));

        taken = payload_valid && payload_ready === 1'b1;
        last_core_edge_time = $realtime;
        last_core_edge_index = core_release_edges;
        stream_edge(taken);
        if (taken && !enable_state && $realtime - enable_cleared_time > ENABLE_STOP_CORE_CYCLES * core_period)
          fail("payload word taken while ENABLE is 0");
        if (taken)
          accept_word(payload_data);
        if (tracing)
          ready_trace.push_back(payload_ready === 1'b1);
        if (rate_counting) begin
          rate_ready_edges += (fec_ready === 1'b1);
          rate_beats += (fec_valid === 1'b1 && fec_ready === 1'b1);
          if (rate_beats == RATE_BEATS)
            rate_counting = 1'b0;
        end else if (rate_armed && fec_valid === 1'b1 && fec_ready === 1'b1) begin
          rate_armed = 1'b0;
          rate_counting = 1'b1;
          rate_ready_edges = 0;
          rate_beats = 0;
        end
        if (fec_valid === 1'b1 && fec_ready)
          check_beat(fec_data);
        beat_held = fec_valid === 1'b1 && !fec_ready;
        held_beat = fec_data;
      end
    end
  end

  // Core reset at the pins
  // Both pins must fall with the reset, before the next edge, and every pair in flight is lost.
  longint core_reset_edge = 0;
  longint core_release_edge = 0;

  always @(negedge rst_core_n) begin : core_reset_seen
    judge_core = 1'b1;
    core_reset_edge = fabric_cycle;
    if (judge_core) begin
      core_resets++;
      if (core_release_edges != 0 && (expected.size() != 0 || payload_queue.size() != 0))
        phase_core_resets[phase_of(core_release_edges + 1, pairs_since_reset)]++;
      stream_state = STREAM_IDLE;
      stream_epoch++;
      start_timed = 1'b0;
      control_events.delete();
      disturbed_since_release = 1'b0;
      last_take_edge = -1000;
      last_disturb_edge = -1000;
      last_stop_edge = -1000;
      pairs_since_reset = 0;
      expected.delete();
      stream_bits = '0;
      stream_count = 0;
      beat_held = 1'b0;
      bad_expected = 1'b0;
      last_complete_cycle = core_cycle;
      #0.001;
      if (payload_ready !== 1'b0 || fec_valid !== 1'b0)
        fail($sformatf("payload_ready %b and fec_valid %b did not fall with rst_core_n", payload_ready, fec_valid));
    end
  end

  always @(posedge rst_core_n) begin : core_release_seen
    core_release_edge = fabric_cycle;
    check_ready_rise = enable_state;
  end

  // AHB-Lite master
  // Transfers are pipelined: the next address phase is on the bus during the current data phase.
  // A second slave on the bus is emulated so that hready can be low in another slave's data phase.
  typedef struct {
    logic [11:0] address;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [31:0] wdata;
    int other_waits;
    int id;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    realtime end_time;
    longint end_cycle;
  } ahb_response_t;

  bit low_known = 1'b0;
  ahb_request_t ahb_queue [$];
  ahb_response_t ahb_done [int];
  int ahb_ids = 0;
  bit ahb_release_access = 1'b0;
  int ahb_wait_limit = TABLE_ACCESS_CYCLES - 1;

  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  int data_waits = 0;
  bit error_started = 1'b0;
  bit other_owns = 1'b0;
  logic other_ready = 1'b1;
  int other_count = 0;

  // Fabric reset as the master sees it. Edge A is the first clk_fabric edge after rst_fabric_n fell,
  // counted as edge 1, and from fabric_ready_edge on hreadyout must be 1 and hresp 0.
  realtime fabric_fall_time = 0.0;
  bit fabric_power_up = 1'b0;
  int fabric_reset_edges = 0;
  int fabric_ready_edge = 0;

  // The access error test drives the bus by hand around a fabric reset, and can drive ones on
  // hwdata in the data phase of a read.
  bit bus_manual = 1'b0;
  bit read_data_ones = 1'b0;

  assign hready = other_owns ? other_ready : hreadyout;

  function automatic void ahb_drive();
    if (bus_manual)
      return;
    if (address_busy) begin
      hsel = address_phase.select;
      haddr = address_phase.address;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
    end else begin
      hsel = 1'(random_below(2));
      haddr = 12'(random64());
      htrans = IDLE;
      hwrite = 1'(random_below(2));
      hsize = 3'(random_below(8));
    end
    hburst = 3'(random_below(8));
    hprot = 4'(random_below(16));
    hwdata = (data_busy && data_phase.write) ? data_phase.wdata : 32'(random64());
    if (data_busy && !data_phase.write && read_data_ones)
      hwdata = '1;
    other_owns = data_busy && !data_phase.select && data_phase.trans[1];
    other_ready = !other_owns || other_count >= data_phase.other_waits;
  endfunction

  function automatic void ahb_abort(input ahb_request_t request);
    ahb_response_t response;
    if (request.address == TABLE_DATA_LO && request.write)
      low_known = 1'b0;
    response.rdata = 'x;
    response.error = 1'b1;
    response.aborted = 1'b1;
    response.waits = 0;
    response.end_time = $realtime;
    response.end_cycle = fabric_cycle;
    ahb_done[request.id] = response;
  endfunction

  always @(posedge clk_fabric) begin : ahb_master
    logic ready_now;
    logic readyout_now;
    logic resp_now;
    logic [31:0] rdata_now;
    bit ours;
    ahb_response_t response;
    ready_now = hready;
    readyout_now = hreadyout;
    resp_now = hresp;
    rdata_now = hrdata;
    fabric_cycle++;
    if (rst_fabric_n)
      fabric_reset_edges = 0;
    else if ($realtime > fabric_fall_time)
      fabric_reset_edges++;
    if (judge_fabric && !bus_manual && fabric_reset_edges != 0 && (fabric_reset_edges > 1 || fabric_power_up)) begin
      if (fabric_reset_edges >= fabric_ready_edge && (readyout_now !== 1'b1 || resp_now !== 1'b0))
        fail($sformatf("hreadyout %b and hresp %b while rst_fabric_n is low, must be 1 and 0", readyout_now, resp_now));
    end else if (judge_fabric && !bus_manual) begin
      ours = data_busy && data_phase.select && data_phase.trans[1];
      if ($isunknown(readyout_now) || $isunknown(resp_now))
        fail($sformatf("hreadyout %b or hresp %b unknown", readyout_now, resp_now));
      if (error_started) begin
        if (readyout_now !== 1'b1 || resp_now !== 1'b1)
          fail("ERROR response without its second cycle (hreadyout 1, hresp 1)");
      end else if (resp_now === 1'b1 && readyout_now === 1'b1) begin
        fail("hresp 1 with hreadyout 1 outside the second cycle of an ERROR");
      end
      if (!ours && (readyout_now !== 1'b1 || resp_now !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b with no data phase of this slave", readyout_now, resp_now));
      error_started = ours && resp_now === 1'b1 && readyout_now === 1'b0;

      if (ready_now === 1'b1) begin
        if (data_busy) begin
          response.rdata = rdata_now;
          response.error = ours ? resp_now : 1'b0;
          response.aborted = 1'b0;
          response.waits = data_waits;
          response.end_time = $realtime;
          response.end_cycle = fabric_cycle;
          ahb_done[data_phase.id] = response;
          if (ours && resp_now === 1'b0 && data_phase.write && data_phase.address == CTRL && data_phase.size == 3'd2)
            control_event(1'b0, data_phase.wdata[0]);
        end
        data_busy = address_busy;
        data_phase = address_phase;
        address_busy = 1'b0;
        data_waits = 0;
        other_count = 0;
      end else begin
        if (data_busy)
          data_waits++;
        if (other_owns)
          other_count++;
        if (data_waits > 64) begin
          fail($sformatf("data phase of 0x%03h stretched beyond 64 cycles", data_phase.address));
          $finish;
        end
      end
    end

    // The master takes the reset at edge A, as the slave does. A data phase that ended there counts,
    // and whatever is still open is abandoned. The slave drives hreadyout 1 and hresp 0 from edge A + 4
    // after power-up or a transfer sampled at A, from A + 1 after a data phase cut in its wait states,
    // and from A otherwise, and each is sampled one edge later.
    if (fabric_reset_edges == 1 && !bus_manual) begin
      if (fabric_power_up || (data_busy && ready_now === 1'b1))
        fabric_ready_edge = FABRIC_IDLE_EDGE + 2;
      else if (data_busy)
        fabric_ready_edge = 3;
      else
        fabric_ready_edge = 2;
      if (data_busy)
        ahb_abort(data_phase);
      if (address_busy)
        ahb_abort(address_phase);
      address_busy = 1'b0;
      data_busy = 1'b0;
      error_started = 1'b0;
      data_waits = 0;
      other_count = 0;
    end
    #(0.2 * fabric_period);
    if (rst_fabric_n && !bus_manual && !address_busy && ahb_queue.size() != 0) begin
      address_phase = ahb_queue.pop_front();
      address_busy = 1'b1;
    end
    ahb_drive();
  end

  // Queued transfers are dropped as rst_fabric_n falls. The bus keeps its address and data phases
  // until edge A, so that a write whose data phase ends there carries its data.
  always @(negedge rst_fabric_n) begin : ahb_reset
    fabric_power_up = !judge_fabric;
    judge_fabric = 1'b1;
    fabric_fall_time = $realtime;
    fabric_reset_edges = 0;
    fabric_ready_edge = FABRIC_IDLE_EDGE + 2;
    foreach (ahb_queue[i])
      ahb_abort(ahb_queue[i]);
    ahb_queue.delete();
  end

  // With ahb_release_access set, the first queued transfer goes on the bus as the reset rises, so
  // its address phase is sampled at the first edge after the release.
  always @(posedge rst_fabric_n) begin : ahb_release
    if (ahb_release_access && ahb_queue.size() != 0) begin
      address_phase = ahb_queue.pop_front();
      address_busy = 1'b1;
    end
    ahb_drive();
  end

  task automatic ahb_post(input logic [11:0] address, input bit write, input logic [31:0] wdata, output int id,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                          input bit select = 1'b1, input int other_waits = 0);
    ahb_request_t request;
    request.address = address;
    request.write = write;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.wdata = wdata;
    request.other_waits = other_waits;
    request.id = ahb_ids;
    id = ahb_ids;
    ahb_ids++;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id, output ahb_response_t response);
    int cycles;
    cycles = 0;
    while (!ahb_done.exists(id)) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 100000) begin
        fail("AHB transfer never finished");
        $finish;
      end
    end
    response = ahb_done[id];
    ahb_done.delete(id);
  endtask

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output ahb_response_t response, input logic [2:0] size = 3'd2);
    int id;
    ahb_post(address, write, wdata, id, size);
    ahb_wait(id, response);
  endtask

  // Idle bus cycles, as IDLE transfers of the master
  task automatic ahb_post_idle(input int cycles);
    int id;
    for (int i = 0; i < cycles; i++)
      ahb_post(12'h000, 1'b0, '0, id, 3'd2, IDLE, 1'b0);
  endtask

  function automatic string describe(input ahb_response_t response);
    if (response.aborted)
      return "abandoned by the fabric reset";
    return $sformatf("%s after %0d wait states", response.error ? "ERROR" : "OKAY", response.waits);
  endfunction

  // Expected responses
  function automatic void expect_register(input ahb_response_t response, input string what);
    if (response.aborted || response.error || response.waits != 0)
      fail($sformatf("%s: %s, expected OKAY with no wait state", what, describe(response)));
  endfunction

  function automatic void expect_table_okay(input ahb_response_t response, input string what);
    if (response.aborted || response.error || response.waits < 1 || response.waits > ahb_wait_limit)
      fail($sformatf("%s: %s, expected OKAY after 1 to %0d wait states", what, describe(response), ahb_wait_limit));
  endfunction

  function automatic void expect_error(input ahb_response_t response, input string what);
    if (response.aborted || !response.error || response.waits != 1)
      fail($sformatf("%s: %s, expected a two-cycle ERROR", what, describe(response)));
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_response_t response;
    if (address == TABLE_DATA_LO)
      low_known = 1'b0;
    ahb_access(address, 1'b1, data, response);
    expect_register(response, $sformatf("write of 0x%08h to 0x%03h", data, address));
    if (address == CTRL)
      note_ctrl_write(data, response.end_time);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    ahb_access(address, 1'b0, '0, response);
    expect_register(response, $sformatf("read of 0x%03h", address));
    data = response.rdata;
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // ENABLE is tracked from every CTRL write that the bench makes
  function automatic void note_ctrl_write(input logic [31:0] data, input realtime end_time);
    if (enable_state && !data[0])
      enable_cleared_time = end_time;
    enable_state = data[0];
  endfunction

  // A fabric reset clears ENABLE
  function automatic void note_fabric_reset();
    if (enable_state)
      enable_cleared_time = $realtime;
    enable_state = 1'b0;
  endfunction

  task automatic set_ctrl(input logic [31:0] data);
    if (data[0])
      enable_state = 1'b1;
    reg_write(CTRL, data);
  endtask

  // Transfers posted ahead and checked once they have finished
  typedef enum int {EXPECT_REGISTER, EXPECT_TABLE} expect_kind_t;

  typedef struct {
    int id;
    expect_kind_t kind;
    string what;
  } check_t;

  check_t checks [$];

  function automatic void add_check(input int id, input expect_kind_t kind, input string what);
    check_t check;
    check.id = id;
    check.kind = kind;
    check.what = what;
    checks.push_back(check);
  endfunction

  task automatic post_checked(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              input expect_kind_t kind, input string what, output int id);
    ahb_post(address, write, wdata, id);
    add_check(id, kind, what);
  endtask

  task automatic settle_checks();
    check_t check;
    ahb_response_t response;
    while (checks.size() != 0) begin
      check = checks.pop_front();
      ahb_wait(check.id, response);
      if (check.kind == EXPECT_REGISTER)
        expect_register(response, check.what);
      else
        expect_table_okay(response, check.what);
    end
  endtask

  // Table accesses
  // The write holding register of TABLE_DATA_LO keeps its value, so equal low halves are written once.
  logic [31:0] last_low = '0;

  task automatic post_table_write(input logic [9:0] address, input logic [63:0] word, output int id);
    int register_id;
    post_checked(TABLE_ADDR, 1'b1, {22'd0, address}, EXPECT_REGISTER, "write of TABLE_ADDR", register_id);
    if (!low_known || word[31:0] !== last_low)
      post_checked(TABLE_DATA_LO, 1'b1, word[31:0], EXPECT_REGISTER, "write of TABLE_DATA_LO", register_id);
    last_low = word[31:0];
    low_known = 1'b1;
    ahb_post(TABLE_DATA_HI, 1'b1, word[63:32], id);
  endtask

  task automatic table_write(input logic [9:0] address, input logic [63:0] word, output ahb_response_t response);
    int id;
    post_table_write(address, word, id);
    settle_checks();
    ahb_wait(id, response);
    if (!response.error && !response.aborted)
      shadow[address] = word;
  endtask

  task automatic table_read(input int partition, input logic [9:0] address, output logic [63:0] word,
                            output ahb_response_t response);
    int register_id;
    int low_id;
    int high_id;
    ahb_response_t high_response;
    post_checked(TABLE_ADDR, 1'b1, {13'd0, 3'(partition), 6'd0, address}, EXPECT_REGISTER,
                 "write of TABLE_ADDR", register_id);
    ahb_post(TABLE_DATA_LO, 1'b0, '0, low_id);
    ahb_post(TABLE_DATA_HI, 1'b0, '0, high_id);
    settle_checks();
    ahb_wait(low_id, response);
    ahb_wait(high_id, high_response);
    expect_register(high_response, "read of TABLE_DATA_HI");
    word = {high_response.rdata, response.rdata};
  endtask

  task automatic check_table_word(input int partition, input logic [9:0] address, input logic [63:0] value,
                                  input string what);
    logic [63:0] word;
    ahb_response_t response;
    table_read(partition, address, word, response);
    expect_table_okay(response, $sformatf("%s: table read of 0x%03h from partition %0d", what, address, partition));
    if (!response.error && word !== value)
      fail($sformatf("%s: partition %0d word 0x%03h reads 0x%016h, expected 0x%016h", what, partition, address,
                     word, value));
  endtask

  // Wait until STATUS shows the table ready and the core out of reset
  task automatic wait_table_ready(input string what, input int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: TABLE_READY still 0 (STATUS 0x%08h)", what, status));
        return;
      end
    end while ((status & (TABLE_READY | CORE_IN_RESET)) !== TABLE_READY);
    if (expected.size() != 0)
      fail($sformatf("%s: TABLE_READY read 1 with %0d pairs still to leave", what, expected.size()));
  endtask

  // Load every table word and TOTAL, as the loader does
  task automatic load_table();
    int id;
    wait_table_ready("table load");
    post_checked(TOTAL_LO, 1'b1, total_file[0][31:0], EXPECT_REGISTER, "write of TOTAL_LO", id);
    post_checked(TOTAL_HI, 1'b1, {15'd0, total_file[0][48:32]}, EXPECT_TABLE, "write of TOTAL_HI", id);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      post_table_write(10'(address), table_file[address], id);
      add_check(id, EXPECT_TABLE, $sformatf("table write of word 0x%03h", address));
    end
    settle_checks();
    foreach (table_file[address])
      shadow[address] = table_file[address];
    total_shadow = total_file[0];
    note($sformatf("table E = %0d and TOTAL loaded", case_bound));
  endtask

  // Traffic
  task automatic send_random(input int count, input bit from_vectors = 1'b0);
    for (int i = 0; i < count; i++) begin
      if (from_vectors)
        send_index(vector_file[random_below(vector_count)][47:0]);
      else
        send_index(48'(random64()));
    end
  endtask

  // Wait until every word is taken and every pair has left
  task automatic drain(input string what, input int limit = 20000);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      cycles++;
      if (payload_queue.size() == 0 && expected.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d words not taken and %0d pairs not out after %0d cycles", what,
                       payload_queue.size(), expected.size(), limit));
        return;
      end
    end
  endtask

  // Wait until the pairs already complete have left, leaving the payload queue alone
  task automatic drain_pairs(input string what, input int limit = 20000);
    int cycles;
    cycles = 0;
    while (expected.size() != 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d pairs not out after %0d cycles", what, expected.size(), limit));
        return;
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // Called in the cycle in which rst_fabric_n rose (L). A transfer posted on return is sampled at edge
  // L + 4, the first out of reset.
  task automatic fabric_release_wait();
    fabric_cycles(RELEASE_WAITS - 1);
  endtask

  // Resets
  // Each reset is asserted at its offset from now and held for its length, and the task returns
  // when both are released.
  task automatic drive_resets(input real core_at, input real core_hold, input real fabric_at, input real fabric_hold);
    fork
      begin
        if (core_hold > 0.0) begin
          #(core_at);
          rst_core_n = 1'b0;
          #(core_hold);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (fabric_hold > 0.0) begin
          #(fabric_at);
          rst_fabric_n = 1'b0;
          #(fabric_hold);
          rst_fabric_n = 1'b1;
        end
      end
    join
  endtask

  // Bring the design up from the start with both resets at their minimum length
  task automatic power_up(input real fabric_lag = 0.0);
    #0.5;
    drive_resets(0.0, reset_length, fabric_lag, reset_length);
    fabric_release_wait();
    wait_table_ready("power-up");
    reg_expect(CTRL, 32'h0, "CTRL after reset");
  endtask

  // End of the run
  function automatic string phase_counts(input int counts [4]);
    return $sformatf("%0d/%0d/%0d/%0d", counts[0], counts[1], counts[2], counts[3]);
  endfunction

  task automatic finish_run();
    note($sformatf("phases 0/1/2/3 reached: ENABLE set %s, CTRL writes keeping ENABLE %s, ENABLE cleared in traffic %s, fabric resets in traffic %s, core resets in traffic %s",
                   phase_counts(phase_starts), phase_counts(phase_kept), phase_counts(phase_stops),
                   phase_counts(phase_fabric_resets), phase_counts(phase_core_resets)));
    note($sformatf("starts timed %0d (exactly %0d), restarts after a stall %0d, pairs checked at exactly %0d cycles %0d and within %0d to %0d cycles %0d",
                   starts_timed, starts_exact, restarts_seen, STREAM_LATENCY, exact_checked, STREAM_LATENCY,
                   GAP_LATENCY_MAX, range_checked));
    if (exact_misses != 0)
      fail($sformatf("%0d pairs of steady streams offered %0d to %0d cycles after they were complete, not %0d",
                     exact_misses, exact_low, exact_high, STREAM_LATENCY));
    if (range_misses != 0)
      fail($sformatf("%0d pairs offered outside %0d to %0d cycles after they were complete, with fec_ready high",
                     range_misses, STREAM_LATENCY, GAP_LATENCY_MAX));
    if (gap_misses != 0)
      fail($sformatf("%0d gaps on fec_valid within steady streams", gap_misses));
    if (rise_misses != 0)
      fail($sformatf("%0d of %0d timed starts rose off the edge given, with 0/1/2/3 pairs in the rotation: %s",
                     rise_misses, starts_timed, phase_counts(rise_miss_rotation)));
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("run ends after %0d clk_core cycles", core_cycle));
    if (error_count == 0) begin
      $display("test %s: %0d pairs checked, %0d core resets", test_name, beats_seen, core_resets);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Tests

  // Phase steering
  // A CTRL write posted at a clk_fabric edge with the bus idle ends its data phase two edges later. This
  // gives the phase at which the core would see it, or -1 where a clk_core edge falls too close to W.
  function automatic int predicted_phase();
    realtime ending;
    realtime first_edge_time;
    longint steps;
    ending = $realtime + 2.0 * fabric_period;
    steps = longint'($floor((ending - last_core_edge_time) / core_period)) + 1;
    first_edge_time = last_core_edge_time + real'(steps) * core_period;
    if (first_edge_time - ending < CLOSE_NS || ending - (first_edge_time - core_period) < CLOSE_NS)
      return -1;
    return phase_of(last_core_edge_index + steps + 1, pairs_since_reset);
  endfunction

  // With clk_fabric locked to twice the core period, one core reset fixes which two phases a CTRL write
  // can reach with a given rotation: released just after a clk_fabric edge it gives phases 1 and 3 with
  // the rotation at row 0 or 2, one core period later 0 and 2.
  task automatic core_reset_for_phase(input int target, input int rotation = 0);
    @(posedge clk_fabric);
    rst_core_n = 1'b0;
    #(reset_length);
    @(posedge clk_fabric);
    #(0.1 + (((target + rotation) % 2 == 0) ? core_period : 0.0));
    rst_core_n = 1'b1;
    core_cycles(16);
  endtask

  // CTRL write at a phase
  task automatic steer_ctrl(input logic [31:0] data, input int target);
    int id;
    int tries;
    wait (ahb_queue.size() == 0 && !address_busy && !data_busy);
    tries = 0;
    forever begin
      @(posedge clk_fabric);
      if (predicted_phase() == target && ahb_queue.size() == 0 && !address_busy && !data_busy)
        break;
      tries++;
      if (tries > (clocks_locked ? 4 : 1000)) begin
        fail($sformatf("no clk_fabric edge gives a CTRL write at phase %0d", target));
        return;
      end
    end
    post_ctrl(data, id);
    finish_ctrl(id, data);
  endtask

  // Phase of the last start
  task automatic check_start_phase(input int target, input int resolved, input string what);
    int cycles;
    cycles = 0;
    while (starts_resolved == resolved && cycles < 100) begin
      @(posedge clk_core);
      cycles++;
    end
    if (starts_resolved == resolved) begin
      fail($sformatf("%s: the core never saw ENABLE set", what));
      return;
    end
    if (target < 0) begin
      note($sformatf("%s started at phase %0d (ENABLE seen from edge %0d)", what, last_start_phase, last_start_edge));
    end else begin
      note($sformatf("%s driven to phase %0d, started at phase %0d (ENABLE seen from edge %0d)", what, target,
                     last_start_phase, last_start_edge));
      if (last_start_phase != target)
        fail($sformatf("%s started at phase %0d, not the driven phase %0d", what, last_start_phase, target));
    end
  endtask

  // Every reference vector back to back, with no backpressure, in a stream that starts at the given phase
  // (any phase for -1)
  task automatic workload_stream(input int target, output real amplitudes_per_ns);
    int resolved;
    string what;
    what = (target < 0) ? "workload" : $sformatf("workload at phase %0d", target);
    measured_beats = 0;
    gaps = 0;
    first_gap_cycle = -1;
    ready_mode = READY_ALWAYS;
    payload_percent = 100;
    if (target >= 0 && clocks_locked)
      core_reset_for_phase(target);
    for (int i = 0; i < vector_count; i++)
      send_index(vector_file[i][47:0]);
    resolved = starts_resolved;
    measuring = 1'b1;
    if (target < 0)
      set_ctrl(ENABLE);
    else
      steer_ctrl(ENABLE, target);
    drain(what);
    measuring = 1'b0;
    check_start_phase(target, resolved, what);

    if (measured_beats != vector_count / 2)
      fail($sformatf("%s: %0d beats measured, expected %0d", what, measured_beats, vector_count / 2));
    if (gaps != 0)
      fail($sformatf("%s: %0d bubbles on fec_valid in steady state, the first at cycle %0d", what, gaps,
                     first_gap_cycle));
    amplitudes_per_ns = 64.0 * real'(measured_beats - 1) / (last_beat_time - first_beat_time);
    note($sformatf("%s: %0d beats in %0d cycles, payload-to-fec latency %0d to %0d cycles", what,
                   measured_beats, last_beat_cycle - first_beat_cycle + 1, latency_min, latency_max));
    if (amplitudes_per_ns < 57.6)
      fail($sformatf("%s: %0.3f amplitudes per ns in steady state, below 57.6", what, amplitudes_per_ns));
    if (latency_min != STREAM_LATENCY || latency_max != STREAM_LATENCY)
      fail($sformatf("%s: payload-to-fec latency %0d to %0d cycles, the specification gives %0d for every pair",
                     what, latency_min, latency_max, STREAM_LATENCY));
  endtask

  // Sustained workload, at the phase the seed gives or at each driven phase
  task automatic run_workload();
    real amplitudes_per_ns;
    int partition;
    int address;
    read_case(280);
    power_up();
    load_table();

    for (int i = 0; i < 16; i++) begin
      partition = i % 8;
      address = (i * 389 + 7) % TABLE_WORDS;
      check_table_word(partition, 10'(address), table_file[address], "read-back after the load");
    end

    if (phase_list.size() != 0) begin
      foreach (phase_list[i]) begin
        workload_stream(phase_list[i], amplitudes_per_ns);
        set_ctrl(32'h0);
        wait_table_ready("end of the workload");
        reg_expect(STATUS, TABLE_READY, "STATUS after the workload");
      end
      return;
    end

    workload_stream(-1, amplitudes_per_ns);
    set_ctrl(32'h0);
    wait_table_ready("end of the workload");
    reg_expect(STATUS, TABLE_READY, "STATUS after the workload");
    $display("FIGURE amplitudes_per_ns %0.3f", amplitudes_per_ns);
    $display("FIGURE latency_cycles_min %0d", latency_min);
    $display("FIGURE latency_cycles_max %0d", latency_max);
    $display("FIGURE workload_start_ns %0.3f", first_beat_time);
    $display("FIGURE workload_end_ns %0.3f", last_beat_time);
  endtask

  // Restart: ENABLE cleared mid-stream, with the rotation part-way and a leftover in the gearbox, and set
  // again at a driven phase

  // Framer offering without a gap
  task automatic run_stream(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (payload_queue.size() < 48)
        send_random(8 * 12, 1'b1);
      @(posedge clk_core);
    end
  endtask

  // Payload input stopped
  task automatic wait_quiet(input string what);
    int cycles;
    cycles = 0;
    while (core_release_edges - last_take_edge <= QUIET_EDGES) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("%s: payload still taken 200 cycles after ENABLE was cleared", what));
        return;
      end
    end
  endtask

  task automatic restart_stream(input int target, input int leftover);
    int resolved;
    string what;
    what = $sformatf("restart at phase %0d with %0d bits left", target, leftover);

    // A leftover of 32 bits leaves one pair in the rotation and 64 bits two
    if (clocks_locked) begin
      if (enable_state) begin
        drain(what);
        set_ctrl(32'h0);
      end
      core_reset_for_phase(target, leftover / 32);
    end

    // The framer stops after the word that leaves the leftover, and ENABLE is cleared a few cycles later
    // with the stream's pairs in flight. With a locked clk_fabric the edge at which ENABLE stops the
    // payload input would otherwise reach only two of the three leftovers.
    if (!enable_state)
      set_ctrl(ENABLE);
    run_stream(120 + random_below(120));
    stop_leftover = leftover;
    while (!payload_stop)
      run_stream(1);
    core_cycles(random_below(4));
    set_ctrl(32'h0);
    wait_quiet(what);
    payload_stop = 1'b0;
    if (stream_count != leftover) begin
      fail($sformatf("%s: the gearbox kept %0d bits", what, stream_count));
      set_ctrl(ENABLE);
      return;
    end
    note($sformatf("%s: ENABLE cleared after %0d pairs since the core reset (%0d in the rotation)", what,
                   pairs_since_reset, pairs_since_reset % 4));
    if (pairs_since_reset % 4 == 0)
      fail($sformatf("%s: the rotation is not part-way", what));

    // The first word of the new stream completes the pair that the leftover starts
    watched_pair = pairs_taken;
    watched_latency = -1;
    watched_steady = 1'b0;
    resolved = starts_resolved;
    steer_ctrl(ENABLE, target);
    run_stream(2 * STREAM_LATENCY);
    check_start_phase(target, resolved, what);
    if (watched_latency < 0)
      fail($sformatf("%s: the pair that the leftover starts has not left", what));
    else if (!watched_steady)
      fail($sformatf("%s: the pair that the leftover starts left after %0d cycles, outside a steady stream", what,
                     watched_latency));
    else
      note($sformatf("%s: the pair that the leftover starts left %0d cycles after the first new word", what,
                     watched_latency));
    watched_pair = -1;
  endtask

  task automatic run_restart();
    real amplitudes_per_ns;
    int targets [$];
    read_case(280);
    power_up();
    load_table();
    targets = phase_list;
    if (targets.size() == 0)
      targets = '{0, 1, 2, 3};
    foreach (targets[i]) begin
      workload_stream(targets[i], amplitudes_per_ns);
      set_ctrl(32'h0);
      wait_table_ready("after the workload");
      restart_stream(targets[i], (targets[i] % 2 == 0) ? 32 : 64);
      restart_stream(targets[i], (targets[i] % 2 == 0) ? 64 : 32);
      drain("after the restarts");
      set_ctrl(32'h0);
      wait_table_ready("after the restarts");
    end
  endtask

  // Clear ENABLE and set it again at another phase than the last start, for tests that would otherwise
  // start their streams at one phase only
  task automatic restart_elsewhere(input string what);
    int target;
    int resolved;
    drain(what);
    target = (last_start_phase < 0) ? 0 : (last_start_phase + 2) % 4;
    set_ctrl(32'h0);
    resolved = starts_resolved;
    steer_ctrl(ENABLE, target);
    check_start_phase(target, resolved, what);
  endtask

  // Hold: fec_ready low for 1 to 20 cycles at several points of a stream
  task automatic stall(input int length);
    @(posedge clk_core);
    ready_mode = READY_NEVER;
    repeat (length) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
  endtask

  // Trace over some edges
  task automatic trace_ready(input int edges);
    ready_trace.delete();
    @(posedge clk_core);
    tracing = 1'b1;
    repeat (edges) @(posedge clk_core);
    tracing = 1'b0;
  endtask

  function automatic string trace_text();
    string text;
    text = "";
    foreach (ready_trace[i])
      text = {text, ready_trace[i] ? "1" : "0"};
    return text;
  endfunction

  task automatic hold_segments();
    int lengths [$];
    int highs;
    int last_high;
    bit regular;
    longint restarts_before;
    longint exact_before;
    ready_mode = READY_ALWAYS;
    payload_percent = 100;
    lengths = '{1, 2, 3, 4, 5, 6, 8, 10, 13, 16, 20};
    for (int i = 0; i < 3; i++)
      lengths.push_back(1 + random_below(20));
    send_random(8 * 48, 1'b1);
    set_ctrl(ENABLE);

    // The first stall falls on the stream's first beat, the others at random points of a running stream.
    // Each is followed by enough cycles for the pairs taken after the restart to leave.
    while (fec_valid !== 1'b1)
      run_stream(1);
    foreach (lengths[i]) begin
      if (i != 0)
        run_stream(30 + random_below(60));
      restarts_before = restarts_seen;
      exact_before = exact_checked;
      stall(lengths[i]);
      run_stream(STREAM_LATENCY + 60);
      note($sformatf("stall of %0d cycles: stream started again %0d times, %0d pairs after it checked at exactly %0d cycles",
                     lengths[i], restarts_seen - restarts_before, exact_checked - exact_before, STREAM_LATENCY));
      if (restarts_seen == restarts_before)
        fail($sformatf("no start of the stream seen after a stall of %0d cycles", lengths[i]));
      else if (exact_checked - exact_before < STREAM_LATENCY / 4)
        fail($sformatf("only %0d pairs checked after a stall of %0d cycles", exact_checked - exact_before, lengths[i]));
    end

    // The framer stops. Under way, the stream keeps payload_ready high through the gap.
    note("framer gap in a running stream, then a stall while its last pairs are in flight");
    while (payload_queue.size() != 0)
      @(posedge clk_core);
    core_cycles(8);
    trace_ready(32);
    if (trace_text() != {32{"1"}})
      fail($sformatf("payload_ready in a framer gap of a running stream, from its 9th cycle: %s, expected high", trace_text()));

    // After the hold the stream starts again and waits with payload_ready high in one cycle of four
    core_cycles(24);
    if (fec_valid !== 1'b1 || expected.size() < 8)
      fail($sformatf("the stall meant to hit pairs in flight finds fec_valid %b and %0d pairs", fec_valid, expected.size()));
    stall(6);
    core_cycles(16);
    trace_ready(40);
    highs = 0;
    last_high = -1;
    regular = 1'b1;
    foreach (ready_trace[i]) begin
      if (ready_trace[i]) begin
        if (last_high >= 0 && i - last_high != 4)
          regular = 1'b0;
        last_high = i;
        highs++;
      end
    end
    note($sformatf("payload_ready with nothing offered after a hold: %s", trace_text()));
    if (!regular || highs != 10)
      fail($sformatf("payload_ready with nothing offered after a hold: %s, expected high in one cycle of every four",
                     trace_text()));
    drain("hold");
  endtask

  // Beats against fec_ready high at random in a share of the cycles, over 2,000 beats
  task automatic rate_segments();
    int shares [$];
    real ratio;
    shares = '{50, 70, 85, 98};
    payload_percent = 100;
    foreach (shares[i]) begin
      send_random(8 * 12, 1'b1);
      ready_mode = READY_RANDOM;
      ready_percent = shares[i];
      run_stream(STREAM_LATENCY + 100);
      rate_armed = 1'b1;
      while (rate_armed || rate_counting)
        run_stream(1);
      ratio = real'(rate_beats) / real'(rate_ready_edges);
      note($sformatf("fec_ready high in %0d%% of cycles: %0d beats in %0d cycles with fec_ready high (%0.4f)", shares[i],
                     rate_beats, rate_ready_edges, ratio));
      if (ratio < 0.98)
        fail($sformatf("fec_ready high in %0d%% of cycles: %0d beats for %0d cycles with fec_ready high, below 98%%",
                       shares[i], rate_beats, rate_ready_edges));
      ready_mode = READY_ALWAYS;
      drain($sformatf("rate at %0d%%", shares[i]));
    end
  endtask

  task automatic run_hold();
    read_case(280);
    power_up();
    load_table();
    hold_segments();
    rate_segments();
    set_ctrl(32'h0);
    wait_table_ready("end of the hold run");
  endtask

  // Backpressure: random, sparse and every-other-cycle fec_ready, with gaps in the payload
  task automatic run_backpressure();
    longint taken_before;
    read_case(280);
    power_up();
    load_table();
    hold_segments();
    rate_segments();
    set_ctrl(ENABLE);

    note("fec_ready random at one half, payload offered in 80% of cycles");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    payload_percent = 80;
    send_random(8 * 32, 1'b1);
    send_random(8 * 32);
    drain("random fec_ready");

    note("fec_ready high one cycle in seven, payload always offered");
    ready_mode = READY_PERIODIC;
    ready_period = 7;
    payload_percent = 100;
    send_random(8 * 24);
    drain("one-in-seven fec_ready");

    note("fec_ready high every other cycle");
    ready_period = 2;
    send_random(8 * 48);
    drain("every-other-cycle fec_ready");

    // The output is empty when the stall begins, so the first beat must be offered with fec_ready low.
    note("fec_ready low for 600 cycles, then high");
    ready_mode = READY_NEVER;
    send_random(8 * 48);
    core_cycles(400);
    taken_before = words_taken;
    core_cycles(200);
    if (words_taken != taken_before)
      fail($sformatf("%0d payload words taken while every beat waited for fec_ready", words_taken - taken_before));
    if (fec_valid !== 1'b1)
      fail($sformatf("fec_valid is 0 with fec_ready low and %0d pairs waiting", expected.size()));
    ready_mode = READY_ALWAYS;
    drain("release after a long stall");
    restart_elsewhere("backpressure stream at another phase");

    note("fec_ready and payload gaps changing every few dozen cycles");
    send_random(8 * 64, 1'b1);
    while (payload_queue.size() != 0) begin
      case (random_below(4))
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 10 + random_below(81);
        end
        2: begin
          ready_mode = READY_PERIODIC;
          ready_period = 2 + random_below(7);
        end
        default: ready_mode = READY_NEVER;
      endcase
      payload_percent = 30 + random_below(71);
      core_cycles(20 + random_below(60));
    end
    ready_mode = READY_ALWAYS;
    drain("changing patterns");

    set_ctrl(32'h0);
    wait_table_ready("end of the backpressure run");
  endtask

  // Probe word for the table-write races
  // Every probe index reaches state probe_address at position 31 with a code other than 0, and
  // probe_word gives code 0 there, so a probe block read with the wrong word differs in its last code.
  logic [9:0] probe_address;
  logic [63:0] probe_word;
  logic [47:0] probe_indices [$];

  function automatic void choose_probe();
    int counts [TABLE_WORDS];
    int best;
    logic [9:0] address;
    logic [1:0] code;
    foreach (counts[i])
      counts[i] = 0;
    for (int i = 0; i < vector_count; i++) begin
      void'(shape_traced(vector_file[i][47:0], address, code));
      if (code != 2'd0)
        counts[address]++;
    end
    best = 0;
    foreach (counts[i])
      if (counts[i] > counts[best])
        best = i;
    probe_address = 10'(best);
    probe_word = {10'd0, 6'd0, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    probe_indices.delete();
    for (int i = 0; i < vector_count; i++) begin
      void'(shape_traced(vector_file[i][47:0], address, code));
      if (address == probe_address && code != 2'd0)
        probe_indices.push_back(vector_file[i][47:0]);
    end
  endfunction

  function automatic void send_probe(input int count);
    for (int i = 0; i < count; i++)
      send_index(probe_indices[random_below(probe_indices.size())]);
  endfunction

  // Put the probe word back after a table write that landed
  task automatic restore_probe(input string what);
    ahb_response_t response;
    table_write(probe_address, table_file[probe_address], response);
    expect_table_okay(response, $sformatf("%s: restoring word 0x%03h", what, probe_address));
  endtask

  // Post a CTRL write whose effect the bench takes in at once
  task automatic post_ctrl(input logic [31:0] data, output int id);
    if (data[0])
      enable_state = 1'b1;
    ahb_post(CTRL, 1'b1, data, id);
  endtask

  task automatic finish_ctrl(input int id, input logic [31:0] data);
    ahb_response_t response;
    ahb_wait(id, response);
    expect_register(response, $sformatf("write of 0x%08h to CTRL", data));
    note_ctrl_write(data, response.end_time);
  endtask

  // Register map and responses, table read-back, and table writes racing ENABLE
  task automatic run_ahb();
    ahb_response_t response;
    ahb_response_t table_response;
    logic [63:0] word;
    logic [31:0] data;
    logic [9:0] address;
    logic [11:0] offsets [$];
    logic [31:0] status;
    int id;
    int ctrl_id;
    int table_id;
    int reads [$];
    read_case(280);
    power_up();

    note("register read-back and reserved bits");
    reg_write(TOTAL_LO, 32'hFFFF_FFFF);
    reg_expect(TOTAL_LO, 32'hFFFF_FFFF, "TOTAL_LO");
    reg_write(TOTAL_LO, 32'h1234_5678);
    reg_expect(TOTAL_LO, 32'h1234_5678, "TOTAL_LO");
    reg_write(TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(TABLE_ADDR, 32'h0007_03FF, "TABLE_ADDR reserved bits");
    reg_write(TABLE_ADDR, 32'h0005_0155);
    reg_expect(TABLE_ADDR, 32'h0005_0155, "TABLE_ADDR");
    ahb_access(STATUS, 1'b1, 32'hFFFF_FFFF, response);
    expect_error(response, "write to STATUS");
    reg_read(STATUS, status);
    if (status[3] !== 1'b1)
      fail("STATUS.ACCESS_ERROR reads 0 after a write to STATUS");
    reg_write(CTRL, 32'hFFFF_FFFC);
    reg_expect(CTRL, 32'h0, "CTRL reserved bits and CLEAR_ERROR");
    reg_write(CTRL, CLEAR_BAD);
    reg_expect(CTRL, CLEAR_BAD, "CTRL.CLEAR_BAD");
    reg_write(CTRL, 32'h0);
    fabric_cycles(GUARD_CYCLES + 4);
    reg_read(STATUS, status);
    if (status[31:4] !== '0)
      fail($sformatf("STATUS reserved bits read 0x%08h", status));
    if (status[3] !== 1'b0)
      fail("STATUS.ACCESS_ERROR still reads 1 after a CTRL write with CLEAR_ERROR");

    note("unmapped offsets, unaligned offsets, sizes other than a word and STATUS writes");
    offsets = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC, 12'h001, 12'h002,
                12'h003, 12'h006, 12'h009, 12'h00D, 12'h012, 12'h015, 12'h01B};
    foreach (offsets[i]) begin
      ahb_access(offsets[i], 1'b1, 32'hFFFF_FFFF, response);
      expect_error(response, $sformatf("write to offset 0x%03h", offsets[i]));
      ahb_access(offsets[i], 1'b0, '0, response);
      expect_error(response, $sformatf("read of offset 0x%03h", offsets[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(CTRL, 1'b1, ENABLE, response, 3'(size));
      expect_error(response, $sformatf("CTRL write with hsize %0d", size));
      ahb_access(TOTAL_LO, 1'b1, 32'hDEAD_BEEF, response, 3'(size));
      expect_error(response, $sformatf("TOTAL_LO write with hsize %0d", size));
      ahb_access(STATUS, 1'b0, '0, response, 3'(size));
      expect_error(response, $sformatf("STATUS read with hsize %0d", size));
    end
    ahb_access(STATUS, 1'b1, 32'hFFFF_FFFF, response);
    expect_error(response, "write to STATUS");
    reg_expect(CTRL, 32'h0, "CTRL after the ERROR responses");
    reg_read(STATUS, status);
    if (status[3] !== 1'b1)
      fail("STATUS.ACCESS_ERROR reads 0 after the ERROR responses");
    reg_expect(TOTAL_LO, 32'h1234_5678, "TOTAL_LO after the ERROR responses");
    reg_expect(TABLE_ADDR, 32'h0005_0155, "TABLE_ADDR after the ERROR responses");

    note("IDLE and BUSY transfers, hsel low, and wait states of another slave");
    ahb_post(CTRL, 1'b1, ENABLE, id, 3'd2, IDLE, 1'b1);
    ahb_wait(id, response);
    expect_register(response, "IDLE transfer");
    ahb_post(CTRL, 1'b1, ENABLE, id, 3'd2, BUSY, 1'b1);
    ahb_wait(id, response);
    expect_register(response, "BUSY transfer");
    ahb_post(CTRL, 1'b1, ENABLE, id, 3'd2, NONSEQ, 1'b0);
    ahb_wait(id, response);
    expect_register(response, "write with hsel low");
    ahb_post(TOTAL_LO, 1'b1, 32'h0BAD_0BAD, id, 3'd2, SEQ, 1'b0, 3);
    ahb_post(TOTAL_LO, 1'b1, 32'hA5A5_5A5A, id, 3'd2, NONSEQ, 1'b1);
    ahb_wait(id - 1, response);
    ahb_wait(id, response);
    expect_register(response, "write behind another slave's wait states");
    ahb_post(TOTAL_LO, 1'b0, '0, id, 3'd2, NONSEQ, 1'b0, 2);
    ahb_post(TOTAL_LO, 1'b0, '0, id, 3'd2, SEQ, 1'b1);
    ahb_wait(id - 1, response);
    ahb_wait(id, response);
    expect_register(response, "read behind another slave's wait states");
    if (response.rdata !== 32'hA5A5_5A5A)
      fail($sformatf("TOTAL_LO reads 0x%08h after the write behind another slave, expected 0xA5A55A5A", response.rdata));
    reg_expect(CTRL, 32'h0, "CTRL after IDLE, BUSY and unselected writes");

    note("table load and read-back from every partition and bank");
    load_table();
    reg_expect(TOTAL_LO, total_shadow[31:0], "TOTAL_LO after the load");
    reg_expect(TOTAL_HI, {15'd0, total_shadow[48:32]}, "TOTAL_HI after the load");
    for (int partition = 0; partition < 8; partition++) begin
      for (int bank = 0; bank < 8; bank++) begin
        address = {2'(random_below(4)), 3'(bank), 5'(random_below(32))};
        check_table_word(partition, address, shadow[address], "read-back");
      end
    end

    note("table write then a read of the same word, back to back");
    address = 10'h3E7;
    word = {10'd0, 54'(random64())};
    post_table_write(address, word, table_id);
    post_checked(TABLE_ADDR, 1'b1, {13'd0, 3'd5, 6'd0, address}, EXPECT_REGISTER, "write of TABLE_ADDR", id);
    ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
    ahb_post(TABLE_DATA_HI, 1'b0, '0, id);
    ahb_wait(table_id, response);
    expect_table_okay(response, "table write before a read of the same word");
    settle_checks();
    ahb_wait(id - 1, table_response);
    expect_table_okay(table_response, "table read after a write of the same word");
    ahb_wait(id, response);
    expect_register(response, "read of TABLE_DATA_HI");
    if ({response.rdata, table_response.rdata} !== word)
      fail($sformatf("word 0x%03h reads 0x%08h%08h right after the write of 0x%016h", address, response.rdata,
                     table_response.rdata, word));
    shadow[address] = word;
    for (int partition = 0; partition < 8; partition++)
      check_table_word(partition, address, word, "broadcast write");
    table_write(address, table_file[address], response);
    expect_table_okay(response, "restoring a word");

    note("table accesses with hsize other than a word");
    reg_write(TABLE_ADDR, {22'd0, address});
    ahb_access(TABLE_DATA_HI, 1'b1, 32'hFFFF_FFFF, response, 3'd0);
    expect_error(response, "TABLE_DATA_HI write with hsize 0");
    ahb_access(TABLE_DATA_LO, 1'b0, '0, response, 3'd1);
    expect_error(response, "TABLE_DATA_LO read with hsize 1");
    ahb_access(TOTAL_HI, 1'b1, 32'h0, response, 3'd3);
    expect_error(response, "TOTAL_HI write with hsize 3");
    check_table_word(3, address, shadow[address], "word after a byte write to TABLE_DATA_HI");
    reg_expect(TOTAL_HI, {15'd0, total_shadow[48:32]}, "TOTAL_HI after a wrong-size write");

    // The data phase of a read carries no write data, so the holding register must keep its value
    // whatever hwdata holds then.
    note("a TABLE_DATA_LO read between the two halves of a table write leaves the low half alone");
    word = {10'd0, 22'(random64()), 32'h5A5A_0F0F};
    reg_write(TABLE_ADDR, {22'd0, address});
    reg_write(TABLE_DATA_LO, word[31:0]);
    low_known = 1'b0;
    read_data_ones = 1'b1;
    ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
    read_data_ones = 1'b0;
    expect_table_okay(response, "TABLE_DATA_LO read with ones on hwdata");
    ahb_access(TABLE_DATA_HI, 1'b1, word[63:32], response);
    expect_table_okay(response, "TABLE_DATA_HI write after a TABLE_DATA_LO read");
    shadow[address] = word;
    check_table_word(4, address, word, "word written around a TABLE_DATA_LO read");
    table_write(address, table_file[address], response);
    expect_table_okay(response, "restoring a word");

    note("guard after a CTRL write: table access after 0 to 12 idle cycles");
    for (int gap = 0; gap <= 12; gap++) begin
      post_ctrl(32'h0, ctrl_id);
      ahb_post_idle(gap);
      ahb_post(TOTAL_HI, 1'b1, {15'd0, total_shadow[48:32]}, table_id);
      finish_ctrl(ctrl_id, 32'h0);
      ahb_wait(table_id, response);
      if (gap < GUARD_CYCLES)
        expect_error(response, $sformatf("table access %0d cycles after a CTRL write", gap));
      else
        expect_table_okay(response, $sformatf("table access %0d cycles after a CTRL write, core idle", gap));
    end
    note("guard after a CTRL write: STATUS read in each cycle");
    post_ctrl(32'h0, ctrl_id);
    reads.delete();
    for (int i = 0; i < 12; i++) begin
      ahb_post(STATUS, 1'b0, '0, id);
      reads.push_back(id);
    end
    finish_ctrl(ctrl_id, 32'h0);
    foreach (reads[i]) begin
      ahb_wait(reads[i], response);
      expect_register(response, "STATUS read after a CTRL write");
      if (response.rdata[0] !== (i >= GUARD_CYCLES))
        fail($sformatf("STATUS.TABLE_READY reads %b %0d cycles after a CTRL write with the core idle",
                       response.rdata[0], i));
    end

    note("table accesses while ENABLE is 1");
    set_ctrl(ENABLE);
    fabric_cycles(GUARD_CYCLES + 8);
    reg_read(STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.TABLE_READY reads 1 with ENABLE set");
    reg_write(TABLE_ADDR, {22'd0, address});
    reg_write(TABLE_DATA_LO, 32'h0);
    ahb_access(TABLE_DATA_HI, 1'b1, 32'h0, response);
    expect_error(response, "table write with ENABLE set");
    ahb_access(TOTAL_HI, 1'b1, 32'h1FFFF, response);
    expect_error(response, "TOTAL_HI write with ENABLE set");
    reg_expect(TOTAL_HI, {15'd0, total_shadow[48:32]}, "TOTAL_HI after a refused write");
    reg_read(TABLE_DATA_HI, data);
    ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
    expect_error(response, "table read with ENABLE set");
    reg_expect(TABLE_DATA_HI, data, "TABLE_DATA_HI after a refused table read");
    set_ctrl(32'h0);
    wait_table_ready("after ENABLE is cleared");
    check_table_word(6, address, shadow[address], "word after refused writes");

    choose_probe();
    note($sformatf("probe word 0x%03h, %0d probe indices", probe_address, probe_indices.size()));

    note("pairs held in the gearbox while ENABLE falls: table write refused");
    ready_mode = READY_NEVER;
    reg_write(TABLE_ADDR, {22'd0, probe_address});
    reg_write(TABLE_DATA_LO, probe_word[31:0]);
    send_probe(8 * 40);
    set_ctrl(ENABLE);
    core_cycles(300);
    set_ctrl(32'h0);
    fabric_cycles(GUARD_CYCLES + 8);
    ahb_access(TABLE_DATA_HI, 1'b1, probe_word[63:32], response);
    expect_error(response, "table write with pairs waiting in the core");
    reg_read(STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.TABLE_READY reads 1 with pairs waiting in the core");
    ready_mode = READY_ALWAYS;
    wait_table_ready("pairs waiting in the core");
    payload_queue.delete();
    check_table_word(1, probe_address, shadow[probe_address], "probe word after a refused write");

    note("ENABLE cleared while pairs are dispatched, then a table write at once");
    for (int attempt = 0; attempt < 6; attempt++) begin
      reg_write(TABLE_ADDR, {22'd0, probe_address});
      reg_write(TABLE_DATA_LO, probe_word[31:0]);
      send_probe(8 * 24);
      set_ctrl(ENABLE);
      core_cycles(30 + random_below(60));
      post_ctrl(32'h0, ctrl_id);
      ahb_post(TABLE_DATA_HI, 1'b1, probe_word[63:32], table_id);
      finish_ctrl(ctrl_id, 32'h0);
      ahb_wait(table_id, response);
      if (!response.error && !response.aborted) begin
        note("table write right after ENABLE fell was accepted");
        shadow[probe_address] = probe_word;
      end else begin
        expect_error(response, "table write right after ENABLE fell");
      end
      wait_table_ready("ENABLE cleared under traffic");
      payload_queue.delete();
      if (shadow[probe_address] !== table_file[probe_address])
        restore_probe("ENABLE cleared under traffic");
      else
        check_table_word(attempt, probe_address, shadow[probe_address], "probe word after a refused write");
    end

    note("ENABLE pulse 0-1-0, then a table write");
    for (int width = 0; width < 3; width++) begin
      for (int gap = 0; gap < 4; gap++) begin
        reg_write(TABLE_ADDR, {22'd0, probe_address});
        reg_write(TABLE_DATA_LO, probe_word[31:0]);
        send_probe(8 * 8);
        post_ctrl(ENABLE, ctrl_id);
        ahb_post_idle(width);
        ahb_post(CTRL, 1'b1, 32'h0, id);
        ahb_post_idle(gap);
        ahb_post(TABLE_DATA_HI, 1'b1, probe_word[63:32], table_id);
        finish_ctrl(ctrl_id, ENABLE);
        finish_ctrl(id, 32'h0);
        ahb_wait(table_id, response);
        if (!response.error && !response.aborted) begin
          note($sformatf("table write after an ENABLE pulse of %0d cycles, gap %0d, was accepted", width + 1, gap));
          shadow[probe_address] = probe_word;
        end else begin
          expect_error(response, $sformatf("table write after an ENABLE pulse of %0d cycles, gap %0d", width + 1, gap));
        end
        wait_table_ready("ENABLE pulse");
        payload_queue.delete();
        if (shadow[probe_address] !== table_file[probe_address])
          restore_probe("ENABLE pulse");
      end
    end

    note("table write, then ENABLE: the blocks use the new word");
    table_write(probe_address, probe_word, response);
    expect_table_okay(response, "probe word write");
    send_probe(8 * 8);
    set_ctrl(ENABLE);
    drain("blocks after a table write");
    set_ctrl(32'h0);
    wait_table_ready("after the probe blocks");
    restore_probe("after the probe blocks");

    note("an index split across a table write is shaped with the new word");
    set_ctrl(ENABLE);
    send_probe(8 * 4 + 3);
    drain("before the split index");
    set_ctrl(32'h0);
    wait_table_ready("split index");
    table_write(probe_address, probe_word, response);
    expect_table_okay(response, "probe word write under a split index");
    send_probe(8 * 4 + 5);
    set_ctrl(ENABLE);
    drain("after the split index");
    set_ctrl(32'h0);
    wait_table_ready("after the split index");
    restore_probe("after the split index");

    note("traffic with the restored table");
    for (int partition = 0; partition < 8; partition++)
      check_table_word(partition, probe_address, table_file[probe_address], "restored probe word");
    set_ctrl(ENABLE);
    send_random(8 * 32);
    drain("final traffic");
  endtask

  // Bad index: the E = 279 table, indices at and above TOTAL, CLEAR_BAD
  logic [47:0] good_indices [$];

  function automatic void send_with_bad(input logic [47:0] bad, input int position);
    for (int i = 0; i < 8; i++)
      send_index((i == position) ? bad : good_indices[random_below(good_indices.size())]);
  endfunction

  task automatic expect_bad(input bit value, input string what);
    logic [31:0] status;
    fabric_cycles(4);
    reg_read(STATUS, status);
    if (((status & BAD_INDEX) != 0) !== value)
      fail($sformatf("%s: STATUS.BAD_INDEX reads %b, expected %b", what, status[2], value));
  endtask

  task automatic clear_bad(input string what);
    logic [31:0] status;
    int polls;
    set_ctrl(ENABLE | CLEAR_BAD);
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 20);
    if (status[2] !== 1'b0)
      fail($sformatf("%s: BAD_INDEX still 1 with CLEAR_BAD set", what));
    set_ctrl(ENABLE);
    expect_bad(1'b0, what);
  endtask

  task automatic run_bad_index();
    logic [47:0] bad_values [$];
    logic [47:0] index;
    read_case(279);
    power_up();
    load_table();
    reg_expect(TOTAL_LO, total_shadow[31:0], "TOTAL_LO");
    reg_expect(TOTAL_HI, {15'd0, total_shadow[48:32]}, "TOTAL_HI");

    good_indices.delete();
    bad_values.delete();
    for (int i = 0; i < vector_count; i++) begin
      index = vector_file[i][47:0];
      if ({1'b0, index} < total_shadow)
        good_indices.push_back(index);
      else
        bad_values.push_back(index);
    end
    good_indices.push_back('0);
    good_indices.push_back(48'(total_shadow - 49'd1));
    for (int i = 0; i < 16; i++)
      good_indices.push_back(48'(random64() % 64'(total_shadow)));
    if (bad_values.size() != 3 || {1'b0, bad_values[0]} != total_shadow || {1'b0, bad_values[1]} != total_shadow + 49'd1
        || bad_values[2] != '1)
      fail("vectors_e279_bad.hex does not hold N'(0,0), N'(0,0) + 1 and 2^48 - 1 above TOTAL");

    note("indices below TOTAL, up to TOTAL - 1");
    expect_bad(1'b0, "after reset");
    set_ctrl(ENABLE);
    foreach (good_indices[i])
      send_index(good_indices[i]);
    send_random(8 * 8 - good_indices.size() % 8 + 8, 1'b0);
    payload_queue.delete();
    pack_bits = '0;
    pack_count = 0;
    for (int i = 0; i < 8 * 6; i++)
      send_index(good_indices[i % good_indices.size()]);
    drain("indices below TOTAL");
    expect_bad(1'b0, "indices below TOTAL");

    foreach (bad_values[b]) begin
      for (int position = 0; position < 2; position++) begin
        note($sformatf("index 0x%012h as the %s of a pair", bad_values[b], position == 0 ? "first" : "second"));
        send_with_bad(bad_values[b], 6 + position);
        drain("bad index");
        expect_bad(1'b1, $sformatf("index 0x%012h", bad_values[b]));
        clear_bad($sformatf("clearing after 0x%012h", bad_values[b]));
      end
    end

    note("CLEAR_BAD held while bad indices pass");
    set_ctrl(ENABLE | CLEAR_BAD);
    foreach (bad_values[b])
      send_with_bad(bad_values[b], 2 * b + 1);
    drain("bad indices under CLEAR_BAD");
    expect_bad(1'b0, "bad indices under CLEAR_BAD");
    set_ctrl(ENABLE);
    expect_bad(1'b0, "CLEAR_BAD released");

    note("every vector of the E = 279 file");
    for (int i = 0; i < vector_count; i++)
      send_index(vector_file[i][47:0]);
    drain("E = 279 vectors");
    expect_bad(1'b1, "E = 279 vectors");

    note("fabric reset keeps BAD_INDEX, core reset clears it and keeps TOTAL");
    drive_resets(0.0, 0.0, 0.0, reset_length);
    note_fabric_reset();
    fabric_release_wait();
    wait_table_ready("after the fabric reset");
    expect_bad(1'b1, "after a fabric reset");
    drive_resets(0.0, reset_length, 0.0, 0.0);
    fabric_cycles(8);
    wait_table_ready("after the core reset");
    expect_bad(1'b0, "after a core reset");
    set_ctrl(ENABLE);
    send_with_bad(good_indices[0], 0);
    drain("after the resets");
    expect_bad(1'b0, "indices below TOTAL after the resets");
    send_with_bad(bad_values[0], 3);
    drain("TOTAL kept through the core reset");
    expect_bad(1'b1, "index N'(0,0) after the resets");
  endtask

  // Reset tasks

  // Assert rst_core_n at the given offset after the next clk_core edge and hold it for the minimum length
  task automatic core_reset_at(input real offset, input real length = 0.0);
    @(posedge clk_core);
    #(offset);
    drive_resets(0.0, (length > 0.0) ? length : reset_length, 0.0, 0.0);
  endtask

  task automatic fabric_reset_at(input real offset, input real length = 0.0);
    @(posedge clk_fabric);
    #(offset);
    drive_resets(0.0, 0.0, 0.0, (length > 0.0) ? length : reset_length);
  endtask

  // The slave clears ENABLE at edge A + 1, the second clk_fabric edge after rst_fabric_n falls
  int fabric_low_edges = 0;

  always @(posedge clk_fabric) begin : fabric_reset_edge
    if (rst_fabric_n)
      fabric_low_edges = 0;
    else if (judge_fabric && $realtime > fabric_fall_time) begin
      fabric_low_edges++;
      if (fabric_low_edges == 2) begin
        note_fabric_reset();
        control_event(1'b1, 1'b0);
      end
    end
  end

  // Offer the head of the payload queue from the instant rst_core_n rises
  bit offer_on_release = 1'b0;

  always @(posedge rst_core_n) begin : payload_on_release
    if (offer_on_release && payload_queue.size() != 0) begin
      payload_stop = 1'b0;
      payload_valid = 1'b1;
      payload_data = payload_queue[0];
    end
  end

  // STATUS polled back to back, with the fabric edge that ended each read
  typedef struct {
    longint edge_number;
    logic [31:0] status;
  } status_sample_t;

  status_sample_t status_samples [$];
  bit status_polling = 1'b0;
  bit status_polled = 1'b0;

  task automatic poll_status();
    int id;
    ahb_response_t response;
    status_sample_t sample;
    while (status_polling) begin
      ahb_post(STATUS, 1'b0, '0, id);
      ahb_wait(id, response);
      if (response.aborted)
        continue;
      expect_register(response, "STATUS read around a core reset");
      sample.edge_number = response.end_cycle;
      sample.status = response.rdata;
      status_samples.push_back(sample);
    end
  endtask

  // CORE_IN_RESET rises at the second fabric edge after the assertion and falls at the fourth or fifth
  // after the release. A read shows the register as it was one or two edges before the read ended.
  function automatic void check_core_in_reset(input longint assert_edge, input longint release_edge, input string what);
    foreach (status_samples[i]) begin
      if (status_samples[i].edge_number <= assert_edge && status_samples[i].status[1] !== 1'b0)
        fail($sformatf("%s: CORE_IN_RESET read 1 before rst_core_n fell", what));
      if (status_samples[i].edge_number >= assert_edge + 4 && status_samples[i].edge_number <= release_edge + 4) begin
        if (status_samples[i].status[1] !== 1'b1)
          fail($sformatf("%s: CORE_IN_RESET read 0 %0d fabric edges after rst_core_n fell", what,
                         status_samples[i].edge_number - assert_edge));
        if (status_samples[i].status[0] !== 1'b0)
          fail($sformatf("%s: TABLE_READY read 1 while CORE_IN_RESET is 1", what));
      end
      if (status_samples[i].edge_number >= release_edge + 7 && status_samples[i].status[1] !== 1'b0)
        fail($sformatf("%s: CORE_IN_RESET still 1 %0d fabric edges after rst_core_n rose", what,
                       status_samples[i].edge_number - release_edge));
    end
  endfunction

  task automatic check_holding(input logic [31:0] total_low, input logic [31:0] total_high, input logic [31:0] address,
                               input string what);
    reg_expect(TOTAL_LO, total_low, $sformatf("%s: TOTAL_LO", what));
    reg_expect(TOTAL_HI, total_high, $sformatf("%s: TOTAL_HI", what));
    reg_expect(TABLE_ADDR, address, $sformatf("%s: TABLE_ADDR", what));
  endtask

  // Core reset in mid-traffic, at several points within a clk_core cycle
  task automatic run_reset_core();
    real offsets [$];
    longint assert_edge;
    longint release_edge;
    int id;
    ahb_response_t response;
    read_case(280);
    power_up();
    load_table();
    reg_write(TABLE_ADDR, 32'h0003_0123);
    set_ctrl(ENABLE);

    offsets = '{0.001, 0.27 * core_period, 0.5 * core_period, 0.75 * core_period, core_period - 0.005,
                0.001 + 0.1 * core_period};
    foreach (offsets[i]) begin
      note($sformatf("core reset %0.3f ns after a clk_core edge, in mid-traffic", offsets[i]));
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      payload_percent = 90;
      send_random(8 * 48, i % 2);
      core_cycles(150 + random_below(150));
      offer_on_release = i % 2;

      status_samples.delete();
      status_polling = 1'b1;
      status_polled = 1'b0;
      fork
        begin
          poll_status();
          status_polled = 1'b1;
        end
      join_none
      fabric_cycles(3);
      @(posedge clk_core);
      #(offsets[i]);
      if (offer_on_release)
        payload_stop = 1'b1;
      fork
        drive_resets(0.0, reset_length, 0.0, 0.0);
        begin
          fabric_cycles(8);
          reg_expect(CTRL, ENABLE, "CTRL during the core reset");
          ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
          expect_error(response, "table read during the core reset");
        end
      join
      #0.001;
      assert_edge = core_reset_edge;
      release_edge = core_release_edge;
      fabric_cycles(12);
      status_polling = 1'b0;
      wait (status_polled);
      check_core_in_reset(assert_edge, release_edge, "core reset in mid-traffic");
      offer_on_release = 1'b0;
      payload_stop = 1'b0;

      reg_expect(CTRL, ENABLE, "CTRL after the core reset");
      check_holding(total_shadow[31:0], {15'd0, total_shadow[48:32]}, 32'h0003_0123, "after a core reset");
      drain("after a core reset");
    end

    note("full traffic after the core resets");
    ready_mode = READY_ALWAYS;
    payload_percent = 100;
    send_random(8 * 32, 1'b1);
    drain("after the core resets");
    restart_elsewhere("traffic after the core resets at another phase");
    send_random(8 * 16, 1'b1);
    drain("after the core resets at another phase");
    set_ctrl(32'h0);
    wait_table_ready("end of the core reset run");
    check_table_word(7, 10'h000, table_file[0], "root word after the core resets");
  endtask

  // TABLE_DATA_HI across a fabric reset
  // Word B is read first, then a read of word A, whose high half differs, is cut by rst_fabric_n falling
  // in one cycle of its data phase. TABLE_DATA_HI must hold A's high half exactly when the read's data
  // phase ended at edge A or earlier.
  logic [9:0] high_b_address;
  logic [9:0] high_a_address;
  int high_last_cycles = 0;
  int high_before_last = 0;
  int high_earlier = 0;
  int high_after = 0;

  // A TABLE_DATA_HI read right behind a table read, its address phase in the read's last data cycle
  task automatic read_pair(input int partition, input logic [9:0] address, input string what);
    int register_id;
    int low_id;
    int high_id;
    ahb_response_t low_response;
    ahb_response_t high_response;
    post_checked(TABLE_ADDR, 1'b1, {13'd0, 3'(partition), 6'd0, address}, EXPECT_REGISTER, "write of TABLE_ADDR",
                 register_id);
    ahb_post(TABLE_DATA_LO, 1'b0, '0, low_id);
    ahb_post(TABLE_DATA_HI, 1'b0, '0, high_id);
    settle_checks();
    ahb_wait(low_id, low_response);
    ahb_wait(high_id, high_response);
    expect_table_okay(low_response, $sformatf("%s: table read of word 0x%03h", what, address));
    expect_register(high_response, $sformatf("%s: read of TABLE_DATA_HI", what));
    if (high_response.end_cycle != low_response.end_cycle + 1)
      fail($sformatf("%s: TABLE_DATA_HI read ended %0d cycles after the table read, not in the next cycle", what,
                     high_response.end_cycle - low_response.end_cycle));
    if (!low_response.error && {high_response.rdata, low_response.rdata} !== shadow[address])
      fail($sformatf("%s: word 0x%03h reads 0x%08h%08h with TABLE_DATA_HI read at once, expected 0x%016h", what,
                     address, high_response.rdata, low_response.rdata, shadow[address]));
  endtask

  task automatic table_high_trial(input int cycle, input string what);
    int id;
    int partition;
    real delay;
    realtime edge_a_time;
    logic readyout_after;
    logic [31:0] data;
    logic [31:0] expected_high;
    bit counted;
    ahb_response_t response;
    partition = random_below(8);
    read_pair(partition, high_b_address, $sformatf("%s, word B", what));
    reg_write(TABLE_ADDR, {13'd0, 3'(partition), 6'd0, high_a_address});

    // Cycle 0 of the data phase starts at the edge that samples the address phase
    ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
    wait (data_busy && data_phase.id == id);
    delay = (real'(cycle) + 0.25 + 0.5 * real'(random_below(1000)) / 1000.0) * fabric_period;
    fork
      drive_resets(0.0, 0.0, delay, reset_length);
      begin
        wait (!rst_fabric_n);
        @(posedge clk_fabric);
        edge_a_time = $realtime;
        @(posedge clk_fabric);
        readyout_after = hreadyout;
      end
      ahb_wait(id, response);
    join
    fabric_release_wait();
    fabric_cycles(1 + random_below(3));
    reg_read(TABLE_DATA_HI, data);

    counted = !response.aborted && response.end_time <= edge_a_time;
    expected_high = counted ? shadow[high_a_address][63:32] : shadow[high_b_address][63:32];
    if (counted && (response.error || response.rdata !== shadow[high_a_address][31:0]))
      fail($sformatf("%s: table read of word A ended %s with 0x%08h, expected OKAY with 0x%08h", what,
                     describe(response), response.rdata, shadow[high_a_address][31:0]));
    if (data !== expected_high)
      fail($sformatf("%s: TABLE_DATA_HI reads 0x%08h after a read of word A %s, expected 0x%08h", what, data,
                     counted ? "that ended at edge A or earlier" : "cut at edge A", expected_high));

    // Cycle that held the fall. A fall in the last cycle ends the read at A, and one in the cycle
    // before it leaves hreadyout 1 at A + 1, since the slave still ends its wait at A.
    if (counted && response.end_time == edge_a_time)
      high_last_cycles++;
    else if (counted)
      high_after++;
    else if (readyout_after === 1'b1)
      high_before_last++;
    else
      high_earlier++;
    wait_table_ready($sformatf("%s, after the fabric reset", what));
  endtask

  task automatic table_high_sweep();
    int waits;
    int extra;
    ahb_response_t response;
    high_b_address = 10'(random_below(TABLE_WORDS));
    while (shadow[high_b_address][63:32] === '0)
      high_b_address++;
    high_a_address = high_b_address + 10'd1;
    while (shadow[high_a_address][63:32] === '0 || shadow[high_a_address][63:32] === shadow[high_b_address][63:32])
      high_a_address++;
    note($sformatf("TABLE_DATA_HI with word B 0x%03h (high half 0x%08h) and word A 0x%03h (high half 0x%08h)",
                   high_b_address, shadow[high_b_address][63:32], high_a_address, shadow[high_a_address][63:32]));

    // TABLE_DATA_HI read at once after each of the two words
    read_pair(random_below(8), high_b_address, "TABLE_DATA_HI right after a read of word B");
    read_pair(random_below(8), high_a_address, "TABLE_DATA_HI right after a read of word A");
    read_pair(random_below(8), high_b_address, "TABLE_DATA_HI right after a read of word B again");

    // One read without a reset gives the length of the data phase. The crossing can move the
    // acknowledge by a cycle, so the cycles near the end are tried again until both are hit.
    reg_write(TABLE_ADDR, {22'd0, high_a_address});
    ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
    expect_table_okay(response, "table read of word A");
    waits = response.waits;
    for (int cycle = 0; cycle <= waits + 1; cycle++)
      table_high_trial(cycle, $sformatf("fabric reset in cycle %0d of a table read with %0d wait states", cycle, waits));
    extra = 0;
    while ((high_last_cycles == 0 || high_before_last == 0) && extra < 6) begin
      table_high_trial(waits - 1 + extra % 2, $sformatf("fabric reset in cycle %0d of a table read, again",
                                                        waits - 1 + extra % 2));
      extra++;
    end
    note($sformatf("TABLE_DATA_HI sweep: fall in the last data cycle %0d, in the cycle before it %0d, earlier %0d, after the read %0d",
                   high_last_cycles, high_before_last, high_earlier, high_after));
    if (high_last_cycles == 0 || high_before_last == 0 || high_earlier == 0)
      fail("the TABLE_DATA_HI sweep missed the last data cycle of the read, the cycle before it or an earlier one");
  endtask

  // Fabric reset in mid-traffic, accesses in the first cycle after it and at the end of its guard, and
  // register writes and table reads cut by it
  task automatic run_reset_fabric();
    real offsets [$];
    int id;
    ahb_response_t response;
    logic [31:0] status;
    read_case(280);
    power_up();
    load_table();
    reg_write(TABLE_ADDR, 32'h0002_0055);
    set_ctrl(ENABLE);

    offsets = '{0.001, 0.3 * fabric_period, 0.6 * fabric_period, fabric_period - 0.005};
    foreach (offsets[i]) begin
      note($sformatf("fabric reset %0.3f ns after a clk_fabric edge, in mid-traffic", offsets[i]));
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      payload_percent = 90;
      send_random(8 * 48, i % 2);
      core_cycles(100 + random_below(200));
      fork
        fabric_reset_at(offsets[i]);
        begin
          wait (!rst_fabric_n);
          #0.01;
          ahb_release_access = 1'b1;
          if (i % 2)
            ahb_post(STATUS, 1'b0, '0, id);
          else
            post_ctrl(ENABLE, id);
        end
      join
      ahb_wait(id, response);
      ahb_release_access = 1'b0;
      if (response.aborted || response.error || response.waits != RELEASE_WAITS - 1)
        fail($sformatf("access in the first cycle after rst_fabric_n rose: %s, expected OKAY after %0d wait states",
                       describe(response), RELEASE_WAITS - 1));
      if (i % 2) begin
        if (response.rdata[1] !== 1'b0)
          fail("STATUS.CORE_IN_RESET read 1 after a fabric reset alone");
        reg_expect(CTRL, 32'h0, "CTRL after a fabric reset");
        drain_pairs("blocks in flight at a fabric reset");
        set_ctrl(ENABLE);
      end else begin
        note_ctrl_write(ENABLE, response.end_time);
        reg_expect(CTRL, ENABLE, "CTRL written in the first cycle after a fabric reset");
      end
      check_holding(total_shadow[31:0], {15'd0, total_shadow[48:32]}, 32'h0002_0055, "after a fabric reset");
      drain("after a fabric reset");
    end

    note("fabric reset with a table access in the first cycle after it");
    set_ctrl(32'h0);
    wait_table_ready("before a fabric reset");
    fork
      fabric_reset_at(0.4 * fabric_period);
      begin
        wait (!rst_fabric_n);
        #0.01;
        ahb_release_access = 1'b1;
        ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
      end
    join
    ahb_wait(id, response);
    ahb_release_access = 1'b0;
    if (response.aborted || !response.error || response.waits != RELEASE_WAITS)
      fail($sformatf("table read in the first cycle after rst_fabric_n rose: %s, expected ERROR after %0d wait states",
                     describe(response), RELEASE_WAITS));

    note("fabric reset, then table reads sampled at the last edge of the guard and at the edge after it");
    for (int sample_edge = FABRIC_GUARD_EDGE; sample_edge <= FABRIC_GUARD_EDGE + 1; sample_edge++) begin
      wait_table_ready("before a fabric reset");
      fabric_reset_at(0.4 * fabric_period);
      fabric_cycles(sample_edge - 1);
      ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
      if (sample_edge == FABRIC_GUARD_EDGE)
        expect_error(response, $sformatf("table read sampled at edge L+%0d after a fabric reset", sample_edge));
      else
        expect_table_okay(response, $sformatf("table read sampled at edge L+%0d after a fabric reset", sample_edge));
    end
    wait_table_ready("after a fabric reset");

    // The register write is committed at the edge that ends its data phase. A fall in its data phase
    // leaves that edge (A) outside the reset, and a fall in its address phase puts it at A + 1.
    note("fabric reset in the data phase of a register write, in its address phase, and just after it");
    reg_write(TABLE_ADDR, 32'h0002_0055);
    ahb_post(TABLE_ADDR, 1'b1, 32'h0001_0111, id);
    wait (data_busy && data_phase.id == id);
    #(0.5 * fabric_period);
    drive_resets(0.0, 0.0, 0.0, reset_length);
    ahb_wait(id, response);
    expect_register(response, "write of TABLE_ADDR with rst_fabric_n falling in its data phase");
    fabric_release_wait();
    reg_expect(TABLE_ADDR, 32'h0001_0111, "TABLE_ADDR written with rst_fabric_n falling in the data phase");
    ahb_post(TABLE_ADDR, 1'b1, 32'h0003_0222, id);
    wait (address_busy && address_phase.id == id);
    #(0.3 * fabric_period);
    drive_resets(0.0, 0.0, 0.0, reset_length);
    ahb_wait(id, response);
    if (!response.aborted)
      fail($sformatf("write of TABLE_ADDR with rst_fabric_n falling in its address phase: %s before edge A",
                     describe(response)));
    fabric_release_wait();
    reg_expect(TABLE_ADDR, 32'h0001_0111, "TABLE_ADDR written with rst_fabric_n falling in the address phase");
    ahb_post(TABLE_ADDR, 1'b1, 32'h0002_0055, id);
    ahb_wait(id, response);
    expect_register(response, "write of TABLE_ADDR");
    #0.1;
    drive_resets(0.0, 0.0, 0.0, reset_length);
    fabric_release_wait();
    reg_expect(TABLE_ADDR, 32'h0002_0055, "TABLE_ADDR written just before rst_fabric_n fell");

    wait_table_ready("before the TABLE_DATA_HI sweep");
    table_high_sweep();

    note("full traffic after the fabric resets");
    wait_table_ready("after the fabric resets");
    check_table_word(2, 10'h000, table_file[0], "root word after the fabric resets");
    set_ctrl(ENABLE);
    ready_mode = READY_ALWAYS;
    payload_percent = 100;
    send_random(8 * 32, 1'b1);
    drain("after the fabric resets");
  endtask

  // Resets in each cycle of a table access
  logic [63:0] sweep_old;
  logic [63:0] sweep_new;

  // After a cut write, every partition must hold the old or the new word, the same in all eight
  task automatic check_cut_write(input logic [9:0] address, input ahb_response_t response, input string what);
    logic [63:0] word;
    logic [63:0] first;
    ahb_response_t read_response;
    for (int partition = 0; partition < 8; partition++) begin
      table_read(partition, address, word, read_response);
      expect_table_okay(read_response, $sformatf("%s: read-back from partition %0d", what, partition));
      if (partition == 0)
        first = word;
      else if (word !== first)
        fail($sformatf("%s: partition %0d holds 0x%016h, partition 0 holds 0x%016h", what, partition, word, first));
    end
    if (first !== sweep_old && first !== sweep_new)
      fail($sformatf("%s: word 0x%03h holds 0x%016h, neither the old 0x%016h nor the new 0x%016h", what, address,
                     first, sweep_old, sweep_new));
    if (!response.error && !response.aborted && first !== sweep_new)
      fail($sformatf("%s: the write ended OKAY but the word holds the old value", what));
    if (response.waits > ahb_wait_limit)
      fail($sformatf("%s: the table write took %0d wait states", what, response.waits));
    shadow[address] = first;
    if (first !== table_file[address]) begin
      table_write(address, table_file[address], read_response);
      expect_table_okay(read_response, $sformatf("%s: restoring the word", what));
    end
  endtask

  // Post a table write whose high half goes out now, and return when its address phase is on the bus
  task automatic start_table_write(input logic [9:0] address, output int id);
    reg_write(TABLE_ADDR, {22'd0, address});
    reg_write(TABLE_DATA_LO, sweep_new[31:0]);
    last_low = sweep_new[31:0];
    low_known = 1'b1;
    ahb_post(TABLE_DATA_HI, 1'b1, sweep_new[63:32], id);
    wait (address_busy && address_phase.id == id);
  endtask

  task automatic run_reset_table();
    int id;
    int steps;
    int partition;
    logic [9:0] address;
    logic [31:0] high_before;
    logic [63:0] word;
    ahb_response_t response;
    read_case(280);
    power_up();
    load_table();
    steps = 2 * 17;

    // The sweeps start two fabric cycles before the address phase of the access is sampled, so that
    // CORE_IN_RESET can also rise in the cycle that accepts it.
    note("core reset in each cycle of a table write");
    for (int step = 0; step < steps; step++) begin
      address = 10'((step * 53 + 17) % TABLE_WORDS);
      sweep_old = shadow[address];
      sweep_new = {10'd0, 54'(random64())};
      reg_write(TABLE_ADDR, {22'd0, address});
      reg_write(TABLE_DATA_LO, sweep_new[31:0]);
      last_low = sweep_new[31:0];
      low_known = 1'b1;
      @(posedge clk_fabric);
      fork
        begin
          #(step * core_period + real'(random_below(300)) / 1000.0);
          drive_resets(0.0, reset_length, 0.0, 0.0);
        end
        begin
          @(posedge clk_fabric);
          ahb_post(TABLE_DATA_HI, 1'b1, sweep_new[63:32], id);
          ahb_wait(id, response);
        end
      join
      fabric_cycles(8);
      wait_table_ready("after a core reset in a table write");
      check_cut_write(address, response, $sformatf("core reset %0d core cycles into a table write", step));
    end

    note("core reset in each cycle of a table read");
    for (int step = 0; step < steps; step++) begin
      address = 10'((step * 97 + 5) % TABLE_WORDS);
      partition = step % 8;
      table_read((partition + 1) % 8, 10'(address + 1), word, response);
      expect_table_okay(response, "table read before the cut one");
      high_before = word[63:32];
      reg_write(TABLE_ADDR, {13'd0, 3'(partition), 6'd0, address});
      @(posedge clk_fabric);
      fork
        begin
          #(step * core_period + real'(random_below(300)) / 1000.0);
          drive_resets(0.0, reset_length, 0.0, 0.0);
        end
        begin
          @(posedge clk_fabric);
          ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
          ahb_wait(id, response);
        end
      join
      if (response.waits > ahb_wait_limit)
        fail($sformatf("table read cut by a core reset took %0d wait states", response.waits));
      fabric_cycles(8);
      wait_table_ready("after a core reset in a table read");
      if (!response.error) begin
        if (response.rdata !== shadow[address][31:0])
          fail($sformatf("table read ended OKAY across a core reset with 0x%08h, expected 0x%08h", response.rdata,
                         shadow[address][31:0]));
        reg_expect(TABLE_DATA_HI, shadow[address][63:32], "TABLE_DATA_HI after a table read cut by a core reset");
      end else begin
        reg_expect(TABLE_DATA_HI, high_before, "TABLE_DATA_HI after a table read that ended with ERROR");
      end
      check_table_word(partition, address, shadow[address], "table read after a core reset");
    end

    note("fabric reset in each cycle of a table write");
    for (int step = 0; step < steps; step++) begin
      address = 10'((step * 71 + 300) % TABLE_WORDS);
      sweep_old = shadow[address];
      sweep_new = {10'd0, 54'(random64())};
      start_table_write(address, id);
      fork
        begin
          #(step * core_period + real'(random_below(300)) / 1000.0);
          drive_resets(0.0, 0.0, 0.0, reset_length);
        end
        ahb_wait(id, response);
      join
      fabric_release_wait();
      wait_table_ready("after a fabric reset in a table write");
      check_cut_write(address, response, $sformatf("fabric reset %0d core cycles into a table write", step));
      check_table_word(step % 8, 10'h000, shadow[0], "root word after a fabric reset in a table write");
    end

    note("table accesses in the first fabric cycle after rst_core_n falls");
    for (int kind = 0; kind < 2; kind++) begin
      address = 10'h155 + 10'(kind);
      sweep_old = shadow[address];
      sweep_new = {10'd0, 54'(random64())};
      reg_write(TABLE_ADDR, {22'd0, address});
      reg_write(TABLE_DATA_LO, sweep_new[31:0]);
      last_low = sweep_new[31:0];
      low_known = 1'b1;
      fabric_cycles(1);
      #(0.05 * fabric_period);
      fork
        drive_resets(0.0, reset_length, 0.0, 0.0);
        begin
          if (kind == 0)
            ahb_post(TABLE_DATA_HI, 1'b1, sweep_new[63:32], id);
          else
            ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
          ahb_wait(id, response);
          if (response.aborted || !response.error || response.waits > 5)
            fail($sformatf("table %s in the first fabric cycle after rst_core_n fell: %s, expected ERROR within 4 wait states",
                           kind == 0 ? "write" : "read", describe(response)));
          ahb_access(TABLE_DATA_LO, 1'b0, '0, response);
          expect_error(response, "table read during the core reset");
          ahb_access(TOTAL_HI, 1'b1, {15'd0, total_shadow[48:32]}, response);
          expect_error(response, "TOTAL_HI write during the core reset");
        end
      join
      fabric_cycles(8);
      wait_table_ready("after a core reset");
      if (kind == 0)
        check_cut_write(address, response, "table write in the first fabric cycle of a core reset");
    end

    note("accesses in the first fabric cycle after rst_core_n rises");
    for (int kind = 0; kind < 2; kind++) begin
      fork
        begin
          rst_core_n = 1'b0;
          #(reset_length);
          @(posedge clk_fabric);
          #(0.1 * fabric_period);
          rst_core_n = 1'b1;
          if (kind == 0)
            ahb_post(TOTAL_LO, 1'b0, '0, id);
          else
            ahb_post(TABLE_DATA_LO, 1'b0, '0, id);
          ahb_wait(id, response);
          if (kind == 0) begin
            expect_register(response, "register read in the first fabric cycle after rst_core_n rose");
            if (response.rdata !== total_shadow[31:0])
              fail("TOTAL_LO read wrong in the first fabric cycle after rst_core_n rose");
          end else begin
            expect_error(response, "table read in the first fabric cycle after rst_core_n rose");
          end
        end
      join
      fabric_cycles(8);
      wait_table_ready("after a core reset");
    end

    note("full traffic after the table sweeps");
    for (int i = 0; i < 8; i++)
      check_table_word(i, 10'(i * 131), table_file[i * 131], "read-back after the sweeps");
    set_ctrl(ENABLE);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send_random(8 * 32, 1'b1);
    drain("after the table sweeps");
    ready_mode = READY_ALWAYS;
    restart_elsewhere("traffic after the table sweeps at another phase");
    send_random(8 * 16, 1'b1);
    drain("after the table sweeps at another phase");
  endtask

  // Start: resets at their minimum length from the start and after, alone and together, each followed by
  // a full check
  task automatic traffic_check(input string what);
    set_ctrl(ENABLE);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    payload_percent = 90;
    send_random(8 * 16, 1'b1);
    drain(what);
    ready_mode = READY_ALWAYS;
    set_ctrl(32'h0);
    wait_table_ready(what);
    check_table_word(random_below(8), 10'h000, table_file[0], what);
  endtask

  task automatic run_start();
    int id;
    int first_phase;
    read_case(280);

    // Garbage on the inputs while both resets are low: no transfer, no action
    payload_percent = 100;
    for (int i = 0; i < 8; i++)
      payload_queue.push_back({random64(), random64()});
    ready_mode = READY_RANDOM;
    #0.5;
    drive_resets(0.0, reset_length, 2.3, reset_length);
    fabric_release_wait();
    wait_table_ready("start with the core released first");
    reg_expect(CTRL, 32'h0, "CTRL after the first reset");
    if (words_taken != 0)
      fail("payload taken with ENABLE at 0 after the first reset");
    payload_queue.delete();
    load_table();
    traffic_check("after the first reset");

    note("core reset alone at its minimum length");
    drive_resets(0.0, reset_length, 0.0, 0.0);
    fabric_cycles(8);
    wait_table_ready("after the core reset");
    traffic_check("after the core reset");

    note("fabric reset alone at its minimum length");
    drive_resets(0.0, 0.0, 0.0, reset_length);
    fabric_release_wait();
    wait_table_ready("after the fabric reset");
    reg_expect(CTRL, 32'h0, "CTRL after the fabric reset");
    traffic_check("after the fabric reset");

    note("both resets together at their minimum length");
    drive_resets(0.0, reset_length, 0.0, reset_length);
    fabric_release_wait();
    wait_table_ready("after both resets");
    traffic_check("after both resets");

    note("fabric reset first, core reset inside it and released last");
    drive_resets(4.1, reset_length + 3.0, 0.0, reset_length);
    fabric_release_wait();
    wait_table_ready("after the fabric reset then the core reset");
    traffic_check("after the fabric reset then the core reset");

    note("core reset first, fabric reset released last");
    drive_resets(0.0, reset_length, 7.7, reset_length);
    fabric_release_wait();
    wait_table_ready("after the core reset then the fabric reset");
    traffic_check("after the core reset then the fabric reset");

    // The second round asserts the resets in another cycle of the partitions' frame
    for (int round = 0; round < 2; round++) begin
      note("both resets in mid-traffic");
      set_ctrl(ENABLE);
      ready_mode = READY_RANDOM;
      send_random(8 * 32);
      core_cycles(200);
      if (round == 1)
        while (phase_of(core_release_edges + 1, pairs_since_reset) == first_phase)
          @(posedge clk_core);
      first_phase = phase_of(core_release_edges + 1, pairs_since_reset);
      drive_resets(0.0, reset_length, 1.3, reset_length);
      fabric_release_wait();
      payload_queue.delete();
      wait_table_ready("after both resets in mid-traffic");
      traffic_check("after both resets in mid-traffic");
    end
  endtask

  // STATUS read back to back until TABLE_READY is seen
  // TABLE_READY is the core's registered bit seen through two fabric registers, so a read can show it no
  // earlier than one core and two fabric periods after the last pair has left the pins. The 50 ps allow
  // for edges of the two clocks that fall together.
  function automatic void check_ready_sample(input ahb_response_t response, input string what);
    realtime sampled;
    sampled = response.end_time - real'(response.waits + 1) * fabric_period;
    if (response.rdata[0] !== 1'b1)
      return;
    if (expected.size() != 0)
      fail($sformatf("%s: TABLE_READY read 1 with %0d pairs still to leave", what, expected.size()));
    else if (sampled < pairs_out_time + core_period + 2.0 * fabric_period - 0.05)
      fail($sformatf("%s: TABLE_READY read 1 at %0.3f ns, %0.3f ns after the last pair left the pins", what,
                     sampled, sampled - pairs_out_time));
  endfunction

  task automatic poll_until_ready(input string what, input int limit = 1000);
    int ids [$];
    int id;
    int polls;
    bit ready;
    ahb_response_t response;
    polls = 0;
    ready = 1'b0;
    for (int i = 0; i < 16; i++) begin
      ahb_post(STATUS, 1'b0, '0, id);
      ids.push_back(id);
    end
    while (ids.size() != 0) begin
      ahb_wait(ids.pop_front(), response);
      polls++;
      expect_register(response, $sformatf("%s: STATUS read", what));
      check_ready_sample(response, what);
      if (response.rdata[0] === 1'b1 && response.rdata[1] === 1'b0)
        ready = 1'b1;
      if (!ready && polls < limit) begin
        ahb_post(STATUS, 1'b0, '0, id);
        ids.push_back(id);
      end
    end
    if (!ready)
      fail($sformatf("%s: TABLE_READY still 0 after %0d STATUS reads", what, polls));
  endtask

  // Indices below TOTAL, TOTAL - 1 among them
  function automatic void send_below_total(input int count);
    for (int i = 0; i < count; i++) begin
      if (chance(10))
        send_index(48'(total_shadow - 49'd1));
      else
        send_index(48'(random64() % 64'(total_shadow)));
    end
  endfunction

  // TOTAL against indices still in the core, and TABLE_READY at the end of a drain
  task automatic run_drain();
    int total_id;
    logic [31:0] high_before;
    ahb_response_t response;
    read_case(279);
    power_up();
    load_table();
    high_before = {15'd0, total_shadow[48:32]};

    // Four indices a round give the gearbox one word and then two, so every other round ends with a
    // single pair alone in the core. Its blocks start in the slot that the random delay gives, and a block
    // that starts in slot 0, 1 or 2 waits in assembly for slot 3 before its result register is loaded.
    note("STATUS read back to back through the end of a drain");
    ready_mode = READY_ALWAYS;
    payload_percent = 100;
    for (int round = 0; round < 24; round++) begin
      set_ctrl(ENABLE);
      core_cycles(ENABLE_STOP_CORE_CYCLES + random_below(8));
      send_below_total(4);
      while (payload_queue.size() != 0)
        @(posedge clk_core);
      set_ctrl(32'h0);
      poll_until_ready($sformatf("drain %0d", round));
    end
    expect_bad(1'b0, "indices below TOTAL");

    note("TOTAL_HI write refused while the core holds indices, ENABLE already 0");
    ready_mode = READY_NEVER;
    set_ctrl(ENABLE);
    send_below_total(8 * 24);
    core_cycles(300);
    set_ctrl(32'h0);
    fabric_cycles(GUARD_CYCLES + 8);
    reg_write(TOTAL_LO, 32'h0);
    ahb_access(TOTAL_HI, 1'b1, 32'h0, response);
    if (expected.size() == 0)
      fail("no pair left in the core for the TOTAL_HI write");
    expect_error(response, "TOTAL_HI write of 0 with pairs waiting in the core");
    reg_expect(TOTAL_HI, high_before, "TOTAL_HI after a refused write");
    reg_expect(TOTAL_LO, 32'h0, "TOTAL_LO holding register after a refused TOTAL_HI write");

    // fec_ready high one cycle in seven keeps the drain going for several hundred cycles
    note("TOTAL_HI write refused in a drain under way");
    ready_mode = READY_PERIODIC;
    ready_period = 7;
    fabric_cycles(20);
    ahb_access(TOTAL_HI, 1'b1, 32'h0, response);
    if (expected.size() == 0)
      fail("the drain ended before the TOTAL_HI write");
    expect_error(response, "TOTAL_HI write of 0 in a drain");
    ready_mode = READY_ALWAYS;
    poll_until_ready("drain after refused TOTAL_HI writes");
    expect_bad(1'b0, "indices below TOTAL after refused TOTAL_HI writes");

    // A TOTAL of 0 from the holding registers would flag every index, and one above TOTAL would miss
    // the index at TOTAL, so both holding values differ from the committed TOTAL here.
    note("fabric reset in mid-drain, with holding registers that differ from TOTAL");
    reg_write(TOTAL_LO, 32'hFFFF_FFFF);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    set_ctrl(ENABLE);
    send_below_total(8 * 32);
    core_cycles(150 + random_below(100));
    set_ctrl(32'h0);
    fabric_cycles(GUARD_CYCLES + 2);
    ahb_post(TOTAL_HI, 1'b1, 32'h0, total_id);
    fabric_cycles(random_below(3));
    if (expected.size() == 0)
      fail("the drain ended before the fabric reset");
    note($sformatf("fabric reset with %0d pairs still to leave", expected.size()));
    drive_resets(0.0, 0.0, 0.0, reset_length);
    ahb_wait(total_id, response);
    if (!response.aborted)
      expect_error(response, "TOTAL_HI write of 0 just before a fabric reset in mid-drain");
    fabric_release_wait();
    ready_mode = READY_ALWAYS;
    poll_until_ready("drain across a fabric reset");
    expect_bad(1'b0, "indices below TOTAL drained across a fabric reset");
    reg_expect(TOTAL_HI, high_before, "TOTAL_HI after the fabric reset");
    reg_expect(TOTAL_LO, 32'hFFFF_FFFF, "TOTAL_LO holding register after the fabric reset");

    note("TOTAL kept: TOTAL - 1 then TOTAL after the fabric reset");
    set_ctrl(ENABLE);
    for (int i = 0; i < 8 * 4; i++)
      send_index(48'(total_shadow - 49'd1 - 49'(i % 2)));
    drain("TOTAL - 1 after the fabric reset");
    expect_bad(1'b0, "TOTAL - 1 after the fabric reset");
    for (int i = 0; i < 8; i++)
      send_index(48'(total_shadow - 49'd1 + 49'(i == 5)));
    drain("TOTAL after the fabric reset");
    expect_bad(1'b1, "index TOTAL after the fabric reset");
    clear_bad("after the index TOTAL");
    set_ctrl(32'h0);
    wait_table_ready("end of the drain run");
  endtask

  // Root words outside the model's range: an exponent of 38 or more keeps index bit 37 below it (above 47
  // the window is 0 and the whole index is kept), and a small exponent with small thresholds gives
  // differences that need all 17 bits. Each index is chosen so that its block depends on that bit.
  task automatic corner_traffic(input logic [5:0] exponent, input logic [15:0] first, input logic [15:0] second,
                                input logic [15:0] third, input int count);
    logic [63:0] word;
    logic [47:0] index;
    logic [16:0] window;
    ahb_response_t response;
    int found;
    int tries;
    word = {10'd0, exponent, third, second, first};
    note($sformatf("root word 0x%016h", word));
    table_write(10'h000, word, response);
    expect_table_okay(response, "root word write");
    check_table_word(random_below(8), 10'h000, word, "root word read-back");

    found = 0;
    tries = 0;
    while (found < count && tries < 100 * count) begin
      tries++;
      index = 48'(random64());
      if (exponent >= 6'd38) begin
        index[37] = 1'b0;
        if (shape(index) === shape(index | 48'h20_0000_0000))
          continue;
      end else begin
        window = 17'(index >> exponent);
        if ({1'b0, window} < {1'b0, third} + 18'h1_0000)
          continue;
        if (shape(index) === shape(index - (48'd1 << (exponent + 6'd16))))
          continue;
      end
      send_index(index);
      found++;
    end
    if (found < count)
      fail($sformatf("only %0d of %0d indices found for root word 0x%016h", found, count, word));

    set_ctrl(ENABLE);
    drain($sformatf("root word 0x%016h", word));
    set_ctrl(32'h0);
    wait_table_ready("after the root word traffic");
  endtask

  task automatic run_table_words();
    ahb_response_t response;
    read_case(280);
    power_up();
    load_table();
    ready_mode = READY_ALWAYS;
    payload_percent = 100;

    corner_traffic(6'd40, 16'h0040, 16'h0080, 16'h00C0, 8 * 24);
    corner_traffic(6'd52, 16'h0001, 16'h0002, 16'h0003, 8 * 24);
    corner_traffic(6'd24, 16'h1000, 16'h2000, 16'h3000, 8 * 24);

    note("root word restored");
    table_write(10'h000, table_file[0], response);
    expect_table_okay(response, "restoring the root word");
    for (int partition = 0; partition < 8; partition++)
      check_table_word(partition, 10'h000, table_file[0], "restored root word");
    set_ctrl(ENABLE);
    send_random(8 * 8, 1'b1);
    drain("traffic with the restored root word");
  endtask

  // Access error
  localparam logic [9:0] ERROR_WORD = 10'h0A5;
  localparam int LAST_LOW_EDGE = 4;

  logic [11:0] unmapped_offsets [8] = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
  logic [11:0] read_addresses [7] = '{STATUS, CTRL, TOTAL_LO, TOTAL_HI, TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI};
  logic [11:0] unaligned_offsets [11] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00E,
                                          12'h011, 12'h016, 12'h01B};

  task automatic expect_access_error(input bit value, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (((status & ACCESS_ERROR) != 0) !== value)
      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b (STATUS 0x%08h)", what, status[3], value,
                     status));
  endtask

  task automatic check_status_read(input int id, input bit value, input string what);
    ahb_response_t response;
    ahb_wait(id, response);
    expect_register(response, $sformatf("%s: STATUS read", what));
    if (response.rdata[3] !== value)
      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b", what, response.rdata[3], value));
  endtask

  // STATUS polled until TABLE_READY, as a loader does, with ACCESS_ERROR checked in every read
  task automatic poll_ready(input bit value, input string what, output int polls);
    logic [31:0] status;
    bit wrong;
    polls = 0;
    wrong = 1'b0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (status[3] !== value && !wrong) begin
        fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b in poll %0d, expected %b", what, status[3], polls, value));
        wrong = 1'b1;
      end
      if (polls > 400) begin
        fail($sformatf("%s: TABLE_READY still 0 (STATUS 0x%08h)", what, status));
        return;
      end
    end while ((status & (TABLE_READY | CORE_IN_RESET)) !== TABLE_READY);
  endtask

  // The table accesses below rewrite what the table and TOTAL already hold, so it does not matter
  // whether a cut one landed.
  task automatic hold_words();
    reg_write(TOTAL_LO, total_file[0][31:0]);
    reg_write(TABLE_ADDR, {22'd0, ERROR_WORD});
    reg_write(TABLE_DATA_LO, table_file[ERROR_WORD][31:0]);
  endtask

  task automatic post_table_access(input int kind, output int id, input logic [2:0] size = 3'd2);
    case (kind)
      0: ahb_post(TABLE_DATA_LO, 1'b0, '0, id, size);
      1: ahb_post(TABLE_DATA_HI, 1'b1, table_file[ERROR_WORD][63:32], id, size);
      default: ahb_post(TOTAL_HI, 1'b1, {15'd0, total_file[0][48:32]}, id, size);
    endcase
  endtask

  function automatic string access_name(input int kind);
    case (kind)
      0: return "TABLE_DATA_LO read";
      1: return "TABLE_DATA_HI write";
      default: return "TOTAL_HI write";
    endcase
  endfunction

  function automatic logic [2:0] wrong_size();
    logic [2:0] size;
    size = 3'(random_below(7));
    return (size < 3'd2) ? size : size + 3'd1;
  endfunction

  // A transfer answered with a two-cycle ERROR, of a kind drawn at random
  task automatic post_refused(output int id);
    case (random_below(5))
      0: ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id);
      1: ahb_post(unmapped_offsets[random_below(8)], 1'(random_below(2)), 32'hFFFF_FFFF, id);
      2: ahb_post(unaligned_offsets[random_below(11)], 1'(random_below(2)), 32'hFFFF_FFFF, id);
      3: ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, wrong_size());
      default: ahb_post(STATUS, 1'b0, '0, id, wrong_size());
    endcase
  endtask

  // A cleared bit, a STATUS read, the refused transfer and a STATUS read, back to back
  task automatic refused_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                                  input string what);
    int ctrl_id;
    int before_id;
    int error_id;
    int after_id;
    logic [31:0] ctrl_data;
    ahb_response_t response;
    ctrl_data = (enable_state ? ENABLE : 32'h0) | CLEAR_ERROR;
    post_ctrl(ctrl_data, ctrl_id);
    ahb_post(STATUS, 1'b0, '0, before_id);
    ahb_post(address, write, 32'hFFFF_FFFF, error_id, size);
    ahb_post(STATUS, 1'b0, '0, after_id);
    finish_ctrl(ctrl_id, ctrl_data);
    check_status_read(before_id, 1'b0, $sformatf("%s, read before it", what));
    ahb_wait(error_id, response);
    expect_error(response, what);
    check_status_read(after_id, 1'b1, $sformatf("%s, read after it", what));
  endtask

  // Transfers posted back to back, one letter each: E a refused transfer, T a table write in the guard
  // of the CTRL write before it, C a CTRL write with CLEAR_ERROR, W one without it, S a STATUS read, and
  // O a write of ones to another slave with wait states. Every STATUS read must show ACCESS_ERROR as
  // the transfers before it left it, so a sequence starts with C or E.
  task automatic back_to_back(input string steps, input string what);
    int ids [$];
    int id;
    bit model;
    bit known;
    bit ctrl_written;
    logic [31:0] ctrl_data;
    logic [31:0] data;
    string label;
    ahb_response_t response;
    known = 1'b0;
    model = 1'b0;
    ctrl_written = 1'b0;
    ctrl_data = '0;
    for (int i = 0; i < steps.len(); i++) begin
      case (steps[i])
        "E": post_refused(id);
        "T": ahb_post(TABLE_DATA_HI, 1'b1, 32'hFFFF_FFFF, id);
        "C", "W": begin
          data = 32'(random64()) & ~(ENABLE | CLEAR_ERROR);
          if (steps[i] == "C")
            data = data | CLEAR_ERROR;
          ahb_post(CTRL, 1'b1, data, id);
          ctrl_written = 1'b1;
          ctrl_data = data;
        end
        "O": ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, NONSEQ, 1'b0, 1 + random_below(3));
        default: ahb_post(STATUS, 1'b0, '0, id);
      endcase
      ids.push_back(id);
    end

    for (int i = 0; i < steps.len(); i++) begin
      ahb_wait(ids[i], response);
      label = $sformatf("%s: step %0d of %s", what, i + 1, steps);
      case (steps[i])
        "E", "T": begin
          expect_error(response, label);
          model = 1'b1;
          known = 1'b1;
        end
        "C": begin
          expect_register(response, label);
          model = 1'b0;
          known = 1'b1;
        end
        "W": expect_register(response, label);
        "O": begin
          if (response.error || response.aborted)
            fail($sformatf("%s: the other slave's write ended %s", label, describe(response)));
        end
        default: begin
          expect_register(response, label);
          if (known && response.rdata[3] !== model)
            fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b", label, response.rdata[3], model));
        end
      endcase
    end
    if (ctrl_written) begin
      note_ctrl_write(ctrl_data, response.end_time);
      reg_expect(CTRL, ctrl_data & CLEAR_BAD, $sformatf("%s: CTRL after %s", what, steps));
    end
  endtask

  function automatic string random_steps(input int count);
    string steps;
    string letters;
    string last;
    int pick;
    letters = "EECWWSSSO";
    steps = chance(50) ? "C" : "E";
    for (int i = 1; i < count; i++) begin
      last = steps.substr(steps.len() - 1, steps.len() - 1);
      pick = random_below(letters.len());
      if ((last == "C" || last == "W") && chance(30))
        steps = {steps, "T"};
      else
        steps = {steps, letters.substr(pick, pick)};
    end
    return steps;
  endfunction

  // Fabric reset from now, with a STATUS read whose address phase is sampled at the first edge after
  // the release
  task automatic fabric_reset_read(input real delay, input string what);
    int id;
    ahb_response_t response;
    fork
      drive_resets(0.0, 0.0, delay, reset_length);
      begin
        wait (!rst_fabric_n);
        #0.01;
        ahb_release_access = 1'b1;
        ahb_post(STATUS, 1'b0, '0, id);
      end
    join
    ahb_wait(id, response);
    ahb_release_access = 1'b0;
    if (response.aborted || response.error || response.waits != RELEASE_WAITS - 1)
      fail($sformatf("%s: first STATUS read after rst_fabric_n rose: %s, expected OKAY after %0d wait states",
                     what, describe(response), RELEASE_WAITS - 1));
    else if (response.rdata[3] !== 1'b0)
      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b in the first read after a fabric reset", what,
                     response.rdata[3]));
  endtask

  // hreadyout and hresp of a data phase with the given wait states and last cycles
  function automatic string waits_shape(input int waits, input string last);
    string shape;
    shape = "";
    for (int i = 0; i < waits; i++)
      shape = {shape, " 00"};
    return {shape, last};
  endfunction

  // An ignored transfer ends with OKAY after at most RELEASE_WAITS wait states
  function automatic bit ignored_shape(input string shape);
    for (int waits = 0; waits <= RELEASE_WAITS; waits++)
      if (shape == waits_shape(waits, " 10"))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string edge_name(input int offset);
    if (offset == 0)
      return "L";
    return (offset > 0) ? $sformatf("L+%0d", offset) : $sformatf("L-%0d", -offset);
  endfunction

  function automatic void bus_idle();
    hsel = 1'(random_below(2));
    haddr = 12'(random64());
    htrans = IDLE;
    hwrite = 1'(random_below(2));
    hsize = 3'(random_below(8));
    hwdata = 32'(random64());
  endfunction

  // A fabric reset with one transfer driven by hand, its address phase sampled at edge L + position,
  // where L is the last clk_fabric edge with rst_fabric_n low. The master of the bench never starts a
  // transfer while the pin is low, so the bus is driven here. With follow_read a STATUS read waits
  // behind the transfer. shape lists hreadyout and hresp at each edge of the transfer's data phase.
  task automatic release_transfer(input int position, input logic [11:0] address, input bit write,
                                  input logic [31:0] wdata, input bit follow_read, output string shape,
                                  output logic [31:0] status);
    int sample_edge;
    int edge_number;
    int data_edges;
    int read_waits;
    bit open;
    bit reading;
    bit done;
    shape = "";
    status = 'x;
    sample_edge = LAST_LOW_EDGE + position;
    bus_manual = 1'b1;
    @(posedge clk_fabric);
    #(0.2 * fabric_period);
    bus_idle();
    #(0.3 * fabric_period);
    rst_fabric_n = 1'b0;
    #(reset_length);

    edge_number = -1;
    data_edges = 0;
    read_waits = 0;
    open = 1'b0;
    reading = 1'b0;
    done = 1'b0;
    while (!done || edge_number < LAST_LOW_EDGE + RELEASE_WAITS) begin
      @(posedge clk_fabric);
      edge_number++;
      if ((edge_number <= sample_edge || done) && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b and hresp %b at edge %s with the bus idle", hreadyout, hresp,
                       edge_name(edge_number - LAST_LOW_EDGE)));
      if (open) begin
        shape = $sformatf("%s %b%b", shape, hreadyout, hresp);
        data_edges++;
        if (hreadyout === 1'b1 || data_edges > 8) begin
          open = 1'b0;
          reading = follow_read;
          done = !follow_read;
        end
      end else if (reading) begin
        if (hreadyout === 1'b1) begin
          status = hrdata;
          if (hresp !== 1'b0 || read_waits != 0)
            fail($sformatf("STATUS read behind the transfer at %s: hresp %b after %0d wait states",
                           edge_name(position), hresp, read_waits));
          done = 1'b1;
        end else if (++read_waits > 8) begin
          fail($sformatf("STATUS read behind the transfer at %s stretched beyond 8 cycles", edge_name(position)));
          done = 1'b1;
        end
      end
      if (edge_number == sample_edge)
        open = 1'b1;

      #(0.2 * fabric_period);
      if (edge_number == sample_edge - 1) begin
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = write;
        hsize = 3'd2;
      end else if (edge_number == sample_edge) begin
        hwdata = wdata;
        if (follow_read) begin
          haddr = STATUS;
          hwrite = 1'b0;
        end else begin
          hsel = 1'(random_below(2));
          htrans = IDLE;
        end
      end else if (!open) begin
        bus_idle();
      end
      if (edge_number == LAST_LOW_EDGE) begin
        #((0.1 + 0.6 * real'(random_below(1000)) / 1000.0) * fabric_period);
        rst_fabric_n = 1'b1;
      end
    end
    bus_idle();
    bus_manual = 1'b0;
  endtask

  task automatic run_access_error();
    int id;
    int ctrl_id;
    int status_id;
    int read_id;
    int table_id;
    int polls;
    int kind;
    int immediate_errors;
    int late_errors;
    int okays;
    int ids [$];
    bit value;
    bit refused;
    real started;
    string shape;
    string expected_shape;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] keep_values [4];
    logic [31:0] clear_values [4];
    ahb_response_t response;
    ahb_response_t status_response;
    read_case(280);
    power_up();
    expect_access_error(1'b0, "after power-up");

    reg_write(TOTAL_LO, total_file[0][31:0]);
    ahb_access(TOTAL_HI, 1'b1, {15'd0, total_file[0][48:32]}, response);
    expect_table_okay(response, "write of TOTAL_HI");
    total_shadow = total_file[0];
    table_write(ERROR_WORD, table_file[ERROR_WORD], response);
    expect_table_okay(response, "table write");
    hold_words();
    expect_access_error(1'b0, "after accepted table accesses");

    note("every kind of refused transfer sets ACCESS_ERROR");
    refused_transfer(STATUS, 1'b1, 3'd2, "write to STATUS");
    foreach (unmapped_offsets[i]) begin
      refused_transfer(unmapped_offsets[i], 1'b1, 3'd2, $sformatf("write to offset 0x%03h", unmapped_offsets[i]));
      refused_transfer(unmapped_offsets[i], 1'b0, 3'd2, $sformatf("read of offset 0x%03h", unmapped_offsets[i]));
    end
    foreach (unaligned_offsets[i]) begin
      refused_transfer(unaligned_offsets[i], 1'b1, 3'd2, $sformatf("write to offset 0x%03h", unaligned_offsets[i]));
      refused_transfer(unaligned_offsets[i], 1'b0, 3'd2, $sformatf("read of offset 0x%03h", unaligned_offsets[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      refused_transfer(CTRL, 1'b1, 3'(size), $sformatf("CTRL write of ones with hsize %0d", size));
      refused_transfer(STATUS, 1'b0, 3'(size), $sformatf("STATUS read with hsize %0d", size));
      refused_transfer(TOTAL_LO, 1'b1, 3'(size), $sformatf("TOTAL_LO write with hsize %0d", size));
      refused_transfer(TABLE_ADDR, 1'b0, 3'(size), $sformatf("TABLE_ADDR read with hsize %0d", size));
    end
    reg_expect(CTRL, 32'h0, "CTRL after the refused transfers");
    reg_expect(TOTAL_LO, total_file[0][31:0], "TOTAL_LO after the refused transfers");
    reg_expect(TABLE_ADDR, {22'd0, ERROR_WORD}, "TABLE_ADDR after the refused transfers");

    note("table accesses with hsize other than 2 while TABLE_READY is 1");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      kind = size % 3;
      reg_write(CTRL, CLEAR_ERROR);
      poll_ready(1'b0, "before a table access of the wrong size", polls);
      post_table_access(kind, id, 3'(size));
      ahb_post(STATUS, 1'b0, '0, status_id);
      ahb_wait(id, response);
      expect_error(response, $sformatf("%s with hsize %0d", access_name(kind), size));
      check_status_read(status_id, 1'b1, $sformatf("%s with hsize %0d", access_name(kind), size));
    end

    note("table accesses in each cycle of the guard after a CTRL write with CLEAR_ERROR");
    for (int gap = 0; gap <= GUARD_CYCLES + 2; gap++) begin
      kind = gap % 3;
      post_ctrl(CLEAR_ERROR, ctrl_id);
      ahb_post_idle(gap);
      post_table_access(kind, id);
      ahb_post(STATUS, 1'b0, '0, status_id);
      finish_ctrl(ctrl_id, CLEAR_ERROR);
      ahb_wait(id, response);
      if (gap < GUARD_CYCLES)
        expect_error(response, $sformatf("%s %0d cycles after a CTRL write", access_name(kind), gap));
      else
        expect_table_okay(response, $sformatf("%s %0d cycles after a CTRL write, core idle", access_name(kind), gap));
      check_status_read(status_id, gap < GUARD_CYCLES, $sformatf("%s %0d cycles after a CTRL write",
                                                                access_name(kind), gap));
    end

    note("table accesses with ENABLE set, after the guard");
    for (kind = 0; kind < 3; kind++) begin
      set_ctrl(ENABLE | CLEAR_ERROR);
      fabric_cycles(GUARD_CYCLES + 4);
      reg_read(STATUS, status);
      if (status[0] !== 1'b0 || status[3] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08h with ENABLE set and ACCESS_ERROR cleared", status));
      post_table_access(kind, id);
      ahb_post(STATUS, 1'b0, '0, status_id);
      ahb_wait(id, response);
      expect_error(response, $sformatf("%s with ENABLE set", access_name(kind)));
      check_status_read(status_id, 1'b1, $sformatf("%s with ENABLE set", access_name(kind)));
    end
    reg_expect(CTRL, ENABLE, "CTRL after writes of ENABLE and CLEAR_ERROR");
    set_ctrl(32'h0);
    poll_ready(1'b1, "after ENABLE is cleared", polls);

    note("CTRL writes with and without CLEAR_ERROR, each right behind an ERROR");
    keep_values = '{32'h0, CLEAR_BAD, ENABLE, 32'hFFFF_FFFB};
    clear_values = '{CLEAR_ERROR, ENABLE | CLEAR_ERROR, CLEAR_BAD | CLEAR_ERROR, 32'hFFFF_FFFF};
    for (int i = 0; i < 8; i++) begin
      data = (i < 4) ? keep_values[i] : clear_values[i - 4];
      post_refused(id);
      post_ctrl(data, ctrl_id);
      ahb_post(STATUS, 1'b0, '0, status_id);
      ahb_post(CTRL, 1'b0, '0, read_id);
      ahb_wait(id, response);
      expect_error(response, "refused transfer before a CTRL write");
      finish_ctrl(ctrl_id, data);
      check_status_read(status_id, i < 4, $sformatf("CTRL write of 0x%08h right after an ERROR", data));
      ahb_wait(read_id, response);
      expect_register(response, "CTRL read");
      if (response.rdata !== (data & (ENABLE | CLEAR_BAD)))
        fail($sformatf("CTRL reads 0x%08h after a write of 0x%08h", response.rdata, data));
    end
    set_ctrl(32'h0);

    note("clear and set in turn, with STATUS reads between");
    for (int i = 0; i < 4; i++)
      back_to_back("ECSESWS", "clear and set");

    note("every CTRL write starts the guard, and STATUS reads in it leave ACCESS_ERROR alone");
    for (int round = 0; round < 2; round++) begin
      value = round == 0;
      back_to_back("ES", "before the guard");
      poll_ready(1'b1, "before the guard", polls);
      data = value ? 32'h0 : CLEAR_ERROR;
      post_ctrl(data, ctrl_id);
      ids.delete();
      for (int i = 0; i < 12; i++) begin
        ahb_post(STATUS, 1'b0, '0, id);
        ids.push_back(id);
      end
      finish_ctrl(ctrl_id, data);
      foreach (ids[i]) begin
        ahb_wait(ids[i], response);
        expect_register(response, "STATUS read after a CTRL write");
        if (response.rdata[0] !== (i >= GUARD_CYCLES))
          fail($sformatf("STATUS.TABLE_READY reads %b %0d cycles after a CTRL write of 0x%08h", response.rdata[0], i,
                         data));
        if (response.rdata[3] !== value)
          fail($sformatf("STATUS.ACCESS_ERROR reads %b %0d cycles after a CTRL write of 0x%08h", response.rdata[3], i,
                         data));
      end
    end

    note("reads of every register, with ones on hwdata, leave ACCESS_ERROR alone");
    for (int round = 0; round < 2; round++) begin
      value = round == 0;
      back_to_back(value ? "ES" : "CS", "before the reads");
      poll_ready(value, "before the reads", polls);
      read_data_ones = 1'b1;
      ids.delete();
      for (int i = 0; i < 4; i++) begin
        foreach (read_addresses[j]) begin
          ahb_post(read_addresses[j], 1'b0, '0, id);
          ids.push_back(id);
        end
      end
      ahb_post(STATUS, 1'b0, '0, id);
      ids.push_back(id);
      foreach (ids[i]) begin
        ahb_wait(ids[i], response);
        if (i % 7 == 5) begin
          expect_table_okay(response, "TABLE_DATA_LO read among register reads");
        end else begin
          expect_register(response, "register read");
          if (i % 7 == 0 && response.rdata[3] !== value)
            fail($sformatf("STATUS.ACCESS_ERROR reads %b in read %0d of a run of reads, expected %b",
                           response.rdata[3], i, value));
        end
      end
      read_data_ones = 1'b0;
    end

    note("writes of CLEAR_ERROR to other registers, and CTRL writes that are not transfers of this slave");
    back_to_back("ES", "before the other writes");
    reg_read(CTRL, data);
    ids.delete();
    ahb_post(TOTAL_LO, 1'b1, 32'hFFFF_FFFF, id);
    ids.push_back(id);
    ahb_post(TABLE_ADDR, 1'b1, CLEAR_ERROR, id);
    ids.push_back(id);
    ahb_post(TABLE_DATA_LO, 1'b1, 32'hFFFF_FFFF, id);
    ids.push_back(id);
    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, IDLE, 1'b1);
    ids.push_back(id);
    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, BUSY, 1'b1);
    ids.push_back(id);
    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, NONSEQ, 1'b0);
    ids.push_back(id);
    ahb_post(STATUS, 1'b0, '0, status_id);
    foreach (ids[i]) begin
      ahb_wait(ids[i], response);
      expect_register(response, $sformatf("write %0d of ones outside a CTRL transfer", i));
    end
    check_status_read(status_id, 1'b1, "writes of ones outside a CTRL transfer");
    reg_expect(CTRL, data, "CTRL after writes outside a CTRL transfer");
    hold_words();

    note("IDLE, BUSY and unselected transfers that would be refused leave ACCESS_ERROR clear");
    back_to_back("CS", "before the transfers that are not taken");
    ids.delete();
    ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id, 3'd2, IDLE, 1'b1);
    ids.push_back(id);
    ahb_post(12'h100, 1'b0, '0, id, 3'd2, BUSY, 1'b1);
    ids.push_back(id);
    ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id, 3'd0, NONSEQ, 1'b0);
    ids.push_back(id);
    ahb_post(12'h003, 1'b1, 32'hFFFF_FFFF, id, 3'd2, SEQ, 1'b0);
    ids.push_back(id);
    ahb_post(STATUS, 1'b0, '0, status_id);
    foreach (ids[i]) begin
      ahb_wait(ids[i], response);
      expect_register(response, $sformatf("transfer %0d that this slave does not take", i));
    end
    check_status_read(status_id, 1'b0, "transfers that this slave does not take");

    note("neighbouring cycles, fixed and random");
    back_to_back("ESCS", "read in the second ERROR cycle, then a clear");
    back_to_back("CSES", "read before an ERROR");
    back_to_back("ECSS", "ERROR, clear and reads");
    back_to_back("CES", "clear, then at once an ERROR");
    back_to_back("ECES", "clear between two ERRORs");
    back_to_back("EEWS", "two ERRORs and a write without CLEAR_ERROR");
    back_to_back("CTSCS", "table write in the guard of the clear");
    back_to_back("ESOS", "other slave behind an ERROR");
    back_to_back("COS", "other slave behind a clear");
    back_to_back("EOCS", "clear behind another slave");
    for (int i = 0; i < 24; i++)
      back_to_back(random_steps(6 + random_below(10)), "random sequence");
    reg_write(CTRL, 32'h0);

    note("a loader polls STATUS after a refused table write and still sees ACCESS_ERROR at the end");
    post_ctrl(CLEAR_ERROR, ctrl_id);
    post_table_write(10'h000, table_file[0], table_id);
    finish_ctrl(ctrl_id, CLEAR_ERROR);
    settle_checks();
    ahb_wait(table_id, response);
    expect_error(response, "table write in the guard of the loader's first CTRL write");
    poll_ready(1'b1, "loader polling after a refused table write", polls);
    if (polls < 2)
      fail($sformatf("the loader polled STATUS only %0d times", polls));
    for (int word = 0; word < 8; word++) begin
      table_write(10'(word), table_file[word], response);
      expect_table_okay(response, $sformatf("loader write of word 0x%03h", word));
    end
    expect_access_error(1'b1, "final STATUS check of a load with a refused write");

    reg_write(CTRL, CLEAR_ERROR);
    poll_ready(1'b0, "loader polling", polls);
    for (int word = 0; word < 8; word++) begin
      table_write(10'(word), table_file[word], response);
      expect_table_okay(response, $sformatf("loader write of word 0x%03h", word));
    end
    expect_access_error(1'b0, "final STATUS check of a load with every write accepted");
    hold_words();

    note("BAD_INDEX procedure with ACCESS_ERROR set");
    back_to_back("ES", "before the BAD_INDEX procedure");
    clear_bad("BAD_INDEX procedure");
    expect_access_error(1'b1, "after the BAD_INDEX procedure");
    set_ctrl(32'h0);
    poll_ready(1'b1, "after the BAD_INDEX procedure", polls);

    note("a core reset alone keeps ACCESS_ERROR, and table accesses in it set the bit");
    for (int round = 0; round < 3; round++) begin
      value = round == 0;
      refused = round == 2;
      back_to_back(value ? "ES" : "CS", "before a core reset");
      poll_ready(value, "before a core reset", polls);
      started = $realtime;
      rst_core_n = 1'b0;
      fabric_cycles(4);
      for (int i = 0; i < 6; i++) begin
        reg_read(STATUS, status);
        if (status[1] !== 1'b1 || status[3] !== value)
          fail($sformatf("STATUS reads 0x%08h in a core reset, expected CORE_IN_RESET 1 and ACCESS_ERROR %b", status,
                         value));
      end
      if (refused) begin
        kind = random_below(3);
        post_table_access(kind, id);
        ahb_post(STATUS, 1'b0, '0, status_id);
        ahb_wait(id, response);
        expect_error(response, $sformatf("%s in a core reset", access_name(kind)));
        check_status_read(status_id, 1'b1, $sformatf("%s in a core reset", access_name(kind)));
      end
      if ($realtime < started + reset_length)
        #(started + reset_length - $realtime);
      @(posedge clk_fabric);
      #(0.1 * fabric_period);
      rst_core_n = 1'b1;
      ahb_post(STATUS, 1'b0, '0, id);
      check_status_read(id, value || refused, "STATUS read in the first fabric cycle after rst_core_n rose");
      fabric_cycles(8);
      poll_ready(value || refused, "after a core reset", polls);
    end

    note("core reset in each cycle of a table access, with a STATUS read right behind it");
    immediate_errors = 0;
    late_errors = 0;
    okays = 0;
    for (int step = 0; step < 20; step++) begin
      kind = step % 3;
      reg_write(CTRL, CLEAR_ERROR);
      poll_ready(1'b0, "before a core reset in a table access", polls);
      @(posedge clk_fabric);
      fork
        begin
          #(real'(step) * core_period + real'(random_below(300)) / 1000.0);
          drive_resets(0.0, reset_length, 0.0, 0.0);
        end
        begin
          @(posedge clk_fabric);
          post_table_access(kind, id);
          ahb_post(STATUS, 1'b0, '0, status_id);
          ahb_wait(id, response);
          ahb_wait(status_id, status_response);
        end
      join
      if (response.aborted || response.waits > ahb_wait_limit)
        fail($sformatf("%s cut by a core reset: %s", access_name(kind), describe(response)));
      if (!response.error)
        okays++;
      else if (response.waits == 1)
        immediate_errors++;
      else
        late_errors++;
      expect_register(status_response, "STATUS read behind a table access cut by a core reset");
      if (status_response.rdata[3] !== response.error)
        fail($sformatf("%s cut by a core reset at step %0d ended %s, and ACCESS_ERROR reads %b right after it",
                       access_name(kind), step, describe(response), status_response.rdata[3]));
      fabric_cycles(8);
    end
    note($sformatf("table accesses cut by a core reset: %0d OKAY, %0d ERROR at once, %0d ERROR after wait states",
                   okays, immediate_errors, late_errors));
    if (okays == 0 || late_errors == 0)
      fail("the sweep missed an OKAY or an ERROR after wait states");

    note("table access in the first fabric cycle after rst_core_n falls");
    for (kind = 0; kind < 3; kind++) begin
      reg_write(CTRL, CLEAR_ERROR);
      poll_ready(1'b0, "before a table access as a core reset asserts", polls);
      fabric_cycles(1);
      #(0.05 * fabric_period);
      fork
        drive_resets(0.0, reset_length, 0.0, 0.0);
        begin
          post_table_access(kind, id);
          ahb_post(STATUS, 1'b0, '0, status_id);
          ahb_wait(id, response);
          if (response.aborted || !response.error || response.waits > 5)
            fail($sformatf("%s in the first fabric cycle after rst_core_n fell: %s, expected ERROR %s",
                           access_name(kind), describe(response), "within 4 wait states"));
          check_status_read(status_id, 1'b1, $sformatf("%s as a core reset asserts", access_name(kind)));
        end
      join
      fabric_cycles(8);
    end

    note("a fabric reset clears ACCESS_ERROR, and the first read after it");
    back_to_back("ES", "before a fabric reset");
    fabric_reset_read(0.4 * fabric_period, "fabric reset after an ERROR");
    poll_ready(1'b0, "after a fabric reset", polls);
    for (int cycle = 0; cycle < 3; cycle++) begin
      back_to_back("CS", "before a fabric reset in an ERROR");
      ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id);
      wait (data_busy && data_phase.id == id);
      fabric_reset_read((real'(cycle) + 0.3) * fabric_period,
                        $sformatf("fabric reset in cycle %0d of an ERROR", cycle));
      ahb_wait(id, response);
      if (cycle != 0)
        expect_error(response, $sformatf("STATUS write whose ERROR ends at edge A or earlier, fall in cycle %0d", cycle));
      poll_ready(1'b0, "after a fabric reset in an ERROR", polls);
    end
    back_to_back("ES", "before both resets");
    drive_resets(0.0, reset_length, 0.3, reset_length);
    fabric_release_wait();
    poll_ready(1'b0, "after both resets", polls);

    note("transfers sampled at the edges around the release of rst_fabric_n");
    for (int position = -3; position < RELEASE_WAITS; position++) begin
      back_to_back((position < 0) ? "ES" : "CS", "before a fabric reset");
      release_transfer(position, STATUS, 1'b1, 32'hFFFF_FFFF, position >= 0, shape, status);
      if (position >= 0) begin
        expected_shape = waits_shape(RELEASE_WAITS - position, " 01 11");
        if (shape != expected_shape)
          fail($sformatf("STATUS write sampled at %s: hreadyout and hresp%s, expected%s", edge_name(position), shape,
                         expected_shape));
        if (status[3] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b0)
          fail($sformatf("STATUS read right behind the STATUS write sampled at %s reads 0x%08h", edge_name(position),
                         status));
      end else if (!ignored_shape(shape)) begin
        fail($sformatf("STATUS write sampled at %s: hreadyout and hresp%s, expected OKAY within %0d wait states",
                       edge_name(position), shape, RELEASE_WAITS));
      end
      note($sformatf("STATUS write sampled at %s: hreadyout and hresp%s", edge_name(position), shape));
      poll_ready(position >= 0, $sformatf("after a STATUS write at %s", edge_name(position)), polls);
    end
    for (int position = -1; position <= 0; position++) begin
      release_transfer(position, CTRL, 1'b1, CLEAR_BAD, 1'b0, shape, status);
      if (position == 0 && shape != waits_shape(RELEASE_WAITS, " 10"))
        fail($sformatf("CTRL write sampled at L: hreadyout and hresp%s, expected OKAY after %0d wait states", shape,
                       RELEASE_WAITS));
      if (position < 0 && !ignored_shape(shape))
        fail($sformatf("CTRL write sampled at L-1: hreadyout and hresp%s, expected OKAY within %0d wait states", shape,
                       RELEASE_WAITS));
      note($sformatf("CTRL write sampled at %s: hreadyout and hresp%s", edge_name(position), shape));
      reg_expect(CTRL, (position == 0) ? CLEAR_BAD : 32'h0,
                 $sformatf("CTRL after a write sampled at %s", edge_name(position)));
      reg_write(CTRL, 32'h0);
      poll_ready(1'b0, "after a fabric reset with a CTRL write", polls);
    end
  endtask

  initial begin : main
    logic [255:0] example;
    wait (settings_ready);

    // Payload bit order of the specification's example
    example = 256'(48'h1234_5678_9ABC) | (256'(48'hFEDC_BA98_7654) << 48) | (256'(48'h0F1E_2D3C_4B5A) << 96);
    if (example[127:0] !== 128'h2D3C4B5A_FEDCBA987654_123456789ABC)
      fail("bench packing misses the payload example of the specification");
    case (test_name)
      "workload": run_workload();
      "restart": run_restart();
      "hold": run_hold();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "bad_index": run_bad_index();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_table": run_reset_table();
      "start": run_start();
      "drain": run_drain();
      "table_words": run_table_words();
      "access_error": run_access_error();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
