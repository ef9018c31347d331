--- a/rtl/ess_ahb_slave.sv
+++ b/rtl/ess_ahb_slave.sv
@@ -5,6 +5,9 @@
 // crosses to the core bridge, and ends with ERROR if the core reset is seen first. The
 // address phase is captured by registers without reset, so a transfer that starts in the
 // last cycles of the fabric reset waits until the slave is out of reset and is then served.
+// From release 1.2, a sticky ACCESS_ERROR bit in STATUS records every two-cycle ERROR until
+// a CTRL write with CLEAR_ERROR clears it. Its register has a synchronous reset and no
+// enable, as the metal fix of release 1.2 builds it from a spare scan flop.
 module ess_ahb_slave (
   input  logic        clk,
   input  logic        reset,
@@ -167,6 +170,7 @@
   logic        request_q;
   logic [1:0]  request_operation_q;
   logic [63:0] request_data_q;
+  logic        access_error_q;
 
   // Register write at the edge that ends its data phase
   logic commit;
@@ -189,6 +193,8 @@
   logic [9:0]  table_address_next;
   logic [2:0]  table_partition_next;
   logic        table_ready_next;
+  logic        clear_error;
+  logic        access_error_next;
 
   assign enable_next = commit_ctrl ? hwdata[0] : enable_q;
   assign clear_bad_next = commit_ctrl ? hwdata[1] : clear_bad_q;
@@ -197,6 +203,13 @@
   assign table_address_next = commit_table_addr ? hwdata[9:0] : table_address_q;
   assign table_partition_next = commit_table_addr ? hwdata[18:16] : table_partition_q;
 
+  // ACCESS_ERROR (release 1.2): set at the edge that ends the first cycle of a two-cycle
+  // ERROR, seen on the registered response, and cleared at the edge that ends the data phase
+  // of a CTRL write with CLEAR_ERROR (bit 2) at 1. The two edges never coincide, and the set
+  // wins if they did. Reads leave it alone.
+  assign clear_error = commit_ctrl && hwdata[2];
+  assign access_error_next = (hresp_q && !hreadyout_q) || (access_error_q && !clear_error);
+
   // The one TABLE_READY bit: STATUS reads it and a table access is decided by it
   assign table_ready_next = table_ready_seen && !core_in_reset_q && guard_next == 4'd0;
 
@@ -207,7 +220,7 @@
       INDEX_CTRL:
         read_value = {30'd0, clear_bad_next, enable_next};
       INDEX_STATUS:
-        read_value = {29'd0, bad_index_seen, core_in_reset_q, table_ready_next};
+        read_value = {28'd0, access_error_next, bad_index_seen, core_in_reset_q, table_ready_next};
       INDEX_TOTAL_LO:
         read_value = total_lo_next;
       INDEX_TOTAL_HI:
@@ -304,6 +317,14 @@
     end
   end
 
+  // ACCESS_ERROR's register, reset by the synchronized fabric reset alone
+  always_ff @(posedge clk) begin
+    if (reset)
+      access_error_q <= 1'b0;
+    else
+      access_error_q <= access_error_next;
+  end
+
   // Holding registers, no reset
   logic request_start;
   logic read_done;
