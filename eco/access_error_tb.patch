--- a/tb/ess_tb.sv
+++ b/tb/ess_tb.sv
@@ -14,9 +14,11 @@
 
   localparam logic [31:0] ENABLE = 32'h1;
   localparam logic [31:0] CLEAR_BAD = 32'h2;
+  localparam logic [31:0] CLEAR_ERROR = 32'h4;
   localparam logic [31:0] TABLE_READY = 32'h1;
   localparam logic [31:0] CORE_IN_RESET = 32'h2;
   localparam logic [31:0] BAD_INDEX = 32'h4;
+  localparam logic [31:0] ACCESS_ERROR = 32'h8;
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
@@ -640,9 +642,16 @@
   int other_count = 0;
   int fabric_reset_edges = 0;
 
+  // The access error test drives the bus by hand around a fabric reset, and can drive ones on
+  // hwdata in the data phase of a read.
+  bit bus_manual = 1'b0;
+  bit read_data_ones = 1'b0;
+
   assign hready = other_owns ? other_ready : hreadyout;
 
   function automatic void ahb_drive();
+    if (bus_manual)
+      return;
     if (address_busy && rst_fabric_n) begin
       hsel = address_phase.select;
       haddr = address_phase.address;
@@ -659,6 +668,8 @@
     hburst = 3'(random_below(8));
     hprot = 4'(random_below(16));
     hwdata = (data_busy && data_phase.write) ? data_phase.wdata : 32'(random64());
+    if (data_busy && !data_phase.write && read_data_ones)
+      hwdata = '1;
     other_owns = data_busy && !data_phase.select && data_phase.trans[1];
     other_ready = !other_owns || other_count >= data_phase.other_waits;
   endfunction
@@ -688,11 +699,11 @@
     resp_now = hresp;
     rdata_now = hrdata;
     fabric_cycle++;
-    if (judge_fabric && !rst_fabric_n) begin
+    if (judge_fabric && !bus_manual && !rst_fabric_n) begin
       fabric_reset_edges++;
       if (fabric_reset_edges >= (fabric_reset_from_idle ? 2 : 4) && (readyout_now !== 1'b1 || resp_now !== 1'b0))
         fail($sformatf("hreadyout %b and hresp %b while rst_fabric_n is low, must be 1 and 0", readyout_now, resp_now));
-    end else if (judge_fabric) begin
+    end else if (judge_fabric && !bus_manual) begin
       ours = data_busy && data_phase.select && data_phase.trans[1];
       if ($isunknown(readyout_now) || $isunknown(resp_now))
         fail($sformatf("hreadyout %b or hresp %b unknown", readyout_now, resp_now));
@@ -733,7 +744,7 @@
       end
     end
     #(0.2 * fabric_period);
-    if (rst_fabric_n && !address_busy && ahb_queue.size() != 0) begin
+    if (rst_fabric_n && !bus_manual && !address_busy && ahb_queue.size() != 0) begin
       address_phase = ahb_queue.pop_front();
       address_busy = 1'b1;
     end
@@ -1309,15 +1320,22 @@
     reg_expect(TABLE_ADDR, 32'h0007_03FF, "TABLE_ADDR reserved bits");
     reg_write(TABLE_ADDR, 32'h0005_0155);
     reg_expect(TABLE_ADDR, 32'h0005_0155, "TABLE_ADDR");
+    ahb_access(STATUS, 1'b1, 32'hFFFF_FFFF, response);
+    expect_error(response, "write to STATUS");
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b1)
+      fail("STATUS.ACCESS_ERROR reads 0 after a write to STATUS");
     reg_write(CTRL, 32'hFFFF_FFFC);
-    reg_expect(CTRL, 32'h0, "CTRL reserved bits");
+    reg_expect(CTRL, 32'h0, "CTRL reserved bits and CLEAR_ERROR");
     reg_write(CTRL, CLEAR_BAD);
     reg_expect(CTRL, CLEAR_BAD, "CTRL.CLEAR_BAD");
     reg_write(CTRL, 32'h0);
     fabric_cycles(GUARD_CYCLES + 4);
     reg_read(STATUS, status);
-    if (status[31:3] !== '0)
+    if (status[31:4] !== '0)
       fail($sformatf("STATUS reserved bits read 0x%08h", status));
+    if (status[3] !== 1'b0)
+      fail("STATUS.ACCESS_ERROR still reads 1 after a CTRL write with CLEAR_ERROR");
 
     note("unmapped offsets, unaligned offsets, sizes other than a word and STATUS writes");
     offsets = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC, 12'h001, 12'h002,
@@ -1341,6 +1359,9 @@
     ahb_access(STATUS, 1'b1, 32'hFFFF_FFFF, response);
     expect_error(response, "write to STATUS");
     reg_expect(CTRL, 32'h0, "CTRL after the ERROR responses");
+    reg_read(STATUS, status);
+    if (status[3] !== 1'b1)
+      fail("STATUS.ACCESS_ERROR reads 0 after the ERROR responses");
     reg_expect(TOTAL_LO, 32'h1234_5678, "TOTAL_LO after the ERROR responses");
     reg_expect(TABLE_ADDR, 32'h0005_0155, "TABLE_ADDR after the ERROR responses");
 
@@ -2438,6 +2459,752 @@
     drain("traffic with the restored root word");
   endtask
 
+  // Access error
+  localparam logic [9:0] ERROR_WORD = 10'h0A5;
+  localparam int LAST_LOW_EDGE = 4;
+
+  logic [11:0] unmapped_offsets [8] = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
+  logic [11:0] read_addresses [7] = '{STATUS, CTRL, TOTAL_LO, TOTAL_HI, TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI};
+  logic [11:0] unaligned_offsets [11] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00E,
+                                          12'h011, 12'h016, 12'h01B};
+
+  task automatic expect_access_error(input bit value, input string what);
+    logic [31:0] status;
+    reg_read(STATUS, status);
+    if (((status & ACCESS_ERROR) != 0) !== value)
+      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b (STATUS 0x%08h)", what, status[3], value,
+                     status));
+  endtask
+
+  task automatic check_status_read(input int id, input bit value, input string what);
+    ahb_response_t response;
+    ahb_wait(id, response);
+    expect_register(response, $sformatf("%s: STATUS read", what));
+    if (response.rdata[3] !== value)
+      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b", what, response.rdata[3], value));
+  endtask
+
+  // STATUS polled until TABLE_READY, as a loader does, with ACCESS_ERROR checked in every read
+  task automatic poll_ready(input bit value, input string what, output int polls);
+    logic [31:0] status;
+    bit wrong;
+    polls = 0;
+    wrong = 1'b0;
+    do begin
+      reg_read(STATUS, status);
+      polls++;
+      if (status[3] !== value && !wrong) begin
+        fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b in poll %0d, expected %b", what, status[3], polls, value));
+        wrong = 1'b1;
+      end
+      if (polls > 400) begin
+        fail($sformatf("%s: TABLE_READY still 0 (STATUS 0x%08h)", what, status));
+        return;
+      end
+    end while ((status & (TABLE_READY | CORE_IN_RESET)) !== TABLE_READY);
+  endtask
+
+  // The table accesses below rewrite what the table and TOTAL already hold, so it does not matter
+  // whether a cut one landed.
+  task automatic hold_words();
+    reg_write(TOTAL_LO, total_file[0][31:0]);
+    reg_write(TABLE_ADDR, {22'd0, ERROR_WORD});
+    reg_write(TABLE_DATA_LO, table_file[ERROR_WORD][31:0]);
+  endtask
+
+  task automatic post_table_access(input int kind, output int id, input logic [2:0] size = 3'd2);
+    case (kind)
+      0: ahb_post(TABLE_DATA_LO, 1'b0, '0, id, size);
+      1: ahb_post(TABLE_DATA_HI, 1'b1, table_file[ERROR_WORD][63:32], id, size);
+      default: ahb_post(TOTAL_HI, 1'b1, {15'd0, total_file[0][48:32]}, id, size);
+    endcase
+  endtask
+
+  function automatic string access_name(input int kind);
+    case (kind)
+      0: return "TABLE_DATA_LO read";
+      1: return "TABLE_DATA_HI write";
+      default: return "TOTAL_HI write";
+    endcase
+  endfunction
+
+  function automatic logic [2:0] wrong_size();
+    logic [2:0] size;
+    size = 3'(random_below(7));
+    return (size < 3'd2) ? size : size + 3'd1;
+  endfunction
+
+  // A transfer answered with a two-cycle ERROR, of a kind drawn at random
+  task automatic post_refused(output int id);
+    case (random_below(5))
+      0: ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id);
+      1: ahb_post(unmapped_offsets[random_below(8)], 1'(random_below(2)), 32'hFFFF_FFFF, id);
+      2: ahb_post(unaligned_offsets[random_below(11)], 1'(random_below(2)), 32'hFFFF_FFFF, id);
+      3: ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, wrong_size());
+      default: ahb_post(STATUS, 1'b0, '0, id, wrong_size());
+    endcase
+  endtask
+
+  // A cleared bit, a STATUS read, the refused transfer and a STATUS read, back to back
+  task automatic refused_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
+                                  input string what);
+    int ctrl_id;
+    int before_id;
+    int error_id;
+    int after_id;
+    logic [31:0] ctrl_data;
+    ahb_response_t response;
+    ctrl_data = (enable_state ? ENABLE : 32'h0) | CLEAR_ERROR;
+    post_ctrl(ctrl_data, ctrl_id);
+    ahb_post(STATUS, 1'b0, '0, before_id);
+    ahb_post(address, write, 32'hFFFF_FFFF, error_id, size);
+    ahb_post(STATUS, 1'b0, '0, after_id);
+    finish_ctrl(ctrl_id, ctrl_data);
+    check_status_read(before_id, 1'b0, $sformatf("%s, read before it", what));
+    ahb_wait(error_id, response);
+    expect_error(response, what);
+    check_status_read(after_id, 1'b1, $sformatf("%s, read after it", what));
+  endtask
+
+  // Transfers posted back to back, one letter each: E a refused transfer, T a table write in the guard
+  // of the CTRL write before it, C a CTRL write with CLEAR_ERROR, W one without it, S a STATUS read, and
+  // O a write of ones to another slave with wait states. Every STATUS read must show ACCESS_ERROR as
+  // the transfers before it left it, so a sequence starts with C or E.
+  task automatic back_to_back(input string steps, input string what);
+    int ids [$];
+    int id;
+    bit model;
+    bit known;
+    bit ctrl_written;
+    logic [31:0] ctrl_data;
+    logic [31:0] data;
+    string label;
+    ahb_response_t response;
+    known = 1'b0;
+    model = 1'b0;
+    ctrl_written = 1'b0;
+    ctrl_data = '0;
+    for (int i = 0; i < steps.len(); i++) begin
+      case (steps[i])
+        "E": post_refused(id);
+        "T": ahb_post(TABLE_DATA_HI, 1'b1, 32'hFFFF_FFFF, id);
+        "C", "W": begin
+          data = 32'(random64()) & ~(ENABLE | CLEAR_ERROR);
+          if (steps[i] == "C")
+            data = data | CLEAR_ERROR;
+          ahb_post(CTRL, 1'b1, data, id);
+          ctrl_written = 1'b1;
+          ctrl_data = data;
+        end
+        "O": ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, NONSEQ, 1'b0, 1 + random_below(3));
+        default: ahb_post(STATUS, 1'b0, '0, id);
+      endcase
+      ids.push_back(id);
+    end
+
+    for (int i = 0; i < steps.len(); i++) begin
+      ahb_wait(ids[i], response);
+      label = $sformatf("%s: step %0d of %s", what, i + 1, steps);
+      case (steps[i])
+        "E", "T": begin
+          expect_error(response, label);
+          model = 1'b1;
+          known = 1'b1;
+        end
+        "C": begin
+          expect_register(response, label);
+          model = 1'b0;
+          known = 1'b1;
+        end
+        "W": expect_register(response, label);
+        "O": begin
+          if (response.error || response.aborted)
+            fail($sformatf("%s: the other slave's write ended %s", label, describe(response)));
+        end
+        default: begin
+          expect_register(response, label);
+          if (known && response.rdata[3] !== model)
+            fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b, expected %b", label, response.rdata[3], model));
+        end
+      endcase
+    end
+    if (ctrl_written) begin
+      note_ctrl_write(ctrl_data, response.end_time);
+      reg_expect(CTRL, ctrl_data & CLEAR_BAD, $sformatf("%s: CTRL after %s", what, steps));
+    end
+  endtask
+
+  function automatic string random_steps(input int count);
+    string steps;
+    string letters;
+    string last;
+    int pick;
+    letters = "EECWWSSSO";
+    steps = chance(50) ? "C" : "E";
+    for (int i = 1; i < count; i++) begin
+      last = steps.substr(steps.len() - 1, steps.len() - 1);
+      pick = random_below(letters.len());
+      if ((last == "C" || last == "W") && chance(30))
+        steps = {steps, "T"};
+      else
+        steps = {steps, letters.substr(pick, pick)};
+    end
+    return steps;
+  endfunction
+
+  // Fabric reset from now, with a STATUS read whose address phase is sampled at the first edge after
+  // the release
+  task automatic fabric_reset_read(input real delay, input string what);
+    int id;
+    ahb_response_t response;
+    fork
+      drive_resets(0.0, 0.0, delay, reset_length);
+      begin
+        wait (!rst_fabric_n);
+        #0.01;
+        ahb_release_access = 1'b1;
+        ahb_post(STATUS, 1'b0, '0, id);
+      end
+    join
+    ahb_wait(id, response);
+    ahb_release_access = 1'b0;
+    if (response.aborted || response.error || response.waits != RELEASE_WAITS - 1)
+      fail($sformatf("%s: first STATUS read after rst_fabric_n rose: %s, expected OKAY after %0d wait states",
+                     what, describe(response), RELEASE_WAITS - 1));
+    else if (response.rdata[3] !== 1'b0)
+      fail($sformatf("%s: STATUS.ACCESS_ERROR reads %b in the first read after a fabric reset", what,
+                     response.rdata[3]));
+  endtask
+
+  function automatic string edge_name(input int offset);
+    if (offset == 0)
+      return "L";
+    return (offset > 0) ? $sformatf("L+%0d", offset) : $sformatf("L-%0d", -offset);
+  endfunction
+
+  function automatic void bus_idle();
+    hsel = 1'(random_below(2));
+    haddr = 12'(random64());
+    htrans = IDLE;
+    hwrite = 1'(random_below(2));
+    hsize = 3'(random_below(8));
+    hwdata = 32'(random64());
+  endfunction
+
+  // A fabric reset with one transfer driven by hand, its address phase sampled at edge L + position,
+  // where L is the last clk_fabric edge with rst_fabric_n low. The master of the bench never starts a
+  // transfer while the pin is low, so the bus is driven here. With follow_read a STATUS read waits
+  // behind the transfer. shape lists hreadyout and hresp at each edge of the transfer's data phase.
+  task automatic release_transfer(input int position, input logic [11:0] address, input bit write,
+                                  input logic [31:0] wdata, input bit follow_read, output string shape,
+                                  output logic [31:0] status);
+    int sample_edge;
+    int edge_number;
+    int data_edges;
+    int read_waits;
+    bit open;
+    bit reading;
+    bit done;
+    shape = "";
+    status = 'x;
+    sample_edge = LAST_LOW_EDGE + position;
+    bus_manual = 1'b1;
+    @(posedge clk_fabric);
+    #(0.2 * fabric_period);
+    bus_idle();
+    #(0.3 * fabric_period);
+    rst_fabric_n = 1'b0;
+    #(reset_length);
+
+    edge_number = -1;
+    data_edges = 0;
+    read_waits = 0;
+    open = 1'b0;
+    reading = 1'b0;
+    done = 1'b0;
+    while (!done || edge_number < LAST_LOW_EDGE + 3) begin
+      @(posedge clk_fabric);
+      edge_number++;
+      if ((edge_number <= sample_edge || done) && (hreadyout !== 1'b1 || hresp !== 1'b0))
+        fail($sformatf("hreadyout %b and hresp %b at edge %s with the bus idle", hreadyout, hresp,
+                       edge_name(edge_number - LAST_LOW_EDGE)));
+      if (open) begin
+        shape = $sformatf("%s %b%b", shape, hreadyout, hresp);
+        data_edges++;
+        if (hreadyout === 1'b1 || data_edges > 8) begin
+          open = 1'b0;
+          reading = follow_read;
+          done = !follow_read;
+        end
+      end else if (reading) begin
+        if (hreadyout === 1'b1) begin
+          status = hrdata;
+          if (hresp !== 1'b0 || read_waits != 0)
+            fail($sformatf("STATUS read behind the transfer at %s: hresp %b after %0d wait states",
+                           edge_name(position), hresp, read_waits));
+          done = 1'b1;
+        end else if (++read_waits > 8) begin
+          fail($sformatf("STATUS read behind the transfer at %s stretched beyond 8 cycles", edge_name(position)));
+          done = 1'b1;
+        end
+      end
+      if (edge_number == sample_edge)
+        open = 1'b1;
+
+      #(0.2 * fabric_period);
+      if (edge_number == sample_edge - 1) begin
+        hsel = 1'b1;
+        haddr = address;
+        htrans = NONSEQ;
+        hwrite = write;
+        hsize = 3'd2;
+      end else if (edge_number == sample_edge) begin
+        hwdata = wdata;
+        if (follow_read) begin
+          haddr = STATUS;
+          hwrite = 1'b0;
+        end else begin
+          hsel = 1'(random_below(2));
+          htrans = IDLE;
+        end
+      end else if (!open) begin
+        bus_idle();
+      end
+      if (edge_number == LAST_LOW_EDGE) begin
+        #((0.1 + 0.6 * real'(random_below(1000)) / 1000.0) * fabric_period);
+        rst_fabric_n = 1'b1;
+      end
+    end
+    bus_idle();
+    bus_manual = 1'b0;
+  endtask
+
+  task automatic run_access_error();
+    int id;
+    int ctrl_id;
+    int status_id;
+    int read_id;
+    int table_id;
+    int polls;
+    int kind;
+    int immediate_errors;
+    int late_errors;
+    int okays;
+    int ids [$];
+    bit value;
+    bit refused;
+    real started;
+    string shape;
+    string expected_shape;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] keep_values [4];
+    logic [31:0] clear_values [4];
+    ahb_response_t response;
+    ahb_response_t status_response;
+    read_case(280);
+    power_up();
+    expect_access_error(1'b0, "after power-up");
+
+    reg_write(TOTAL_LO, total_file[0][31:0]);
+    ahb_access(TOTAL_HI, 1'b1, {15'd0, total_file[0][48:32]}, response);
+    expect_table_okay(response, "write of TOTAL_HI");
+    total_shadow = total_file[0];
+    table_write(ERROR_WORD, table_file[ERROR_WORD], response);
+    expect_table_okay(response, "table write");
+    hold_words();
+    expect_access_error(1'b0, "after accepted table accesses");
+
+    note("every kind of refused transfer sets ACCESS_ERROR");
+    refused_transfer(STATUS, 1'b1, 3'd2, "write to STATUS");
+    foreach (unmapped_offsets[i]) begin
+      refused_transfer(unmapped_offsets[i], 1'b1, 3'd2, $sformatf("write to offset 0x%03h", unmapped_offsets[i]));
+      refused_transfer(unmapped_offsets[i], 1'b0, 3'd2, $sformatf("read of offset 0x%03h", unmapped_offsets[i]));
+    end
+    foreach (unaligned_offsets[i]) begin
+      refused_transfer(unaligned_offsets[i], 1'b1, 3'd2, $sformatf("write to offset 0x%03h", unaligned_offsets[i]));
+      refused_transfer(unaligned_offsets[i], 1'b0, 3'd2, $sformatf("read of offset 0x%03h", unaligned_offsets[i]));
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      refused_transfer(CTRL, 1'b1, 3'(size), $sformatf("CTRL write of ones with hsize %0d", size));
+      refused_transfer(STATUS, 1'b0, 3'(size), $sformatf("STATUS read with hsize %0d", size));
+      refused_transfer(TOTAL_LO, 1'b1, 3'(size), $sformatf("TOTAL_LO write with hsize %0d", size));
+      refused_transfer(TABLE_ADDR, 1'b0, 3'(size), $sformatf("TABLE_ADDR read with hsize %0d", size));
+    end
+    reg_expect(CTRL, 32'h0, "CTRL after the refused transfers");
+    reg_expect(TOTAL_LO, total_file[0][31:0], "TOTAL_LO after the refused transfers");
+    reg_expect(TABLE_ADDR, {22'd0, ERROR_WORD}, "TABLE_ADDR after the refused transfers");
+
+    note("table accesses with hsize other than 2 while TABLE_READY is 1");
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      kind = size % 3;
+      reg_write(CTRL, CLEAR_ERROR);
+      poll_ready(1'b0, "before a table access of the wrong size", polls);
+      post_table_access(kind, id, 3'(size));
+      ahb_post(STATUS, 1'b0, '0, status_id);
+      ahb_wait(id, response);
+      expect_error(response, $sformatf("%s with hsize %0d", access_name(kind), size));
+      check_status_read(status_id, 1'b1, $sformatf("%s with hsize %0d", access_name(kind), size));
+    end
+
+    note("table accesses in each cycle of the guard after a CTRL write with CLEAR_ERROR");
+    for (int gap = 0; gap <= GUARD_CYCLES + 2; gap++) begin
+      kind = gap % 3;
+      post_ctrl(CLEAR_ERROR, ctrl_id);
+      ahb_post_idle(gap);
+      post_table_access(kind, id);
+      ahb_post(STATUS, 1'b0, '0, status_id);
+      finish_ctrl(ctrl_id, CLEAR_ERROR);
+      ahb_wait(id, response);
+      if (gap < GUARD_CYCLES)
+        expect_error(response, $sformatf("%s %0d cycles after a CTRL write", access_name(kind), gap));
+      else
+        expect_table_okay(response, $sformatf("%s %0d cycles after a CTRL write, core idle", access_name(kind), gap));
+      check_status_read(status_id, gap < GUARD_CYCLES, $sformatf("%s %0d cycles after a CTRL write",
+                                                                access_name(kind), gap));
+    end
+
+    note("table accesses with ENABLE set, after the guard");
+    for (kind = 0; kind < 3; kind++) begin
+      set_ctrl(ENABLE | CLEAR_ERROR);
+      fabric_cycles(GUARD_CYCLES + 4);
+      reg_read(STATUS, status);
+      if (status[0] !== 1'b0 || status[3] !== 1'b0)
+        fail($sformatf("STATUS reads 0x%08h with ENABLE set and ACCESS_ERROR cleared", status));
+      post_table_access(kind, id);
+      ahb_post(STATUS, 1'b0, '0, status_id);
+      ahb_wait(id, response);
+      expect_error(response, $sformatf("%s with ENABLE set", access_name(kind)));
+      check_status_read(status_id, 1'b1, $sformatf("%s with ENABLE set", access_name(kind)));
+    end
+    reg_expect(CTRL, ENABLE, "CTRL after writes of ENABLE and CLEAR_ERROR");
+    set_ctrl(32'h0);
+    poll_ready(1'b1, "after ENABLE is cleared", polls);
+
+    note("CTRL writes with and without CLEAR_ERROR, each right behind an ERROR");
+    keep_values = '{32'h0, CLEAR_BAD, ENABLE, 32'hFFFF_FFFB};
+    clear_values = '{CLEAR_ERROR, ENABLE | CLEAR_ERROR, CLEAR_BAD | CLEAR_ERROR, 32'hFFFF_FFFF};
+    for (int i = 0; i < 8; i++) begin
+      data = (i < 4) ? keep_values[i] : clear_values[i - 4];
+      post_refused(id);
+      post_ctrl(data, ctrl_id);
+      ahb_post(STATUS, 1'b0, '0, status_id);
+      ahb_post(CTRL, 1'b0, '0, read_id);
+      ahb_wait(id, response);
+      expect_error(response, "refused transfer before a CTRL write");
+      finish_ctrl(ctrl_id, data);
+      check_status_read(status_id, i < 4, $sformatf("CTRL write of 0x%08h right after an ERROR", data));
+      ahb_wait(read_id, response);
+      expect_register(response, "CTRL read");
+      if (response.rdata !== (data & (ENABLE | CLEAR_BAD)))
+        fail($sformatf("CTRL reads 0x%08h after a write of 0x%08h", response.rdata, data));
+    end
+    set_ctrl(32'h0);
+
+    note("clear and set in turn, with STATUS reads between");
+    for (int i = 0; i < 4; i++)
+      back_to_back("ECSESWS", "clear and set");
+
+    note("every CTRL write starts the guard, and STATUS reads in it leave ACCESS_ERROR alone");
+    for (int round = 0; round < 2; round++) begin
+      value = round == 0;
+      back_to_back("ES", "before the guard");
+      poll_ready(1'b1, "before the guard", polls);
+      data = value ? 32'h0 : CLEAR_ERROR;
+      post_ctrl(data, ctrl_id);
+      ids.delete();
+      for (int i = 0; i < 12; i++) begin
+        ahb_post(STATUS, 1'b0, '0, id);
+        ids.push_back(id);
+      end
+      finish_ctrl(ctrl_id, data);
+      foreach (ids[i]) begin
+        ahb_wait(ids[i], response);
+        expect_register(response, "STATUS read after a CTRL write");
+        if (response.rdata[0] !== (i >= GUARD_CYCLES))
+          fail($sformatf("STATUS.TABLE_READY reads %b %0d cycles after a CTRL write of 0x%08h", response.rdata[0], i,
+                         data));
+        if (response.rdata[3] !== value)
+          fail($sformatf("STATUS.ACCESS_ERROR reads %b %0d cycles after a CTRL write of 0x%08h", response.rdata[3], i,
+                         data));
+      end
+    end
+
+    note("reads of every register, with ones on hwdata, leave ACCESS_ERROR alone");
+    for (int round = 0; round < 2; round++) begin
+      value = round == 0;
+      back_to_back(value ? "ES" : "CS", "before the reads");
+      poll_ready(value, "before the reads", polls);
+      read_data_ones = 1'b1;
+      ids.delete();
+      for (int i = 0; i < 4; i++) begin
+        foreach (read_addresses[j]) begin
+          ahb_post(read_addresses[j], 1'b0, '0, id);
+          ids.push_back(id);
+        end
+      end
+      ahb_post(STATUS, 1'b0, '0, id);
+      ids.push_back(id);
+      foreach (ids[i]) begin
+        ahb_wait(ids[i], response);
+        if (i % 7 == 5) begin
+          expect_table_okay(response, "TABLE_DATA_LO read among register reads");
+        end else begin
+          expect_register(response, "register read");
+          if (i % 7 == 0 && response.rdata[3] !== value)
+            fail($sformatf("STATUS.ACCESS_ERROR reads %b in read %0d of a run of reads, expected %b",
+                           response.rdata[3], i, value));
+        end
+      end
+      read_data_ones = 1'b0;
+    end
+
+    note("writes of CLEAR_ERROR to other registers, and CTRL writes that are not transfers of this slave");
+    back_to_back("ES", "before the other writes");
+    reg_read(CTRL, data);
+    ids.delete();
+    ahb_post(TOTAL_LO, 1'b1, 32'hFFFF_FFFF, id);
+    ids.push_back(id);
+    ahb_post(TABLE_ADDR, 1'b1, CLEAR_ERROR, id);
+    ids.push_back(id);
+    ahb_post(TABLE_DATA_LO, 1'b1, 32'hFFFF_FFFF, id);
+    ids.push_back(id);
+    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, IDLE, 1'b1);
+    ids.push_back(id);
+    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, BUSY, 1'b1);
+    ids.push_back(id);
+    ahb_post(CTRL, 1'b1, 32'hFFFF_FFFF, id, 3'd2, NONSEQ, 1'b0);
+    ids.push_back(id);
+    ahb_post(STATUS, 1'b0, '0, status_id);
+    foreach (ids[i]) begin
+      ahb_wait(ids[i], response);
+      expect_register(response, $sformatf("write %0d of ones outside a CTRL transfer", i));
+    end
+    check_status_read(status_id, 1'b1, "writes of ones outside a CTRL transfer");
+    reg_expect(CTRL, data, "CTRL after writes outside a CTRL transfer");
+    hold_words();
+
+    note("IDLE, BUSY and unselected transfers that would be refused leave ACCESS_ERROR clear");
+    back_to_back("CS", "before the transfers that are not taken");
+    ids.delete();
+    ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id, 3'd2, IDLE, 1'b1);
+    ids.push_back(id);
+    ahb_post(12'h100, 1'b0, '0, id, 3'd2, BUSY, 1'b1);
+    ids.push_back(id);
+    ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id, 3'd0, NONSEQ, 1'b0);
+    ids.push_back(id);
+    ahb_post(12'h003, 1'b1, 32'hFFFF_FFFF, id, 3'd2, SEQ, 1'b0);
+    ids.push_back(id);
+    ahb_post(STATUS, 1'b0, '0, status_id);
+    foreach (ids[i]) begin
+      ahb_wait(ids[i], response);
+      expect_register(response, $sformatf("transfer %0d that this slave does not take", i));
+    end
+    check_status_read(status_id, 1'b0, "transfers that this slave does not take");
+
+    note("neighbouring cycles, fixed and random");
+    back_to_back("ESCS", "read in the second ERROR cycle, then a clear");
+    back_to_back("CSES", "read before an ERROR");
+    back_to_back("ECSS", "ERROR, clear and reads");
+    back_to_back("CES", "clear, then at once an ERROR");
+    back_to_back("ECES", "clear between two ERRORs");
+    back_to_back("EEWS", "two ERRORs and a write without CLEAR_ERROR");
+    back_to_back("CTSCS", "table write in the guard of the clear");
+    back_to_back("ESOS", "other slave behind an ERROR");
+    back_to_back("COS", "other slave behind a clear");
+    back_to_back("EOCS", "clear behind another slave");
+    for (int i = 0; i < 24; i++)
+      back_to_back(random_steps(6 + random_below(10)), "random sequence");
+    reg_write(CTRL, 32'h0);
+
+    note("a loader polls STATUS after a refused table write and still sees ACCESS_ERROR at the end");
+    post_ctrl(CLEAR_ERROR, ctrl_id);
+    post_table_write(10'h000, table_file[0], table_id);
+    finish_ctrl(ctrl_id, CLEAR_ERROR);
+    settle_checks();
+    ahb_wait(table_id, response);
+    expect_error(response, "table write in the guard of the loader's first CTRL write");
+    poll_ready(1'b1, "loader polling after a refused table write", polls);
+    if (polls < 2)
+      fail($sformatf("the loader polled STATUS only %0d times", polls));
+    for (int word = 0; word < 8; word++) begin
+      table_write(10'(word), table_file[word], response);
+      expect_table_okay(response, $sformatf("loader write of word 0x%03h", word));
+    end
+    expect_access_error(1'b1, "final STATUS check of a load with a refused write");
+
+    reg_write(CTRL, CLEAR_ERROR);
+    poll_ready(1'b0, "loader polling", polls);
+    for (int word = 0; word < 8; word++) begin
+      table_write(10'(word), table_file[word], response);
+      expect_table_okay(response, $sformatf("loader write of word 0x%03h", word));
+    end
+    expect_access_error(1'b0, "final STATUS check of a load with every write accepted");
+    hold_words();
+
+    note("BAD_INDEX procedure with ACCESS_ERROR set");
+    back_to_back("ES", "before the BAD_INDEX procedure");
+    clear_bad("BAD_INDEX procedure");
+    expect_access_error(1'b1, "after the BAD_INDEX procedure");
+    set_ctrl(32'h0);
+    poll_ready(1'b1, "after the BAD_INDEX procedure", polls);
+
+    note("a core reset alone keeps ACCESS_ERROR, and table accesses in it set the bit");
+    for (int round = 0; round < 3; round++) begin
+      value = round == 0;
+      refused = round == 2;
+      back_to_back(value ? "ES" : "CS", "before a core reset");
+      poll_ready(value, "before a core reset", polls);
+      started = $realtime;
+      rst_core_n = 1'b0;
+      fabric_cycles(4);
+      for (int i = 0; i < 6; i++) begin
+        reg_read(STATUS, status);
+        if (status[1] !== 1'b1 || status[3] !== value)
+          fail($sformatf("STATUS reads 0x%08h in a core reset, expected CORE_IN_RESET 1 and ACCESS_ERROR %b", status,
+                         value));
+      end
+      if (refused) begin
+        kind = random_below(3);
+        post_table_access(kind, id);
+        ahb_post(STATUS, 1'b0, '0, status_id);
+        ahb_wait(id, response);
+        expect_error(response, $sformatf("%s in a core reset", access_name(kind)));
+        check_status_read(status_id, 1'b1, $sformatf("%s in a core reset", access_name(kind)));
+      end
+      if ($realtime < started + reset_length)
+        #(started + reset_length - $realtime);
+      @(posedge clk_fabric);
+      #(0.1 * fabric_period);
+      rst_core_n = 1'b1;
+      ahb_post(STATUS, 1'b0, '0, id);
+      check_status_read(id, value || refused, "STATUS read in the first fabric cycle after rst_core_n rose");
+      fabric_cycles(8);
+      poll_ready(value || refused, "after a core reset", polls);
+    end
+
+    note("core reset in each cycle of a table access, with a STATUS read right behind it");
+    immediate_errors = 0;
+    late_errors = 0;
+    okays = 0;
+    for (int step = 0; step < 20; step++) begin
+      kind = step % 3;
+      reg_write(CTRL, CLEAR_ERROR);
+      poll_ready(1'b0, "before a core reset in a table access", polls);
+      @(posedge clk_fabric);
+      fork
+        begin
+          #(real'(step) * core_period + real'(random_below(300)) / 1000.0);
+          drive_resets(0.0, reset_length, 0.0, 0.0);
+        end
+        begin
+          @(posedge clk_fabric);
+          post_table_access(kind, id);
+          ahb_post(STATUS, 1'b0, '0, status_id);
+          ahb_wait(id, response);
+          ahb_wait(status_id, status_response);
+        end
+      join
+      if (response.aborted || response.waits > ahb_wait_limit)
+        fail($sformatf("%s cut by a core reset: %s", access_name(kind), describe(response)));
+      if (!response.error)
+        okays++;
+      else if (response.waits == 1)
+        immediate_errors++;
+      else
+        late_errors++;
+      expect_register(status_response, "STATUS read behind a table access cut by a core reset");
+      if (status_response.rdata[3] !== response.error)
+        fail($sformatf("%s cut by a core reset at step %0d ended %s, and ACCESS_ERROR reads %b right after it",
+                       access_name(kind), step, describe(response), status_response.rdata[3]));
+      fabric_cycles(8);
+    end
+    note($sformatf("table accesses cut by a core reset: %0d OKAY, %0d ERROR at once, %0d ERROR after wait states",
+                   okays, immediate_errors, late_errors));
+    if (okays == 0 || late_errors == 0)
+      fail("the sweep missed an OKAY or an ERROR after wait states");
+
+    note("table access in the first fabric cycle after rst_core_n falls");
+    for (kind = 0; kind < 3; kind++) begin
+      reg_write(CTRL, CLEAR_ERROR);
+      poll_ready(1'b0, "before a table access as a core reset asserts", polls);
+      fabric_cycles(1);
+      #(0.05 * fabric_period);
+      fork
+        drive_resets(0.0, reset_length, 0.0, 0.0);
+        begin
+          post_table_access(kind, id);
+          ahb_post(STATUS, 1'b0, '0, status_id);
+          ahb_wait(id, response);
+          if (response.aborted || !response.error || response.waits > 5)
+            fail($sformatf("%s in the first fabric cycle after rst_core_n fell: %s, expected ERROR %s",
+                           access_name(kind), describe(response), "within 4 wait states"));
+          check_status_read(status_id, 1'b1, $sformatf("%s as a core reset asserts", access_name(kind)));
+        end
+      join
+      fabric_cycles(8);
+    end
+
+    note("a fabric reset clears ACCESS_ERROR, and the first read after it");
+    back_to_back("ES", "before a fabric reset");
+    fabric_reset_read(0.4 * fabric_period, "fabric reset after an ERROR");
+    poll_ready(1'b0, "after a fabric reset", polls);
+    for (int cycle = 0; cycle < 3; cycle++) begin
+      back_to_back("CS", "before a fabric reset in an ERROR");
+      ahb_post(STATUS, 1'b1, 32'hFFFF_FFFF, id);
+      wait (data_busy && data_phase.id == id);
+      fabric_reset_read((real'(cycle) + 0.3) * fabric_period,
+                        $sformatf("fabric reset in cycle %0d of an ERROR", cycle));
+      ahb_wait(id, response);
+      if (cycle == 2)
+        expect_error(response, "STATUS write before a fabric reset");
+      poll_ready(1'b0, "after a fabric reset in an ERROR", polls);
+    end
+    back_to_back("ES", "before both resets");
+    drive_resets(0.0, reset_length, 0.3, reset_length);
+    fabric_cycles(2);
+    poll_ready(1'b0, "after both resets", polls);
+
+    note("transfers sampled at the edges around the release of rst_fabric_n");
+    for (int position = -3; position <= 2; position++) begin
+      back_to_back((position < 0) ? "ES" : "CS", "before a fabric reset");
+      release_transfer(position, STATUS, 1'b1, 32'hFFFF_FFFF, position >= 0, shape, status);
+      if (position >= 0) begin
+        expected_shape = "";
+        for (int i = position; i < 3; i++)
+          expected_shape = {expected_shape, " 00"};
+        expected_shape = {expected_shape, " 01 11"};
+        if (shape != expected_shape)
+          fail($sformatf("STATUS write sampled at %s: hreadyout and hresp%s, expected%s", edge_name(position), shape,
+                         expected_shape));
+        if (status[3] !== 1'b1 || status[1] !== 1'b0 || status[0] !== 1'b0)
+          fail($sformatf("STATUS read right behind the STATUS write sampled at %s reads 0x%08h", edge_name(position),
+                         status));
+      end else if (shape != " 10" && shape != " 00 10" && shape != " 00 00 10" && shape != " 00 00 00 10") begin
+        fail($sformatf("STATUS write sampled at %s: hreadyout and hresp%s, expected OKAY within 3 wait states",
+                       edge_name(position), shape));
+      end
+      note($sformatf("STATUS write sampled at %s: hreadyout and hresp%s", edge_name(position), shape));
+      poll_ready(position >= 0, $sformatf("after a STATUS write at %s", edge_name(position)), polls);
+    end
+    for (int position = -1; position <= 0; position++) begin
+      release_transfer(position, CTRL, 1'b1, CLEAR_BAD, 1'b0, shape, status);
+      if (position == 0 && shape != " 00 00 00 10")
+        fail($sformatf("CTRL write sampled at L: hreadyout and hresp%s, expected OKAY after 3 wait states", shape));
+      if (position < 0 && shape != " 10" && shape != " 00 10" && shape != " 00 00 10" && shape != " 00 00 00 10")
+        fail($sformatf("CTRL write sampled at L-1: hreadyout and hresp%s, expected OKAY within 3 wait states", shape));
+      note($sformatf("CTRL write sampled at %s: hreadyout and hresp%s", edge_name(position), shape));
+      reg_expect(CTRL, (position == 0) ? CLEAR_BAD : 32'h0,
+                 $sformatf("CTRL after a write sampled at %s", edge_name(position)));
+      reg_write(CTRL, 32'h0);
+      poll_ready(1'b0, "after a fabric reset with a CTRL write", polls);
+    end
+  endtask
+
   initial begin : main
     logic [255:0] example;
     wait (settings_ready);
@@ -2457,6 +3224,7 @@
       "start": run_start();
       "drain": run_drain();
       "table_words": run_table_words();
+      "access_error": run_access_error();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=reset_table +seed=6",
       "+test=start +seed=7",
       "+test=drain +seed=8",
-      "+test=table_words +seed=9"
+      "+test=table_words +seed=9",
+      "+test=access_error +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
