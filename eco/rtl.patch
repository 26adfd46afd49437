diff -ruN a/rtl/top/pce_regfile.sv b/rtl/top/pce_regfile.sv
--- a/rtl/top/pce_regfile.sv
+++ b/rtl/top/pce_regfile.sv
@@ -24,6 +24,12 @@
   output logic             cmd_mbist,
   output logic             force_open,
 
+  // Events, one registered pulse a cycle each
+  input  logic             query_event,
+  input  logic             result_event,
+  input  logic             query_stall_event,
+  input  logic             result_stall_event,
+
   // Active set
   output logic [8:0][15:0] rotation,
   output logic [2:0][15:0] translation,
@@ -45,7 +51,13 @@
   localparam int WORD_BASE = 14;
   localparam int WORD_SCALE = 15;
 
-  localparam logic [31:0] INFO_VALUE = {16'd1, 8'd8, 8'(LANES)};
+  // Event counters at 0x050 to 0x05C
+  localparam int COUNT_QUERY        = 0;
+  localparam int COUNT_RESULT       = 1;
+  localparam int COUNT_QUERY_STALL  = 2;
+  localparam int COUNT_RESULT_STALL = 3;
+
+  localparam logic [31:0] INFO_VALUE = {16'd2, 8'd8, 8'(LANES)};
 
   // --------------------------------------------------------------------------
   // Handshake
@@ -89,14 +101,17 @@
   logic       is_cmd;
   logic       is_info;
   logic       is_status;
+  logic       is_counter;
+  logic       in_counters;
   logic       write;
   logic [3:0] word;
   logic       error;
 
   assign in_block = hold_addr[11:9] == 3'd0 && hold_addr[7] == 1'b0 && hold_addr[1:0] == 2'd0
                  && hold_addr[6:2] >= 5'd4 && hold_addr[6:2] <= 5'd19;
+  assign in_counters = hold_addr[11:4] == 8'h05 && hold_addr[1:0] == 2'd0;
   assign known    = hold_addr == ADDR_INFO || hold_addr == ADDR_CTRL || hold_addr == ADDR_CMD
-                 || hold_addr == ADDR_STATUS || in_block;
+                 || hold_addr == ADDR_STATUS || in_block || in_counters;
 
   always_ff @(posedge clk) begin
     is_shadow <= in_block && !hold_addr[8];
@@ -105,6 +120,7 @@
     is_cmd    <= hold_addr == ADDR_CMD;
     is_info   <= hold_addr == ADDR_INFO;
     is_status <= hold_addr == ADDR_STATUS;
+    is_counter <= in_counters;
     write     <= hold_write;
     word      <= 4'(hold_addr[6:2] - 5'd4);
     error     <= !known
@@ -163,6 +179,51 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Event counters
+  // --------------------------------------------------------------------------
+  // A write loads the written value, and an event counted at the same edge
+  // is lost. The counter index is the low two bits of the word number, since
+  // word is the address's word number less 4, truncated to four bits.
+  logic [3:0][31:0] event_count;
+  logic [3:0]       event_pulse;
+
+  // The carry into each nibble is the AND of the all-ones flags below it,
+  // so the increment is a few gates deep instead of a 32-bit ripple.
+  function automatic logic [31:0] increment(input logic [31:0] value);
+    logic [7:0]  ones;
+    logic [7:0]  carry;
+    logic [31:0] result;
+    for (int n = 0; n < 8; n++) begin
+      ones[n] = &value[4*n+:4];
+    end
+    carry[0] = 1'b1;
+    for (int n = 1; n < 8; n++) begin
+      carry[n] = carry[n-1] && ones[n-1];
+    end
+    for (int n = 0; n < 8; n++) begin
+      result[4*n+:4] = value[4*n+:4] + 4'(carry[n]);
+    end
+    return result;
+  endfunction
+
+  assign event_pulse[COUNT_QUERY]        = query_event;
+  assign event_pulse[COUNT_RESULT]       = result_event;
+  assign event_pulse[COUNT_QUERY_STALL]  = query_stall_event;
+  assign event_pulse[COUNT_RESULT_STALL] = result_stall_event;
+
+  for (genvar c = 0; c < 4; c++) begin : g_counter
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        event_count[c] <= 32'd0;
+      end else if (write_ok && is_counter && word[1:0] == 2'(c)) begin
+        event_count[c] <= hold_wdata;
+      end else if (event_pulse[c]) begin
+        event_count[c] <= increment(event_count[c]);
+      end
+    end
+  end
+
   assign cmd_commit = write_ok && is_cmd && hold_wdata[0];
   assign cmd_mbist  = write_ok && is_cmd && hold_wdata[1];
 
@@ -183,6 +244,8 @@
       read_value = {word == 4'(WORD_DIST) ? shadow_dist_high : 16'd0, shadow[word]};
     end else if (is_active) begin
       read_value = {word == 4'(WORD_DIST) ? active_dist_high : 16'd0, active[word]};
+    end else if (is_counter) begin
+      read_value = event_count[word[1:0]];
     end
   end
 
diff -ruN a/rtl/top/pce_tap.sv b/rtl/top/pce_tap.sv
--- a/rtl/top/pce_tap.sv
+++ b/rtl/top/pce_tap.sv
@@ -20,7 +20,7 @@
   localparam logic [3:0]  IR_IDCODE         = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL     = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE      = 32'h10ce8001;
+  localparam logic [31:0] IDCODE_VALUE      = 32'h20ce8001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
diff -ruN a/rtl/top/pce_top.sv b/rtl/top/pce_top.sv
--- a/rtl/top/pce_top.sv
+++ b/rtl/top/pce_top.sv
@@ -116,6 +116,13 @@
     .hold_error (apb_hold_error)
   );
 
+  // Event pulses of the counters, registered beside their ports
+  logic query_event;
+  logic result_event;
+  logic query_stall_event;
+  logic result_stall_event;
+  logic result_valid_delay;
+
   pce_regfile u_regfile (
     .clk            (clk),
     .rst_n          (reset_n),
@@ -132,6 +139,10 @@
     .cmd_commit     (cmd_commit),
     .cmd_mbist      (cmd_mbist),
     .force_open     (force_open),
+    .query_event        (query_event),
+    .result_event       (result_event),
+    .query_stall_event  (query_stall_event),
+    .result_stall_event (result_stall_event),
     .rotation       (rotation),
     .translation    (translation),
     .dist_thr       (dist_thr),
@@ -330,6 +341,27 @@
   );
 
   // ==========================================================================
+  // Event pulses
+  // ==========================================================================
+  // Each stall is registered in one flop beside its input port, so that the
+  // port nets gain a single near load. A result transfer is a registered
+  // res_valid without a registered stall, so res_ready feeds one flop only.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      query_stall_event  <= 1'b0;
+      result_stall_event <= 1'b0;
+      result_valid_delay <= 1'b0;
+    end else begin
+      query_stall_event  <= qry_valid && !qry_ready;
+      result_stall_event <= res_valid && !res_ready;
+      result_valid_delay <= res_valid;
+    end
+  end
+
+  assign query_event  = query_accepted;
+  assign result_event = result_valid_delay && !result_stall_event;
+
+  // ==========================================================================
   // Drain control, reference load and MBIST control
   // ==========================================================================
   logic         config_send;
